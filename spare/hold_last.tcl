set stage hold_last
source [file dirname [info script]]/../eco/recover_common.tcl

extract
set start_slack [report_scenes start]
stage_done timing

# The hold stage repairs the ends that miss its margin and no others, so the threshold and size stages can leave a
# few ends just under it. They are repaired here the same way, with every start cell and the clock network held.
set start_masters [current_masters]
set hold_options [expr {[info exists ::env(RECOVER_HOLD_MISSED)] ? $::env(RECOVER_HOLD_MISSED) : ""}]
set markers 0
if {[dict get $start_slack min] < $hold_margin} {
    open_edits
    set untouchable {}
    foreach inst [$block getInsts] {
        dict set untouchable [$inst getName] [$inst isDoNotTouch]
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach net [$block getNets] {
        $net setDoNotTouch [expr {[$net getSigType] eq "CLOCK"}]
    }
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$hold_options
    foreach inst [$block getInsts] {
        if {[dict exists $untouchable [$inst getName]]} {
            $inst setDoNotTouch [dict get $untouchable [$inst getName]]
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    legalize_changed
    set markers [route_touched [touched_nets $start_masters {}] repair]
    stage_done repair
}
fill
finish_stage $markers
