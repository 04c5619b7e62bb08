set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(PATHS_CORNER)
set pvt [dict get {slow SS fast FF} $corner]
set analysis [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $analysis]

# inputs
# A missing or empty layout or parasitics file stops the table, since timing without them gives no figure.
set def_file $::env(PATHS_DEF)
set spef_file $::env(PATHS_SPEF)
foreach file [list $def_file $spef_file] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "paths: $file is missing or empty"
    }
}

# libraries of this corner alone
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# layout and its extracted wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $def_file
read_spef $spef_file

# functional mode on the propagated tree
# The parasitics are read before the SDC, because the port budgets are taken from the mean clock arrival.
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# parasitics coverage
# Only drivers of nets with loads count. Unused adder carry outputs have no wire and no annotation.
set annotation [open $reports/paths_annotation_$corner.rpt w]
set unannotated 0
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "paths: cannot read the annotation line '$line'"
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    if {[llength $loads]} {
        puts $annotation "unannotated driver with loads: $name"
        incr unannotated
    }
}
close $annotation
if {$unannotated > 0} {
    error "paths: $unannotated drivers with loads have no parasitics in $spef_file"
}

# registers and macros by name
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] $cell
}
proc registers_matching {pattern} {
    set found {}
    dict for {name cell} $::registers {
        if {[regexp $pattern $name]} {
            lappend found $cell
        }
    }
    return $found
}
set banks [get_cells -filter "ref_name == fakeram_256x128" *]
set source_ram [get_cells -filter "ref_name == fakeregfile_64x64" *]
if {[llength $banks] != 16 || [llength $source_ram] != 1} {
    error "paths: found [llength $banks] window banks and [llength $source_ram] source buffers"
}

# Each class is a list of -from and -to pairs, and an empty side is left open.
set classes [dict create]
dict set classes "window read" [list $banks {}]
dict set classes "source read" [list $source_ram {}]
dict set classes "bank inputs" [list {} $banks]
dict set classes "source inputs" [list {} $source_ram]
set lanes [registers_matching {^g_lane\[\d+\]\.u_lane\.}]
dict set classes "lane datapath" [list $lanes $lanes]
dict set classes "cost sums" [list {} [registers_matching {^u_step\.u_compare\.cost_held}]]
dict set classes "compare tree" [list {} \
    [registers_matching {^u_step\.u_compare\.(cost_winner|index_winner|found|beats_center|decision_slot)_held}]]
