set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set mode $::env(HOLD_CELLS_MODE)
set step $::env(HOLD_CELLS_STEP)
set database $::env(HOLD_CELLS_DB)
set out_dir $::env(HOLD_CELLS_DIR)
set margin $::env(HOLD_CELLS_MARGIN)
file mkdir $out_dir

if {$mode ni {func shift} || $step ni {table census removal}} {
    error "hold cells: mode '$mode' and step '$step' are not func or shift and table, census or removal"
}
if {![file isfile $database] || [file size $database] == 0} {
    error "hold cells: $database is missing or empty"
}

# libraries of the fast corner, where hold binds
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $database

# Where a release times its layout on the open extractor's parasitics (CHECK_SPEF), they are read ahead of the
# constraints, as sign-off reads them. The constraints time the clock tree to pick the input delays' reference
# register, and a net timed before its parasitics keeps the model that it had then. Read the other way round, the
# grade's hold stage output gave md_ready 16.5 ps of hold slack at FF, against 4.7 ps.
if {[info exists ::env(CHECK_SPEF)]} {
    if {![file isfile $::env(CHECK_SPEF)] || [file size $::env(CHECK_SPEF)] == 0} {
        error "hold cells: $::env(CHECK_SPEF) is missing or empty"
    }
    read_spef $::env(CHECK_SPEF)
}

