source [file dirname [info script]]/../flow/one_corner.tcl

# Each bank's clock pin against the registers that share its leaf net, the sinks beside its own clock buffer.
set report [open $reports/macro_clocks_$corner.rpt w]
set registers [all_registers -clock clk -clock_pins]
set total 0.0
foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / [llength $registers]}]
puts $report [format "%-40s %9s %9s %9s %9s %5s" macro "clock pin" "leaf min" "leaf max" "pin-leaf" sinks]
set worst 0.0
foreach cell [get_cells -filter "ref_name =~ fake*" *] {
    set clock_pin ""
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
            set clock_pin $pin
            break
        }
    }
    if {$clock_pin eq ""} {
        error "macro clocks: no clock pin on [get_full_name $cell]"
    }
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
    set leaf_net [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
    set arrivals {}
    foreach sink [get_pins -of_objects $leaf_net -filter "direction == input"] {
        if {[get_property $sink is_register_clock]} {
            lappend arrivals [get_property $sink arrival_max_rise]
        }
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {[llength $arrivals]} {
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set gap [expr {$arrival - ($low + $high) / 2}]
        set worst [expr {max($worst, abs($gap))}]
        puts $report [format "%-40s %9.1f %9.1f %9.1f %9.1f %5d" [get_full_name $cell] $arrival $low $high $gap \
            [llength $arrivals]]
    } else {
        puts $report [format "%-40s %9.1f %9s %9s %9s %5d" [get_full_name $cell] $arrival - - - 0]
    }
}
puts $report [format "mean register arrival %.1f ps" $mean]
close $report
puts [format "macro clocks %s: worst macro clock against the middle of its leaf's registers %.1f ps, mean register arrival %.1f ps" \
    $corner $worst $mean]
