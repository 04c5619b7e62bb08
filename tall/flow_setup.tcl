set stage flow
source [file dirname [info script]]/../eco/recover_common.tcl

# The routed-layout check times the layout in the flow's own mode, in which scan_en is free and only test_mode is
# held, so that fewer constants pick among the cells' conditional arcs. On the layout of commit 9aa5e76 two AO21 gates of the rate
# logic read 5.6 ps slower each there than in the functional mode, at the same load and input slew, and one path
# missed by 0.35 ps while the functional mode gave it +11.3 ps. The flow's mode joins the scenes of this stage, and
# the cells of the paths that miss in it are sized up.
set_mode flow
set ::env(SDC_MODE) flow
read_sdc $sdc_file
define_scene flow_slow -mode flow -liberty [corner_libraries SS]
define_scene flow_fast -mode flow -liberty [corner_libraries FF]
lappend scenes flow SS flow_slow flow FF flow_fast

extract
set start_slack [report_scenes start]
stage_done timing

if {[dict get $start_slack max] < 0} {
    set start_masters [current_masters]
    open_edits
    foreach net [$block getNets] {
        $net setDoNotTouch [expr {[$net getSigType] eq "CLOCK"}]
    }
    repair_timing -setup -setup_margin 0 -sequence {size} -skip_last_gasp
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    legalize_changed
    set markers [route_touched [touched_nets $start_masters {}] flow]
    stage_done repair
    fill
} else {
    set markers 0
}
finish_stage $markers