dict set classes "validity test" [list {} [registers_matching {^u_step\.(legal|ready|area)_held\[}]]
dict set classes "md_ready into queue" [list [registers_matching {^u_step\.u_queue\.ready_held}] {}]
dict set classes "seed link" [list [get_ports {seed_valid seed_data[*]}] {} {} [get_ports seed_ready]]
dict set classes "source link" [list [get_ports {src_valid src_data[*]}] {} {} [get_ports src_ready]]
dict set classes "reconstruction link" [list [get_ports {rec_valid rec_addr[*] rec_data[*] rec_ptr[*]}] {}]
dict set classes "mode decision in" [list [get_ports md_ready] {}]
dict set classes "mode decision out" [list {} [get_ports {md_valid md_data[*]}]]
dict set classes "ring" [list [get_ports {ring_in_valid ring_in_data[*]}] {} {} \
    [get_ports {ring_out_valid ring_out_data[*]}]]
dict set classes "scan" [list [get_ports {scan_in[*]}] {} {} [get_ports {scan_out[*]}]]
# The resets have no hold check, by constraint.
if {$analysis eq "max"} {
    dict set classes "resets" [list [get_ports {rst_n ring_rst_n}] {}]
}

# membership, to find the paths that no class holds
proc owner_names {objects} {
    set names {}
    foreach object $objects {
        dict set names [get_full_name $object] 1
    }
    return $names
}
proc path_owner {end} {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set names [list [get_full_name $start] [get_full_name [get_cells -quiet -of_objects $start]]]
    set ends [list [get_full_name $finish] [get_full_name [get_cells -quiet -of_objects $finish]]]
    dict for {class sides} $::members {
        foreach {from to} $sides {
            set from_hit [expr {$from eq "" || [dict exists $from [lindex $names 0]] || [dict exists $from [lindex $names 1]]}]
            set to_hit [expr {$to eq "" || [dict exists $to [lindex $ends 0]] || [dict exists $to [lindex $ends 1]]}]
            if {$from_hit && $to_hit} {
                return $class
            }
        }
    }
    return ""
}
set members [dict create]
dict for {class sides} $classes {
    dict set members $class [lmap side $sides { owner_names $side }]
}

# data path make-up: cells on the path, and how many of them are buffers or inverters
proc path_cells {end} {
    set cells 0
    set buffers 0
    set start_cell [get_cells -quiet -of_objects [get_property $end startpoint]]
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || $cell eq $start_cell} continue
        incr cells
        if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
            incr buffers
        }
    }
    list $cells $buffers
}
proc clock_arrival {cell analysis} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} {
            return [get_property $pin arrival_${analysis}_rise]
        }
    }
    return ""
}
# launch clock, first data arrival, cell and wire delay after it, capture clock and required time
proc path_makeup {end analysis} {
    set other [dict get {max min min max} $analysis]
    set start [get_property $end startpoint]
    set launch ""
    set start_cell ""
    if {[string first / [get_full_name $start]] >= 0} {
        set start_cell [get_cells -of_objects $start]
        set launch [clock_arrival $start_cell $analysis]
    }
    set cells 0.0
    set wires 0.0
    set first ""
    set previous ""
    foreach point [get_property $end points] {
        set arrival [get_property $point arrival]
        if {$first eq ""} {
            set first $arrival
        } elseif {[get_property [get_property $point pin] direction] eq "output"} {
            set cells [expr {$cells + $arrival - $previous}]
        } else {
            set wires [expr {$wires + $arrival - $previous}]
        }
        set previous $arrival
        set required [get_property $point required]
    }
    set capture ""
    set finish [get_property $end endpoint]
    if {[string first / [get_full_name $finish]] >= 0} {
        set capture [clock_arrival [get_cells -of_objects $finish] $other]
    }
    list $launch $first $cells $wires $previous $capture $required
}
proc short_name {object} {
    regsub -all {\$_[A-Z0-9_]+_} [get_full_name $object] ""
}

# worst path of each class
set table [open $reports/paths_$corner.rpt w]
set detail $reports/paths_${corner}_detail.rpt
file delete $detail
set header [format "%-20s %-44s %-44s %5s %7s %9s" class startpoint endpoint cells buf/inv "slack ps"]
puts $header
puts $table $header
set failures 0
set makeups {}
set class_worst ""
dict for {class sides} $classes {
    set worst ""
    foreach {from to} $sides {
        set options {}
        if {$from ne ""} { lappend options -from $from }
        if {$to ne ""} { lappend options -to $to }
        foreach end [find_timing_paths {*}$options -path_delay $analysis -group_path_count 1 -sort_by_slack] {
            if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
                set worst $end
            }
        }
    }
    if {$worst eq ""} {
        puts "$class: no timed path"
        puts $table "$class: no timed path"
        incr failures
        continue
    }
    set slack [get_property $worst slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "paths: no $check slack for the class $class"
    }
    lassign [path_cells $worst] cells buffers
    dict set makeups $class [path_makeup $worst $analysis]
    set line [format "%-20s %-44s %-44s %5d %7d %9.1f" $class [short_name [get_property $worst startpoint]] \
        [short_name [get_property $worst endpoint]] $cells $buffers $slack]
    puts $line
    puts $table $line
    if {$class_worst eq "" || $slack < $class_worst} {
        set class_worst $slack
    }
    set start [get_property $worst startpoint]
    if {[string first / [get_full_name $start]] >= 0} {
        set start [get_cells -of_objects $start]
    }
    with_output_to_variable text { report_checks -from $start -to [get_property $worst endpoint] \
        -path_delay $analysis -format full_clock_expanded -fields {fanout cap slew} -digits 1 }
    set out [open $detail a]
    puts $out "class: $class\n$text"
    close $out
}

