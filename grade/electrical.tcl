set stage electrical
source [file dirname [info script]]/../eco/recover_common.tcl

proc note_skew {line} {
    puts "recover electrical: $line"
    puts $::summary "recover electrical: $line"
}

extract
set start_slack [report_scenes start]
stage_done timing

# Slew and capacitance are repaired with a 5% margin on the open extractor's parasitics, since the downsizing leaves
# some drivers within a few ps of their Liberty limits there (run R29: one pin 5.6 ps over at SS).
set start_masters [current_masters]
open_edits

# skew of the core clock
# The tree builder gave the row-select registers' gate one buffer level more than its neighbours, so their launch
# against the segment registers' capture charged 60.9 ps at SS in run R32, over the 60 ps budget. While the worst
# timed pair at SS is charged over 55 ps, the leaf buffer at its capture end goes one size down, which delays that
# leaf's registers, unless the slew at its registers would pass 50 ps. The enables of the clock gates are left out
# of the search, as in the skew check.
proc worst_skew_pair {} {
    set_mode func
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    set_disable_timing -from CLK -to ENA $gates
    set_disable_timing -from CLK -to SE $gates
    with_output_to_variable text { report_clock_skew -setup -clock clk -corner slow -digits 3 }
    unset_disable_timing -from CLK -to ENA $gates
    unset_disable_timing -from CLK -to SE $gates
    if {![regexp {(-?[\d.]+) source latency (\S+)} $text -> source launch]
        || ![regexp {(-?[\d.]+) target latency (\S+)} $text -> target capture]
        || ![regexp {(-?[\d.]+) CRPR} $text -> credit]} {
        error "recover electrical: cannot read the skew report:\n$text"
    }
    return [list [expr {$source + $target + $credit}] $launch $capture]
}
set leaf_sizes {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set skew_limit 55.0
for {set round 0} {$round < 12} {incr round} {
    lassign [worst_skew_pair] charge launch capture
    note_skew [format "worst pair %.1f ps, %s to %s" $charge $launch $capture]
    if {$charge <= $skew_limit} break
    set leaf_net [get_nets -of_objects [get_pins $capture]]
    set leaf [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction == output"]]
    set name [get_full_name $leaf]
    set original [get_property $leaf ref_name]
    set size [lsearch $leaf_sizes $original]
    if {$size < 0 || $size == [llength $leaf_sizes] - 1} {
        note_skew "leaf $name is $original, no smaller size"
        break
    }
    replace_cell $name [lindex $leaf_sizes [expr {$size + 1}]]
    set slew 0.0
    foreach pin [get_pins -of_objects $leaf_net -filter "direction == input"] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew > 50.0} {
        replace_cell $name $original
        note_skew [format "leaf %s kept, %.1f ps of slew one size down" $name $slew]
        break
    }
    note_skew [format "leaf %s to %s" $name [lindex $leaf_sizes [expr {$size + 1}]]]
}
# the mode that the common setup left current
set_mode shift
foreach net [$block getNets] {
    $net setDoNotTouch [expr {[$net getSigType] eq "CLOCK"}]
}
repair_design -slew_margin 5 -cap_margin 5
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
legalize_changed
set markers [route_touched [touched_nets $start_masters {}] electrical]
stage_done repair
fill
finish_stage $markers
