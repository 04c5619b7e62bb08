set stage_input $::env(BUILD_DIR)/3_place.odb
source [file dirname [info script]]/setup.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# The kit's clock wire figure is that of a thin layer, while the tree is routed on M4 and up.
set_wire_rc -clock -layer M5

# The tree builder would give the macros a tree of their own, clocked apart from their registers. Their clock
# pins leave the tree now and join a register leaf beside them once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks $iterm [$iterm getNet] [lrange [$iterm getAvgXY] 1 2]
            $iterm disconnect
        }
    }
}

# clock tree
# Registers at the ports must stay within 5% of the period of their mean arrival, tighter than the 60 ps of the
# core skew, and the bound also holds the skew that later repair may add.
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 -no_inverters

# The root net of each tree, through buffers alone, or empty behind a gate.
proc clock_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# register clock pins by the root of their tree
set roots {}
set sinks {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots $net]} {
        dict set roots $net [clock_root $net]
    }
    dict lappend sinks $net [$inst getLocation]
}

# Each macro's clock pins get a buffer of their own beside the pins, a twin of the nearest leaf buffer of their
# own clock and driven by the same net, so that the macro is clocked with the registers around it without
# loading their leaf.
set macro_leaves {}
foreach {iterm original location} $macro_clocks {
    lassign $location x y
    set best ""
    set distance 1e18
    dict for {net points} $sinks {
        if {[dict get $roots $net] ne $original} continue
        foreach point $points {
            set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$d < $distance} {
                set distance $d
                set best $net
            }
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of [$original getName] for [[$iterm getInst] getName]"
    }
    set macro [$iterm getInst]
    if {![dict exists $macro_leaves [$macro getName]]} {
        set leaf_buffer ""
        foreach driver [$best getITerms] {
            if {[$driver isOutputSignal]} {
                set leaf_buffer [$driver getInst]
            }
        }
        set index [dict size $macro_leaves]
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$index]
        [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
        set net [odb::dbNet_create $block clknet_macro_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        set side [expr {[$macro getOrient] in {MY R180} ? 1 : -1}]
        $buffer setLocation [expr {round($x + $side * 3.0 * $dbu)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        dict set macro_leaves [$macro getName] $net
        puts "cts: [$macro getName] on [$buffer getName], a twin of [$leaf_buffer getName]"
    }
    $iterm connect [dict get $macro_leaves [$macro getName]]
}
global_connect
detailed_placement

# timing after the tree, with port budgets against the registers' mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 15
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
