set stage_input $::env(BUILD_DIR)/4_cts.odb
source [file dirname [info script]]/../flow/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

# Signals stay on M2 to M7, and the clock starts on M4. M8 and M9 carry the mesh alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_wire_rc -clock -layer M5

# global route and repair on its wires
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin $::env(LAYOUT_HOLD_MARGIN)
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt \
    -droute_end_iter 64 -verbose 1

# fill, in both thresholds since each row piece takes the filler of its neighbours' implant
set fillers {}
foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

write_db $build/5_route.odb
write_def $build/5_route.def

# reports
extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -corner fast > $reports/route_hold.rpt
report_worst_slack -max > $reports/route_summary.rpt
report_worst_slack -min >> $reports/route_summary.rpt
report_tns >> $reports/route_summary.rpt
report_design_area >> $reports/route_summary.rpt
