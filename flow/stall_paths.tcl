source [file dirname [info script]]/one_corner.tcl

# registered stall causes
set causes [get_cells {u_stall.ready_held* u_stall.collision_held* u_stall.queue_held*}]
if {[llength $causes] != 3} {
    error "stall: [llength $causes] cause flops found in u_stall, not 3"
}
set clock_gates [llength [get_cells -filter "ref_name =~ ICG*" *]]

# worst path and endpoints of each cause
set kinds {"clock gate enables" "register inputs" "macro inputs" "scan inputs" "other"}
set summary [open $reports/stall_summary.rpt w]
file delete $reports/stall_paths.rpt
set failures 0
puts [format "%-24s %-20s %6s %9s" cause endpoints count "worst ps"]
foreach cause $causes {
    set output [get_pins -of_objects $cause -filter "direction == output"]
    set name [regsub {\$.*} [get_full_name $cause] ""]
    set count {}
    set worst {}
    set worst_pin {}
    foreach end [find_timing_paths -from $output -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set port [get_property $pin lib_pin_name]
        if {[string match ICG* $cell] && $port eq "ENA"} {
            set kind "clock gate enables"
        } elseif {[regexp {^(SDF|DFF)} $cell] && $port eq "D"} {
            set kind "register inputs"
        } elseif {[string match fake* $cell]} {
            set kind "macro inputs"
        } elseif {[regexp {^(SDF|DFF)} $cell] && $port eq "SI"} {
            set kind "scan inputs"
        } else {
            set kind "other"
        }
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "stall: no slack at [get_full_name $pin]"
        }
        dict incr count $kind
        if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
            dict set worst $kind $slack
            dict set worst_pin $kind [get_full_name $pin]
        }
        if {$slack < 0} {
            incr failures
        }
    }
    if {![dict exists $count "clock gate enables"]} {
        puts "$name reaches no clock gate enable"
        incr failures
    }
    foreach kind $kinds {
        if {![dict exists $count $kind]} continue
        puts [format "%-24s %-20s %6d %9.1f" $name $kind [dict get $count $kind] [dict get $worst $kind]]
        puts $summary [format "%s to %s: %d endpoints, worst slack %.1f ps at %s" $name $kind \
            [dict get $count $kind] [dict get $worst $kind] [dict get $worst_pin $kind]]
    }
    report_checks -from $output -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
        >> $reports/stall_paths.rpt
}
close $summary

puts "stall paths: $clock_gates clock gates in the design, $failures endpoints with negative slack at $corner"
exit [expr {$failures > 0}]
