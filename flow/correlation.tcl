set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORR_CORNER)
set mode $::env(CORR_MODE)
if {$corner ni {slow fast} || $mode ni {func shift}} {
    error "correlation: corner '$corner' and mode '$mode' are not slow or fast and func or shift"
}
set pvt [dict get {slow SS fast FF} $corner]
set analysis [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $analysis]
set database $::env(CORR_DB)
set signoff_table $::env(CORR_SIGNOFF)
set out_dir $::env(CORR_DIR)
set count $::env(CORR_PATHS)
set margin $::env(CORR_MARGIN)
file mkdir $out_dir

# inputs
# The sign-off parasitics and the hold cell table are optional, and a name given for either must hold data.
set spef_file [expr {[info exists ::env(CORR_SPEF)] ? $::env(CORR_SPEF) : ""}]
set hold_file [expr {[info exists ::env(CORR_HOLD_TABLE)] ? $::env(CORR_HOLD_TABLE) : ""}]
foreach file [list $database $signoff_table $spef_file $hold_file] {
    if {$file ne "" && (![file isfile $file] || [file size $file] == 0)} {
        error "correlation: $file is missing or empty"
    }
}
if {![string is integer -strict $count] || $count < 1 || ![string is double -strict $margin]} {
    error "correlation: CORR_PATHS '$count' and CORR_MARGIN '$margin' must be a count and a time in ps"
}

# sign-off slacks
# The sign-off timing writes one row per endpoint and check, in ns, with the startpoint of the worst path, and
# closes the table with a line of its own.
set rows {}
set complete 0
set handle [open $signoff_table]
foreach line [split [read $handle] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "end"} {
        set complete 1
        continue
    }
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - side - - value finish start
    if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $value] || $finish eq ""} {
        error "correlation: cannot read the sign-off line '$line'"
    }
    if {$side ne $analysis} continue
    set value [expr {1000.0 * $value}]
    if {![dict exists $rows $finish] || $value < [lindex [dict get $rows $finish] 0]} {
        dict set rows $finish [list $value $start]
    }
}
close $handle
if {!$complete || ![dict size $rows]} {
    error "correlation: $signoff_table has no $check rows or no closing line"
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
read_db $database

# the mode on the extracted tree
# The constraints are read before the extraction, as the ECO stages read them, so that the port budgets start from
# the reference register that those stages see.
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $platform/rcx_patterns.rules

proc endpoint_slacks {analysis} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $analysis -group_path_count 1000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    if {![dict size $slacks]} {
        error "correlation: the layout tool times no $analysis endpoint"
    }
    return $slacks
}
set own [endpoint_slacks $analysis]
set with_spef {}
if {$spef_file ne ""} {
    read_spef $spef_file
    set with_spef [endpoint_slacks $analysis]
}

# classes of the path table
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
proc registers_matching {pattern} {
    lmap name [dict keys $::registers] { expr {[regexp $pattern $name] ? $name : [continue]} }
}
proc names {objects} {
    lmap object $objects { get_full_name $object }
}
set banks [names [get_cells -filter "ref_name == fakeram_256x128" *]]
set source_ram [names [get_cells -filter "ref_name == fakeregfile_64x64" *]]
if {[llength $banks] != 16 || [llength $source_ram] != 1} {
    error "correlation: found [llength $banks] window banks and [llength $source_ram] source buffers"
}
set lanes [registers_matching {^g_lane\[\d+\]\.u_lane\.}]
set classes [dict create]
dict set classes "window read" [list $banks {}]
dict set classes "source read" [list $source_ram {}]
dict set classes "bank inputs" [list {} $banks]
dict set classes "source inputs" [list {} $source_ram]
dict set classes "lane datapath" [list $lanes $lanes]
dict set classes "cost sums" [list {} [registers_matching {^u_step\.u_compare\.cost_held}]]
dict set classes "compare tree" [list {} \
    [registers_matching {^u_step\.u_compare\.(cost_winner|index_winner|found|beats_center|decision_slot)_held}]]
