source [file dirname [info script]]/one_corner.tcl

# sinks of the core clock
set sinks [all_registers -clock clk -clock_pins]
set macro_cells {}
set macro_pins 0
foreach cell [get_cells -filter "ref_name =~ fake*" *] {
    lappend macro_cells $cell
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
set macros [llength $macro_cells]

# The bound can be lowered from the environment to see the check fail.
set limit 60.0
if {[info exists ::env(SKEW_LIMIT)]} {
    set limit $::env(SKEW_LIMIT)
}
set report [open $reports/skew_$corner.rpt w]

# arrivals within one analysis, and the latest late against the earliest early arrival
set spread 0.0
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
    dict set latest_of $analysis $latest
    dict set earliest_of $analysis $earliest
    set width [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set spread [expr {max($spread, $width)}]
    puts $report [format "%s arrival: latest %.1f ps at %s, earliest %.1f ps at %s, spread %.1f ps" $analysis \
        [lindex $latest 0] [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1] $width]
}
set latest [dict get $latest_of max]
set earliest [dict get $earliest_of min]
set derated [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts $report [format "latest late arrival %.1f ps at %s against earliest early arrival %.1f ps at %s: %.1f ps" \
    [lindex $latest 0] [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1] $derated]

# The clock gates are nodes of the tree, and the stall check times their enables, so their enable checks are no
# pairs of sinks. Disabling them keeps them out of the skew search.
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set_disable_timing -from CLK -to ENA $gates
set_disable_timing -from CLK -to SE $gates

# worst timed pair launched by a register, from the timer's skew search
# Its lines give the launch and capture arrivals, the uncertainty and the credit for the common part of the tree.
# The charge leaves the uncertainty out: launch late against capture early for setup, and the reverse for hold.
set pairs {}
foreach check {setup hold} {
    with_output_to_variable text { report_clock_skew -$check -clock clk -digits 3 }
    if {![regexp {(-?[\d.]+) source latency (\S+)} $text -> source source_pin]
        || ![regexp {(-?[\d.]+) target latency (\S+)} $text -> target target_pin]
        || ![regexp {(-?[\d.]+) clock uncertainty} $text -> uncertainty]
        || ![regexp {(-?[\d.]+) CRPR} $text -> credit]} {
        error "skew: cannot read the $check skew report:\n$text"
    }
    set charge [expr {$source + $target + $credit}]
    if {$check eq "hold"} {
        set charge [expr {-$charge}]
    }
    dict set uncertainty_of $check $uncertainty
    dict set pairs $check [list $charge $source_pin $target_pin [format "%.1f ps" [expr {abs($credit)}]]]
}

# The timer's skew search starts only at register clock pins, so the pairs launched by a macro are taken from the
# worst path to every endpoint that the macro reaches.
foreach check {setup hold} analysis {max min} {
    set uncertainty [dict get $uncertainty_of $check]
    foreach macro $macro_cells {
        foreach end [find_timing_paths -from $macro -path_delay $analysis -group_path_count 100000 \
                -endpoint_path_count 1] {
            set skew [expr {[$end clk_skew] * 1e12}]
            set charge [expr {$check eq "setup" ? $skew - $uncertainty : -($skew - $uncertainty)}]
            if {$charge > [lindex [dict get $pairs $check] 0]} {
                dict set pairs $check [list $charge "[get_full_name $macro]/clk" \
                    [get_full_name [get_property $end endpoint]] "as timed"]
            }
        }
    }
}

set figure 0.0
foreach check {setup hold} {
    lassign [dict get $pairs $check] charge launch capture credit
    set figure [expr {max($figure, $charge)}]
    puts $report [format "%s pair: launch %s, capture %s, common-path credit %s, charge %.1f ps" $check $launch \
        $capture $credit $charge]
}
close $report

# No pair can be charged more than the latest late against the earliest early arrival.
if {$figure > $derated + 0.05} {
    error [format "skew: a pair is charged %.1f ps, over the %.1f ps between any two arrivals" $figure $derated]
}

# the two other readings inform and do not decide
puts [format "skew %-5s info  %.1f ps spread within one analysis, late against late and early against early" \
    $corner $spread]
puts [format "skew %-5s info  %.1f ps latest late against earliest early arrival, without common-path credit" \
    $corner $derated]
set ok [expr {$macros == 17 && $macro_pins >= $macros && [llength $sinks] > $macro_pins && $figure <= $limit}]
puts [format "skew %-5s %s  %.1f ps worst timed pair, late against early with common-path credit (setup %.1f,\
    hold %.1f), %d clock pins, %d of them on %d macros, limit %g ps" $corner [expr {$ok ? "pass" : "FAIL"}] $figure \
    [lindex [dict get $pairs setup] 0] [lindex [dict get $pairs hold] 0] [llength $sinks] $macro_pins $macros $limit]
exit [expr {!$ok}]
