set stage_input $::env(BUILD_DIR)/3_place.odb
source [file dirname [info script]]/../flow/setup.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# The kit's clock wire figure is that of a thin layer, while the tree is routed on M4 and up.
set_wire_rc -clock -layer M5

# row-select gates, one copy for each column of registers
# The registers of each row-select gate lie in two columns on either side of the aligner, which the placer is free
# to leave far apart, since a gate inside its registers' box costs no wire. With one gate for both columns the tree
# builder put a level of buffers below it that the segment registers' gates do not have, and the worst timed pair,
# from a row-select register into a segment register, reached 60.9 ps at SS. The registers are split at the widest
# gap in x or y that leaves each side a quarter of them, so that a stray register or two cannot take a copy of its
# own, and each gate then drives its own column's leaves.
set column_gap 10.0
foreach gate [get_cells {u_window.u_even_*_gate.u_icg u_window.u_odd_*_gate.u_icg}] {
    set inst [$block findInst [get_full_name $gate]]
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $x $y $iterm]
        }
    }
    set count [llength $sinks]
    set widest 0
    foreach axis {0 1} {
        set sorted [lsort -real -index $axis $sinks]
        for {set i [expr {$count / 4}]} {$i <= $count - $count / 4} {incr i} {
            set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted $i-1 $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set first [lrange $sorted 0 $i-1]
                set second [lrange $sorted $i end]
            }
        }
    }
    if {$widest < $column_gap * $dbu} {
        puts [format "cts: %s kept whole, widest gap %.1f um" [$inst getName] [expr {$widest / $dbu}]]
        continue
    }

    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy]
    set copy_net [odb::dbNet_create $block [$gated_net getName]_copy]
    $copy_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $second {
        [lindex $sink 2] connect $copy_net
    }
    foreach cell [list $inst $copy] group [list $first $second] {
        set xs [lsort -real [lmap sink $group {lindex $sink 0}]]
        set ys [lsort -real [lmap sink $group {lindex $sink 1}]]
        set middle [expr {[llength $group] / 2}]
        $cell setLocation [expr {round([lindex $xs $middle])}] [expr {round([lindex $ys $middle])}]
        $cell setPlacementStatus PLACED
    }
    puts [format "cts: %s split at a gap of %.1f um, %d and %d registers" [$inst getName] [expr {$widest / $dbu}] \
        [llength $first] [llength $second]]
}

# Each macro's clock pins get a buffer of their own beside them before the tree is built. The tree builder then
# takes the buffer's input as a sink of the register tree and allows for its delay, where it would otherwise
# give the macros a tree of their own, clocked apart from their registers. The buffer is the strongest of the
# tree, since a macro clock pin loads 25 fF.
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
    if {![llength $pins]} continue
    set original [[lindex $pins 0] getNet]
    lassign [[lindex $pins 0] getAvgXY] found x y
    set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    foreach iterm $pins {
        $iterm connect $net
    }
    [$buffer findITerm A] connect $original
    [$buffer findITerm Y] connect $net
    set side [expr {[$inst getOrient] in {MY R180} ? 1 : -1}]
    $buffer setLocation [expr {round($x + $side * 3.0 * $dbu)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
detailed_placement

# Clock tree. The tree builder puts each clock's root buffer beside its pin, in the band, since the south bank row
# covers the south core edge, and the pin drives the 86 um of wire up to it.
# Registers at the ports must stay within 5% of the period of their mean arrival, tighter than the 60 ps of the
# core skew. The tree is therefore built balanced, with no skew spent on the data paths. The tall die's tree shares
# only its root between the band and the logic region, so a bound of 30 ps left the pair from step control into
# bank 13's clock charged 61.0 ps at SS after routing. A bound of 20 ps brought the worst pair to 56.5 ps.
set buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew 20 -no_inverters -no_timing

# timing after the tree, with port budgets against the registers' mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# scan chains in the tree's order
source [file dirname [info script]]/../grade/scan_order.tcl

# port buffers as hold delay
# An input's minimum delay counts from the reference register's early arrival and the port register captures on
# its late arrival, so a short input path misses hold by the spread of the two (about 25 ps at FF). Each input port
# keeps its buffer, and the buffer becomes the smallest delay cell that meets hold through it and still leaves the
# setup margin. The delay then sits on the port's own leg ahead of any load mux, where a hold cell after the mux
# would also delay the mux's enable.
source [file dirname [info script]]/../grade/port_buffers.tcl
puts "cts: port buffers [size_port_buffers 4.0 30.0]"

repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin $::env(LAYOUT_HOLD_MARGIN)
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -corner fast > $reports/cts_hold.rpt
report_worst_slack -max > $reports/cts_summary.rpt
report_worst_slack -min >> $reports/cts_summary.rpt
report_tns >> $reports/cts_summary.rpt
report_design_area >> $reports/cts_summary.rpt

write_db $build/4_cts.odb
write_def $build/4_cts.def