dict set classes "validity test" [list {} [registers_matching {^u_step\.(legal|ready|area)_held\[}]]
dict set classes "md_ready into queue" [list [registers_matching {^u_step\.u_queue\.ready_held}] {}]
dict set classes "seed link" [list [names [get_ports {seed_valid seed_data[*]}]] {} {} [names [get_ports seed_ready]]]
dict set classes "source link" [list [names [get_ports {src_valid src_data[*]}]] {} {} [names [get_ports src_ready]]]
dict set classes "reconstruction link" [list [names [get_ports {rec_valid rec_addr[*] rec_data[*] rec_ptr[*]}]] {}]
dict set classes "mode decision in" [list [names [get_ports md_ready]] {}]
dict set classes "mode decision out" [list {} [names [get_ports {md_valid md_data[*]}]]]
dict set classes "ring" [list [names [get_ports {ring_in_valid ring_in_data[*]}]] {} {} \
    [names [get_ports {ring_out_valid ring_out_data[*]}]]]
dict set classes "scan" [list [names [get_ports {scan_in[*]}]] {} {} [names [get_ports {scan_out[*]}]]]
dict set classes "resets" [list [names [get_ports {rst_n ring_rst_n}]] {}]

# A pin stands for its cell and a port for itself.
set members {}
dict for {class sides} $classes {
    set sets {}
    foreach side $sides {
        set found {}
        foreach name $side {
            dict set found $name 1
        }
        lappend sets $found
    }
    dict set members $class $sets
}
proc owner {pin} {
    regsub {/[^/]+$} $pin ""
}
proc class_of {start finish} {
    set from [owner $start]
    set to [owner $finish]
    dict for {class sides} $::members {
        foreach {starts ends} $sides {
            if {([dict size $starts] == 0 || [dict exists $starts $from]) && ([dict size $ends] == 0 || [dict exists $ends $to])} {
                return $class
            }
        }
    }
    return "rest of the core"
}

# endpoints of each class, worst by sign-off first
set by_class {}
set class_of_end {}
dict for {finish row} $rows {
    lassign $row value start
    set class [class_of $start $finish]
    dict set class_of_end $finish $class
    dict lappend by_class $class [list $finish $value]
}
set groups {}
foreach class [concat [dict keys $classes] [list "rest of the core"]] {
    if {[dict exists $by_class $class]} {
        dict set groups $class [lrange [lsort -real -index 1 [dict get $by_class $class]] 0 [expr {$count - 1}]]
    }
}
set every [lsort -real -index 1 [lmap {finish row} $rows { list $finish [lindex $row 0] }]]
dict set groups "every endpoint" $every
dict set groups "within 50 ps" [lmap entry $every { expr {[lindex $entry 1] < 50.0 ? $entry : [continue]} }]

# endpoints of the worst hold path through each hold cell, from the hold cell table of the same mode
if {$hold_file ne "" && $analysis ne "min"} {
    error "correlation: the hold cell table is compared at the fast corner only"
}
if {$hold_file ne ""} {
    set through {}
    set handle [open $hold_file]
    foreach line [split [read $handle] \n] {
        if {$line eq ""} continue
        if {[catch {llength $line} length] || $length < 6} {
            error "correlation: cannot read the hold cell line '$line'"
        }
        set finish [lindex $line 5]
        if {$finish eq "-"} continue
        if {![dict exists $rows $finish]} {
            error "correlation: the hold cell endpoint $finish has no $check row in $signoff_table"
        }
        dict set through $finish [lindex [dict get $rows $finish] 0]
    }
    close $handle
    if {![dict size $through]} {
        error "correlation: $hold_file names no timed endpoint"
    }
    dict set groups "through hold cells" [lsort -real -index 1 [lmap {finish value} $through { list $finish $value }]]
}

# difference of the layout tool, on its own extraction and on the sign-off parasitics, from sign-off
proc summary {entries slacks} {
    set sum 0.0
    set high -1e9
    set low 1e9
    foreach entry $entries {
        lassign $entry finish value
        set difference [expr {[dict get $slacks $finish] - $value}]
        set sum [expr {$sum + $difference}]
        set high [expr {max($high, $difference)}]
        set low [expr {min($low, $difference)}]
    }
    list [expr {$sum / [llength $entries]}] $high $low
}
set report [open $out_dir/correlation_${mode}_$corner.rpt w]
set detail [open $out_dir/correlation_${mode}_${corner}_endpoints.txt w]
set missing 0
set columns "%-20s %6s %9s %9s %8s %8s %8s"
if {$spef_file ne ""} {
    append columns " %8s %8s"
}
set header [format $columns class paths sign-off tool mean worst least "on SPEF" worst]
puts $header
puts $report $header
set optimism -1e9
dict for {class entries} $groups {
    set kept {}
    foreach entry $entries {
        lassign $entry finish value
        if {![dict exists $own $finish] || ($spef_file ne "" && ![dict exists $with_spef $finish])} {
            if {$class eq "every endpoint"} {
                puts $detail [format "%-60s %9.1f untimed by the layout tool" $finish $value]
                incr missing
            }
            continue
        }
        lappend kept $entry
        if {$class in {"every endpoint" "through hold cells"}} {
            set label [expr {$class eq "every endpoint" ? [dict get $class_of_end $finish] : $class}]
            set line [format "%-20s %-60s %9.1f %9.1f" $label $finish $value [dict get $own $finish]]
            if {$spef_file ne ""} {
                append line [format " %9.1f" [dict get $with_spef $finish]]
            }
            puts $detail $line
        }
    }
    if {![llength $kept]} continue
    lassign [summary $kept $own] mean high low
    lassign [lindex $kept 0] finish value
    set values [list $class [llength $kept] [format %.1f $value] [format %.1f [dict get $own $finish]] \
        [format %+.1f $mean] [format %+.1f $high] [format %+.1f $low]]
    if {$spef_file ne ""} {
        lassign [summary $kept $with_spef] spef_mean spef_high
        lappend values [format %+.1f $spef_mean] [format %+.1f $spef_high]
    }
    set line [format $columns {*}$values]
    puts $line
    puts $report $line
    # The margins are derived from the class tables, the hold cells and the endpoints within 50 ps, so the verdict
    # leaves out the row of every endpoint.
    if {$class ne "every endpoint"} {
        set optimism [expr {max($optimism, $high)}]
    }
}
close $detail

# Every endpoint that sign-off times must be timed here too, or the table would leave paths out unseen.
set line [format "correlation %s %s %s: %d endpoints of sign-off, %d untimed here, worst optimism %+.1f ps against a\
    margin of %g ps" $mode $corner $check [dict size $rows] $missing $optimism $margin]
puts $line
puts $report $line
set failed [expr {$missing > 0 || $optimism > $margin}]
set line "correlation $mode $corner: [expr {$failed ? "FAIL" : "pass"}], report in $out_dir/correlation_${mode}_$corner.rpt"
puts $line
puts $report $line
close $report
exit $failed
