source [file dirname [info script]]/../flow/one_corner.tcl

# Each macro's clock pin against the clock pins of the registers that drive its inputs, at the corner's latest
# arrival.
set report [open $reports/macro_clocks_$corner.rpt w]
set registers [all_registers -clock clk -clock_pins]
set total 0.0
foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / [llength $registers]}]
puts $report [format "%-34s %8s %8s %8s %8s %9s %6s" macro "clock" "reg min" "reg mid" "reg max" "clock-mid" "regs"]
set worst 0.0
foreach cell [get_cells -filter "ref_name =~ fake*" *] {
    set clock_pin ""
    set inputs {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin is_clock]} {
            set clock_pin $pin
        } elseif {[llength [get_nets -quiet -of_objects $pin]]} {
            lappend inputs $pin
        }
    }
    if {$clock_pin eq "" || ![llength $inputs]} {
        error "macro clocks: no clock pin or no inputs on [get_full_name $cell]"
    }
    set arrivals {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
            lappend arrivals [get_property $start arrival_max_rise]
        }
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    set arrivals [lsort -real $arrivals]
    if {![llength $arrivals]} {
        error "macro clocks: no register drives [get_full_name $cell]"
    }
    set middle [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set gap [expr {$arrival - $middle}]
    set worst [expr {max($worst, abs($gap))}]
    puts $report [format "%-34s %8.1f %8.1f %8.1f %8.1f %9.1f %6d" [get_full_name $cell] $arrival [lindex $arrivals 0] \
        $middle [lindex $arrivals end] $gap [llength $arrivals]]
}
puts $report [format "mean register arrival %.1f ps" $mean]

# Each clock pin drives the wire up to its root buffer in the band before any buffer.
foreach port {clk ring_clk} {
    set root [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
    if {[llength $root] != 1} {
        error "macro clocks: $port drives [llength $root] pins"
    }
    set line [format "root %s: %s, slew %.1f ps, arrival %.1f ps" $port [get_full_name $root] \
        [get_property $root slew_max] [get_property $root arrival_max_rise]]
    puts $report $line
    puts "macro clocks $corner $line"
}
close $report
puts [format "macro clocks %s: worst macro clock %.1f ps from the median of its input registers, mean register arrival %.1f ps" \
    $corner $worst $mean]
