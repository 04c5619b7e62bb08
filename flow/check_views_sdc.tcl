source [file dirname [info script]]/handoff_libraries.tcl
set side $::env(CHECK_SIDE)
set mode $::env(CHECK_MODE)
set standalone [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$handoff/${top}_$mode.sdc"}]
set table $build/handoff_sdc_$mode.txt
read_corner_libraries {slow fast}
read_final_layout {slow fast}

# The project's constraints need their helpers, while the standalone copy must read without them.
set ::clock_tree_built 1
if {$side eq "project"} {
    set ::env(SDC_MODE) $mode
    read_sdc $::env(SDC_FILE)
} else {
    set source [open $standalone]
    set text [read $source]
    close $source
    set outside [regexp -all -line -inline \
        {^\s*(?:source|package|namespace|proc|if|set|expr)\s.*$|^.*(?:::env|at_mean_arrival|mean_clock_arrival|/opt/).*$} $text]
    puts "sdc-read: begin $standalone"
    set failed [catch {read_sdc $standalone} message]
    puts "sdc-read: end"
    if {$failed} {
        puts [format "sdc-%-6s FAIL  %s does not read: %s" $mode $standalone $message]
        exit 1
    }
}

# clocks and the worst setup and hold slack of each port, over both corners
set measured {}
foreach clock [all_clocks] {
    set sources [lsort [lmap pin [get_property $clock sources] { get_full_name $pin }]]
    dict set measured "clock [get_name $clock]" [list [get_property $clock period] $sources]
}
proc port_slack {port analysis} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $analysis]
    } else {
        set paths [find_timing_paths -to $port -path_delay $analysis]
    }
    if {![llength $paths]} {
        return none
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict set measured "port [get_full_name $port]" [list [port_slack $port max] [port_slack $port min]]
}

if {$side eq "project"} {
    set target [open $table w]
    dict for {name values} $measured {
        puts $target [list $name $values]
    }
    close $target
    puts "project: $mode clocks and port slacks in $table"
    exit 0
}

# standalone against project
set source [open $table]
set reference {}
foreach line [split [string trim [read $source]] "\n"] {
    dict set reference {*}$line
}
close $source
set faults {}
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $reference] [dict keys $measured]]]] {
    set expected [expr {[dict exists $reference $name] ? [dict get $reference $name] : "absent"}]
    set found [expr {[dict exists $measured $name] ? [dict get $measured $name] : "absent"}]
    set same [expr {[llength $expected] == [llength $found]}]
    foreach one $expected other $found {
        if {[string is double -strict $one] && [string is double -strict $other]} {
            set same [expr {$same && abs($one - $other) < 0.01}]
        } else {
            set same [expr {$same && $one eq $other}]
        }
    }
    if {!$same} {
        lappend faults "$name: project $expected, standalone $found"
    }
}
foreach fault [lrange $faults 0 9] {
    puts "  $fault"
}
foreach line [lrange $outside 0 4] {
    puts "  left from the project's script: [string trim $line]"
}
set clocks [dict size [dict filter $measured key "clock *"]]
set ports [dict filter $measured key "port *"]
set constrained [llength [lsearch -all -not [dict values $ports] "none none"]]
set ports [dict size $ports]
set passed [expr {![llength $faults] && ![llength $outside] && $constrained > 0}]
puts [format "sdc-%-6s %s  %d clocks and %d ports (%d timed) as in the project's constraints, %d differ, %d script lines" \
    $mode [expr {$passed ? "pass" : "FAIL"}] $clocks $ports $constrained [llength $faults] [llength $outside]]
if {!$passed} {
    exit 1
}
