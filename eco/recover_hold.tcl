set stage hold
source [file dirname [info script]]/recover_common.tcl

extract
set start_slack [report_scenes start]
stage_done timing

# Every hold cell comes out, and hold repair on the routed, extracted layout puts back only what the margin needs.
# A cell that drives a port stays.
set start_masters [current_masters]
open_edits
set touched {}
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    set nets [remove_buffer $inst]
    if {![llength $nets]} {
        incr kept
        continue
    }
    foreach net $nets {
        dict set touched $net 1
    }
}
puts "recover hold: [dict size $touched] nets joined, $kept hold cells kept at ports"
set markers [route_touched $touched removal]
stage_done removal
extract
set after_removal [report_scenes removed]

# Repair may add hold cells and nothing else: the start cells are untouchable and locked, and so is the clock
# network.
proc protect {on} {
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} continue
        $inst setDoNotTouch $on
        if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
            $inst setPlacementStatus [expr {$on ? "LOCKED" : "PLACED"}]
        }
    }
    foreach net [$::block getNets] {
        $net setDoNotTouch [expr {$on && [$net getSigType] eq "CLOCK"}]
    }
}
# The layout tool's hold repair also pads ends that already meet the margin, unless it is told to repair the missed
# ends alone (RECOVER_HOLD_MISSED holds its option). The grade's repair left 1,109 of its 1,346 hold cells on paths
# with 20 to 40 ps of hold slack at FF.
set hold_options [expr {[info exists ::env(RECOVER_HOLD_MISSED)] ? $::env(RECOVER_HOLD_MISSED) : ""}]
if {[dict get $after_removal min] < $hold_margin} {
    set removed_masters [current_masters]
    open_edits
    protect 1
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$hold_options
    protect 0
    legalize_changed
    set markers [route_touched [touched_nets $removed_masters {}] repair]
    stage_done repair
}
fill
finish_stage $markers
