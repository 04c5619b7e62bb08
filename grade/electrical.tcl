set stage electrical
source [file dirname [info script]]/../eco/recover_common.tcl

extract
set start_slack [report_scenes start]
stage_done timing

# Slew and capacitance are repaired with a 5% margin on the open extractor's parasitics, since the downsizing leaves
# some drivers within a few ps of their Liberty limits there (run R29: one pin 5.6 ps over at SS).
set start_masters [current_masters]
open_edits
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