# sign-off mode on the extracted tree
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {![info exists ::env(CHECK_SPEF)]} {
    extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $platform/rcx_patterns.rules
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffers and inverters between a hold cell and its loads pass the path on, hold cells included.
proc role {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match ICG* $name]} {
        return gate
    }
    if {[regexp {^(BUF|INV|HB)} $name]} {
        return pass
    }
    if {[$master isSequential]} {
        return register
    }
    return logic
}
proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {$direction eq "output" && [$iterm isOutputSignal]} {
            return $iterm
        }
        if {$direction eq "input" && [$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc inst_of {pin} {
    [ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]
}

# hold cells
# Hold repair names its cells hold<N>.
set cells {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend cells $inst
    }
}
if {![llength $cells]} {
    error "hold cells: no hold cells in $database"
}
# Timing without routed wires gives no figure.
set unrouted 0
foreach inst $cells {
    if {[[[pin_of $inst output] getNet] getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    error "hold cells: $unrouted hold cells drive nets without routed wires in $database"
}
proc read_table {file} {
    if {![file isfile $file]} {
        error "hold cells: $file is missing"
    }
    set rows {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {$line ne ""} {
            dict set rows [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $handle
    if {[dict size $rows] != [llength $::cells]} {
        error "hold cells: $file holds [dict size $rows] cells, the database [llength $::cells]"
    }
    return $rows
}

# Removal is judged by giving the candidates no delay of their own, with their wires and loads kept.
proc remove_and_time {names label} {
    foreach name $names {
        set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/Y] 0
    }
    set below [find_timing_paths -path_delay min -slack_max [expr {$::margin - 1e-3}] -group_path_count 1000000 \
        -endpoint_path_count 1]
    set line [format "hold removal %-5s %-10s %4d cells without delay, worst hold slack %.1f ps, %d endpoints below\
        %g ps" $::mode $label [llength $names] [worst_slack -min] [llength $below] $::margin]
    puts $line
    return [list $line $below]
}
proc hold_cells_on {path} {
    set found {}
    foreach point [get_property $path points] {
        if {[regexp {^(hold\d+)/Y$} [get_full_name [get_property $point pin]] -> cell]} {
            lappend found $cell
        }
    }
    return $found
}

if {$step eq "removal"} {
    set names {}
    dict for {name flag} [read_table $out_dir/hold_cells_candidates.txt] {
        if {$flag eq "candidate"} {
            lappend names $name
        }
    }
    set report [open $out_dir/hold_cells.rpt a]
    puts $report [lindex [remove_and_time {} before] 0]
    lassign [remove_and_time $names candidates] line below
    puts $report $line
    set offenders 0
    foreach path $below {
        set cells [lmap cell [hold_cells_on $path] {expr {$cell in $names ? $cell : [continue]}}]
        if {[llength $cells]} {
            set line [format "hold removal %-5s endpoint %s at %.1f ps passes candidates %s" $mode \
                [get_full_name [get_property $path endpoint]] [get_property $path slack] [join $cells ,]]
            puts $line
            puts $report $line
            incr offenders
        }
    }
    close $report
    if {$offenders} {
        puts "hold cells: FAIL, $offenders endpoints below $margin ps pass removal candidates in the $mode mode"
        exit 1
    }
    puts "hold cells: pass, report in $out_dir/hold_cells.rpt"
    exit 0
}

# worst hold path through each cell in this mode, the cell's own delay on it, and the endpoints it serves
proc endpoint_kind {pin} {
    if {[string first / [get_full_name $pin]] < 0} {
        return port
    }
    set kind [role [inst_of $pin]]
    set name [get_property $pin lib_pin_name]
    if {$kind eq "register" && $name in {D SI SE}} {
        return $name
    }
    if {$kind in {macro gate}} {
        return $kind
    }
    return other
}
set table [open $out_dir/hold_cells_$mode.txt w]
foreach inst $cells {
    set name [$inst getName]
    set output [get_pins $name/Y]
    set paths [find_timing_paths -through $output -path_delay min -group_path_count 1]
    if {![llength $paths]} {
        puts $table [list $name - - - - - - {} {}]
        continue
    }
    set path [lindex $paths 0]
    set delay -
    set on_path {}
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin eq "$name/A"} {
            set arrival [get_property $point arrival]
        } elseif {$pin eq "$name/Y"} {
            set delay [expr {[get_property $point arrival] - $arrival}]
        }
        if {[regexp {^(hold\d+)/Y$} $pin -> cell]} {
            lappend on_path $cell
        }
    }
    set start [get_property $path startpoint]
    set start_role [expr {[string first / [get_full_name $start]] < 0 ? "port" : [role [inst_of $start]]}]
    # How much later the capture clock arrives than the launch clock, with the hold uncertainty. A port's input
    # delay counts from the mean arrival instead, so it gets none.
    set late_capture [expr {$start_role eq "port" ? "-" : -[$path clk_skew] * 1e12}]
    set ends {}
    foreach end [find_timing_paths -through $output -path_delay min -group_path_count 100000 \
            -endpoint_path_count 1] {
        lappend ends [get_full_name [get_property $end endpoint]] [endpoint_kind [get_property $end endpoint]]
    }
    puts $table [list $name [get_property $path slack] $delay [get_full_name $start] $start_role \
        [get_full_name [get_property $path endpoint]] $late_capture $ends $on_path]
}
close $table
if {$step eq "table"} {
    puts "hold cells: $mode mode timed, [llength $cells] cells"
    exit 0
}

# census, with the other mode's table beside this one
set other [dict get {func shift shift func} $mode]
set rows [dict create $mode [read_table $out_dir/hold_cells_$mode.txt] \
    $other [read_table $out_dir/hold_cells_$other.txt]]

# loads reached through buffers, and the net that a group of hold cells hangs from
proc loads_of {inst} {
    set loads {}
    set nets [list [[pin_of $inst output] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            lappend loads port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[role $load] eq "pass"} {
                lappend nets [[pin_of $load output] getNet]
            } else {
                lappend loads "[role $load] [[$iterm getMTerm] getName]"
            }
        }
    }
    lsort -unique $loads
}
proc root_of {inst} {
    set depth 1
    set net [[pin_of $inst input] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || [role [$driver getInst]] ne "pass"} break
        if {[regexp {^hold\d+$} [[$driver getInst] getName]]} {
            incr depth
        }
        set net [[pin_of [$driver getInst] input] getNet]
    }
    list [$net getName] $depth
}
proc clock_net_of {pin} {
    foreach iterm [[inst_of $pin] getITerms] {
        if {[$iterm isClocked]} {
            return [[$iterm getNet] getName]
        }
    }
    return ""
}
proc add {name key value} {
    upvar 1 $name table
    if {![info exists table] || ![dict exists $table $key]} {
        dict set table $key 0
    }
    dict set table $key [expr {[dict get $table $key] + $value}]
}
# Cells that hang from one net, or that lie on one worst path, form a group.
proc group_of {key} {
    while {[dict exists $::parent $key] && [dict get $::parent $key] ne $key} {
        set key [dict get $::parent $key]
    }
    return $key
}
proc join_groups {first args} {
    if {![dict exists $::parent $first]} {
        dict set ::parent $first $first
    }
    foreach key $args {
        if {![dict exists $::parent $key]} {
            dict set ::parent $key $key
        }
        set a [group_of $first]
        set b [group_of $key]
        if {$a ne $b} {
            dict set ::parent $b $a
        }
    }
}
set parent {}
proc bus {name} {
    regsub -all {\[\d+\]} [regsub {\$.*} $name ""] {[]}
}

# Each cell is classed by the endpoints that its hold paths reach, and cells before data pins also by the start
# of their worst path.
set classes {"scan shift" "register to register" "input ports" "output ports" "macro inputs" "others"}
set census [open $out_dir/hold_cells_cells.txt w]
foreach inst $cells {
    set name [$inst getName]
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lassign [dict get $rows func $name] slack delay start start_role finish late_capture ends on_path
    lassign [dict get $rows shift $name] shift_slack shift_delay - - - - shift_ends shift_on_path
    set kinds [lsort -unique [concat [dict values $ends] [dict values $shift_ends]]]
    if {$kinds eq "SI"} {
        set class "scan shift"
        set detail "SI pins"
    } elseif {$kinds eq "D"} {
        set class [expr {$start_role eq "port" ? "input ports" : "register to register"}]
        set detail [bus $finish]
    } elseif {$kinds eq "port"} {
        set class "output ports"
        set detail [bus $finish]
    } elseif {$kinds eq "macro"} {
        set class "macro inputs"
        set detail "[get_property [get_cells -of_objects [get_pins $finish]] ref_name]\
            [regsub {\[\d+\]} [get_property [get_pins $finish] lib_pin_name] {}]"
    } elseif {![llength $kinds]} {
        set class "others"
        set detail "untimed in both modes, before [join [loads_of $inst] {, }]"
    } else {
        set class "others"
        set detail "endpoints [join $kinds { and }]"
    }
    lassign [root_of $inst] root depth
    join_groups $name $root {*}$on_path {*}$shift_on_path
    dict set class_of $name $class
    dict incr class_count $class
    add class_area $class $area
    dict incr class_master [list $class [$master getName]]
    dict incr detail_count [list $class $detail]
    add detail_area [list $class $detail] $area
    dict lappend members_of $name [list $name $area $delay $shift_delay $slack $shift_slack $depth $root]
    set link -
    if {$class eq "scan shift"} {
        if {$start_role ne "register"} {
            set link port
        } elseif {[clock_net_of $start] eq [clock_net_of $finish]} {
            set link "one clock net"
        } else {
            set link "two clock nets"
        }
        dict lappend scan_capture $link $late_capture
        dict incr scan_links $finish
    }
    puts $census [list $name [$master getName] [format %.4f $area] $class $detail $slack $shift_slack $delay \
        $start $finish $late_capture [dict size $ends] $root $depth $link]
}
close $census
set groups {}
dict for {name member} $members_of {
    dict lappend groups [group_of $name] {*}$member
}

# removal candidates
# The cells of a group share the worst slack through any of them in either mode. That slack less the margin goes
# to the cells of least delay first.
set candidates {}
dict for {group members} $groups {
    set worst ""
    set delays {}
    foreach member $members {
        lassign $member name cell_area delay shift_delay slack shift_slack
        foreach value [list $slack $shift_slack] {
            if {$value ne "-" && ($worst eq "" || $value < $worst)} {
                set worst $value
            }
        }
        if {$delay ne "-" && $shift_delay ne "-"} {
            lappend delays [list [expr {max($delay, $shift_delay)}] $name]
        }
    }
    if {$worst eq ""} continue
    set budget [expr {$worst - $margin}]
    foreach entry [lsort -real -index 0 $delays] {
        lassign $entry delay name
        if {$delay > $budget} break
        set budget [expr {$budget - $delay}]
        dict set candidates $name $group
    }
}

# nets that carry hold chains side by side
set parallel_nets 0
set parallel_cells 0
set parallel_spare 0
set by_root {}
dict for {name member} $members_of {
    dict lappend by_root [lindex $member 0 7] {*}$member
}
dict for {root members} $by_root {
    set heads 0
    set deepest 0
    foreach member $members {
        set depth [lindex $member 6]
        if {$depth == 1} {
            incr heads
        }
        set deepest [expr {max($deepest, $depth)}]
    }
    if {$heads > 1} {
        incr parallel_nets
        incr parallel_cells [llength $members]
        incr parallel_spare [expr {[llength $members] - $deepest}]
    }
}

# placed cells, without macros, fill, decaps and taps
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        incr placed
    }
}

