# The 1.55 GHz grade: release 1.1's constraints with the functional clock at 645 ps. Every budget is a share of the
# period, as in the 1.41 GHz grade's constraints, so only the period line differs from them.
# Times in ps, capacitance in fF. SDC_MODE is func or shift for sign-off, flow for placement and routing.
set mode $::env(SDC_MODE)
set core_period [expr {$mode eq "shift" ? 10000.0 : 645.0}]
set ring_period 10000.0

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they carry twice the cells' derate.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# modes
# Functional mode holds scan shift off and takes the resets from the synchronizers.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
# Shift mode holds the chains in shift and takes the resets from the pins.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}
# The flow leaves scan_en free, so that the chains get hold repair, and times the functional reset path.
if {$mode eq "flow"} {
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# seed and source links
set share [expr {$mode eq "shift" ? 0.50 : 0.40}]
set north_in [get_ports {seed_valid seed_data[*] src_valid src_data[*]}]
set north_out [get_ports {seed_ready src_ready}]
set_input_delay {*}$core_edge -max [expr {$share * $core_period}] $north_in
set_input_delay {*}$core_edge -min 0 $north_in
set_output_delay {*}$core_edge -max [expr {$share * $core_period}] $north_out
set_output_delay {*}$core_edge -min 0 $north_out

# reconstruction link
set share [expr {$mode eq "shift" ? 0.50 : 0.45}]
set west_in [get_ports {rec_valid rec_addr[*] rec_data[*] rec_ptr[*]}]
set_input_delay {*}$core_edge -max [expr {$share * $core_period}] $west_in
set_input_delay {*}$core_edge -min 0 $west_in

# mode decision link
set share [expr {$mode eq "shift" ? 0.50 : 0.65}]
set_input_delay {*}$core_edge -max [expr {$share * $core_period}] [get_ports md_ready]
set_input_delay {*}$core_edge -min 0 [get_ports md_ready]
set east_out [get_ports {md_valid md_data[*]}]
set_output_delay {*}$core_edge -max [expr {$share * $core_period}] $east_out
set_output_delay {*}$core_edge -min 0 $east_out

# ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -max [expr {0.50 * $ring_period}] $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max [expr {0.50 * $ring_period}] $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# scan, chains 0 to 14 on the core clock and chain 15 on the ring clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max [expr {0.50 * $core_period}] $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {0.50 * $core_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$ring_edge -max [expr {0.50 * $ring_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max [expr {0.50 * $ring_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[15]}]

# scan enable
# The flow times the enable at the full core period, since shift runs at 10 ns and only its hold matters there.
set share [expr {$mode eq "flow" ? 0.0 : 0.50}]
set_input_delay {*}$core_edge -max [expr {$share * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# test mode
set_input_delay {*}$core_edge -max [expr {0.50 * $core_period}] [get_ports test_mode]
set_input_delay {*}$core_edge -min 0 [get_ports test_mode]

# resets
# rst_n and ring_rst_n are asynchronous and reach only their synchronizers in functional mode. The bound of one
# period of their own clock keeps the pin-to-flop wire short, and hold has no meaning for them.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# clock crossings
# The configuration and status words cross through a request and acknowledge pair of two-flop synchronizers, and
# are held for several cycles of the slower side. One core period bounds their skew against the request.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between the asynchronous clocks has no common edge to count from.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
