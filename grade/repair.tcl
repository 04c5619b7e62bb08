set stage repair
source [file dirname [info script]]/../eco/recover_common.tcl

extract
set start_slack [report_scenes start]
stage_done timing

# setup and hold repair on the routed layout, timed on the open extractor's parasitics
if {[dict get $start_slack max] < $setup_margin || [dict get $start_slack min] < $hold_margin} {
    set start_masters [current_masters]
    open_edits
    foreach net [$block getNets] {
        $net setDoNotTouch [expr {[$net getSigType] eq "CLOCK"}]
    }
    if {[dict get $start_slack max] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -sequence {size buffer} -skip_last_gasp
    }

    # The port buffers were sized on the tree stage's estimates. They are sized again on these parasitics before
    # hold repair, which would otherwise put a port's missing delay after its load mux.
    source [file dirname [info script]]/port_buffers.tcl
    puts "recover repair: port buffers [size_port_buffers $hold_margin 30.0]"
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    legalize_changed
    set markers [route_touched [touched_nets $start_masters {}] repair]
    stage_done repair
    fill
} else {
    set markers 0
}
finish_stage $markers