# report
set total [llength $cells]
set total_area 0.0
dict for {class area} $class_area {
    set total_area [expr {$total_area + $area}]
}
set report [open $out_dir/hold_cells.rpt w]
set line [format "hold cells: %d of %d placed cells (%.1f%%), %.2f um2 at FF in the func and shift modes" $total \
    $placed [expr {100.0 * $total / $placed}] $total_area]
puts $line
puts $report $line
set line [format "%-22s %6s %6s %6s %6s %9s %6s" class cells share BUFx2 other "area um2" share]
puts "hold $line"
puts $report \n$line
set counted 0
foreach class $classes {
    if {![dict exists $class_count $class]} continue
    set count [dict get $class_count $class]
    set area [dict get $class_area $class]
    incr counted $count
    set small [expr {[dict exists $class_master [list $class BUFx2_ASAP7_75t_L]] ?
        [dict get $class_master [list $class BUFx2_ASAP7_75t_L]] : 0}]
    set line [format "%-22s %6d %5.1f%% %6d %6d %9.2f %5.1f%%" $class $count [expr {100.0 * $count / $total}] \
        $small [expr {$count - $small}] $area [expr {100.0 * $area / $total_area}]]
    puts "hold $line"
    puts $report $line
}
if {$counted != $total} {
    error "hold cells: the classes hold $counted of $total cells"
}

