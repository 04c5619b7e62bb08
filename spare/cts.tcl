set stage_input $::env(BUILD_DIR)/3_place.odb
source [file dirname [info script]]/../flow/setup.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# The kit's clock wire figure is that of a thin layer, while the tree is routed on M4 and up.
set_wire_rc -clock -layer M5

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

# clock tree
# Registers at the ports must stay within 5% of the period of their mean arrival, tighter than the 60 ps of the
# core skew. The tree is therefore built balanced, with no skew spent on the data paths.
set buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 -no_inverters -no_timing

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