# the rest, from the worst path of every endpoint
set rest ""
set overall ""
foreach end [find_timing_paths -path_delay $analysis -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$overall eq "" || $slack < $overall} {
        set overall $slack
    }
    if {$rest eq "" && [path_owner $end] eq ""} {
        set rest $end
    }
}
if {$rest ne ""} {
    lassign [path_cells $rest] cells buffers
    set line [format "%-20s %-44s %-44s %5d %7d %9.1f" "rest of the core" [short_name [get_property $rest startpoint]] \
        [short_name [get_property $rest endpoint]] $cells $buffers [get_property $rest slack]]
    puts $line
    puts $table $line
}

# make-up of each worst path, in ps from the clock edge
set header [format "\n%-20s %8s %8s %8s %8s %8s %8s %8s" class launch start cells wires arrival capture required]
puts $header
puts $table $header
dict for {class makeup} $makeups {
    set line [format "%-20s" $class]
    foreach value $makeup {
        if {$value eq ""} {
            append line [format " %8s" -]
        } else {
            append line [format " %8.1f" $value]
        }
    }
    puts $line
    puts $table $line
}

# The worst of the classes must be the worst of the design, or a class query has lost paths.
set worst_slack [worst_slack -$analysis]
set covered $class_worst
if {$rest ne ""} {
    set covered [expr {min($covered, [get_property $rest slack])}]
}
set line [format "worst %s slack at %s: %.1f ps over every endpoint, %.1f ps in the table, %.1f ps by the timer" \
    $check $corner $overall $covered $worst_slack]
puts $line
puts $table $line
if {abs($overall - $worst_slack) > 0.05 || abs($covered - $overall) > 0.05} {
    puts "paths: the table, the endpoint search and the timer disagree"
    incr failures
}
if {$overall < 0} {
    incr failures
}
close $table

# hold cells in front of the macros
# Every data input of a macro is traced back through the buffers before it. Hold repair names its cells
# hold<N>, and each is counted once per macro and once in the total.
set macro_report [open $reports/paths_macro_hold.rpt w]
set design_hold [llength [get_cells -quiet hold*]]
set design_pins 0
set design_cells {}
set kind_inputs {}
set kind_cells {}
foreach macro [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
    [concat $banks $source_ram]] {
    set seen {}
    set inputs 0
    set pins 0
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} continue
        incr inputs
        set kind [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
        set chain 0
        set net [get_nets -quiet -of_objects $pin]
        while {$net ne ""} {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} break
            set cell [get_cells -of_objects $driver]
            if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} break
            set name [get_full_name $cell]
            if {[regexp {^hold\d+$} $name]} {
                dict set seen $name 1
                dict set design_cells $name 1
                dict set kind_cells $kind $name 1
                incr chain
            }
            set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        }
        dict incr kind_inputs $kind 0
        if {$chain > 0} {
            incr pins
            dict incr kind_inputs $kind
        }
    }
    if {$inputs == 0} {
        error "paths: no data inputs found on [get_full_name $macro]"
    }
    set line [format "%-34s %-18s %4d inputs %4d with hold cells %5d hold cells" [get_full_name $macro] \
        [get_property $macro ref_name] $inputs $pins [dict size $seen]]
    puts $line
    puts $macro_report $line
    incr design_pins $pins
}
dict for {kind pins} $kind_inputs {
    set cells [expr {[dict exists $kind_cells $kind] ? [dict size [dict get $kind_cells $kind]] : 0}]
    set line [format "%-12s %4d inputs with hold cells, %5d hold cells" $kind $pins $cells]
    puts $line
    puts $macro_report $line
}
set line "macros: [dict size $design_cells] hold cells before $design_pins macro inputs, $design_hold hold cells in the design"
puts $line
puts $macro_report $line
close $macro_report

puts "paths $corner: $failures failures"
exit [expr {$failures > 0}]