puts $report "\nlargest groups of each class, by endpoint"
foreach class $classes {
    set entries {}
    dict for {key count} $detail_count {
        if {[lindex $key 0] eq $class} {
            lappend entries [list $count [dict get $detail_area $key] [lindex $key 1]]
        }
    }
    foreach entry [lrange [lsort -integer -decreasing -index 0 $entries] 0 9] {
        puts $report [format "%-22s %6d %9.2f  %s" $class {*}$entry]
    }
}

set scan_inputs 0
foreach inst [$block getInsts] {
    if {[role $inst] ne "register"} continue
    set iterm [$inst findITerm SI]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        incr scan_inputs
    }
}
puts $report ""
set line [format "scan shift: %d cells before %d of the %d scan inputs" [dict get $class_count "scan shift"] \
    [dict size $scan_links] $scan_inputs]
puts "hold $line"
puts $report $line
dict for {link values} $scan_capture {
    if {$link eq "port"} {
        set line [format "scan shift, %-14s %5d cells after a scan input port" $link [llength $values]]
        puts "hold $line"
        puts $report $line
        continue
    }
    set values [lsort -real $values]
    set line [format "scan shift, %-14s %5d cells, capture clock later by %.1f ps at the median and %.1f ps at\
        most, 8 ps uncertainty included" $link [llength $values] [lindex $values [expr {[llength $values] / 2}]] \
        [lindex $values end]]
    puts "hold $line"
    puts $report $line
}
set line [format "macro inputs: %d cells reach one through buffers alone" \
    [llength [lmap inst $cells {expr {[lsearch -glob [loads_of $inst] "macro *"] >= 0 ? 1 : [continue]}}]]]
puts "hold $line"
puts $report $line
set line "nets with hold chains side by side: $parallel_nets nets, $parallel_cells cells, $parallel_spare more than\
    their longest chains"
puts "hold $line"
puts $report $line

# The candidates are taken without delay in this mode. A group with a candidate on a path that then falls below
# the margin keeps all its cells, and the other sessions time what is left.
set first [llength [dict keys $candidates]]
puts $report [lindex [remove_and_time {} before] 0]
lassign [remove_and_time [dict keys $candidates] "first pick"] line below
puts $report $line
set dropped {}
foreach path $below {
    foreach cell [hold_cells_on $path] {
        if {[dict exists $candidates $cell]} {
            dict set dropped [dict get $candidates $cell] 1
        }
    }
}
set kept 0
set kept_area 0.0
set handle [open $out_dir/hold_cells_candidates.txt w]
foreach inst $cells {
    set name [$inst getName]
    set flag -
    if {[dict exists $candidates $name] && ![dict exists $dropped [dict get $candidates $name]]} {
        set flag candidate
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set kept_area [expr {$kept_area + $area}]
        incr kept
        dict incr kept_count [dict get $class_of $name]
        add kept_class_area [dict get $class_of $name] $area
    }
    puts $handle [list $name $flag]
}
close $handle
set line [format "removal candidates at a %g ps margin: %d cells picked, %d groups given back, %d cells left,\
    %.2f um2" $margin $first [dict size $dropped] $kept $kept_area]
puts "hold $line"
puts $report $line
foreach class $classes {
    if {![info exists kept_count] || ![dict exists $kept_count $class]} continue
    set line [format "removal candidates, %-20s %5d of %5d cells, %7.2f um2" $class [dict get $kept_count $class] \
        [dict get $class_count $class] [dict get $kept_class_area $class]]
    puts "hold $line"
    puts $report $line
}
close $report
puts "hold cells: census of $total cells in [dict size $class_count] classes"

set bound $::env(HOLD_CELLS_MAX)
if {$bound ne ""} {
    if {![string is integer -strict $bound]} {
        error "hold cells: bound '$bound' is not a count of cells"
    }
    set verdict [expr {$total > $bound ? "FAIL" : "pass"}]
    puts "hold cells: $total cells, at most $bound: $verdict"
    if {$verdict eq "FAIL"} {
        exit 1
    }
}
