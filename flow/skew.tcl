source [file dirname [info script]]/one_corner.tcl

# sinks of the core clock
set sinks [all_registers -clock clk -clock_pins]
set macros 0
set macro_pins 0
foreach cell [get_cells -filter "ref_name =~ fake*" *] {
    incr macros
    foreach pin [get_pins -of_objects $cell] {
        set clocks [get_property $pin clocks]
        if {[get_property $pin direction] eq "input" && [llength $clocks] && "clk" in [get_full_name $clocks]} {
            incr macro_pins
            if {![get_property $pin is_register_clock]} {
                lappend sinks $pin
            }
        }
    }
}

# The skew is taken within one analysis, the late one and then the early one, so that the derate of the
# shared trunk does not count as skew.
set report [open $reports/skew_$corner.rpt w]
set figure 0.0
foreach analysis {max min} {
    set latest ""
    set earliest ""
    foreach pin $sinks {
        set arrival [get_property $pin arrival_${analysis}_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "skew: no $analysis arrival at [get_full_name $pin]"
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
    }
    set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set figure [expr {max($figure, $spread)}]
    puts $report [format "%s arrival: latest %.1f ps at %s, earliest %.1f ps at %s, spread %.1f ps" $analysis \
        [lindex $latest 0] [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1] $spread]
}
close $report

set ok [expr {$macros == 17 && $macro_pins >= $macros && [llength $sinks] > $macro_pins && $figure <= 60.0}]
puts [format "skew %-5s %s  %.1f ps over %d clock pins, %d of them on %d macros, limit 60 ps" $corner \
    [expr {$ok ? "pass" : "FAIL"}] $figure [llength $sinks] $macro_pins $macros]
exit [expr {!$ok}]
