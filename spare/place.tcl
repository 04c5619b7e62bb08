set stage_input $::env(BUILD_DIR)/2_floorplan.odb
source [file dirname [info script]]/../flow/setup.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# first placement, for the chains
set density 0.70
global_placement -density $density -skip_routability

# scan chains
source [file dirname [info script]]/../flow/scan_stitch.tcl

# Every port that switches gets a buffer of its own, which sign-off asks for.
buffer_ports -inputs -outputs

# The reset source selects stay as built, since a rebuilt select may lose the cut that case analysis makes.
foreach inst [$block getInsts] {
    if {[string match *u_reset_select [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# timed placement
global_placement -incremental -timing_driven -routability_driven -density $density
estimate_parasitics -placement
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# spare cells, after the tie cells of the logic have been split
source [file dirname [info script]]/spares.tcl
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/place_setup.rpt
report_worst_slack -max > $reports/place_summary.rpt
report_tns >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_db $build/3_place.odb
write_def $build/3_place.def

# congestion of this placement, from a trial global route that is not kept
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
