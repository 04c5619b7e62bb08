name,figure,value
epazote_ibc,bench_blocks_16x16,124
epazote_ibc,bench_blocks_8x8,122
epazote_ibc,bench_blocks_per_second,2.19988e+06
epazote_ibc,bench_cycles,164193
epazote_ibc,bench_cycles_per_block,641.1
epazote_ibc,bench_cycles_per_block_16x16,1128.4
epazote_ibc,bench_cycles_per_block_8x8,145.9
epazote_ibc,bench_lane_occupancy_pct,94.1
epazote_ibc,bench_stall_cycles,1740
epazote_ibc,bench_stall_share_pct,1.1
epazote_ibc,bench_turnaround_cycles,14
epazote_ibc,cell_area_um2,11998.8
epazote_ibc,core_area_um2,53458.4
epazote_ibc,die_area_um2,55532.3
epazote_ibc,excepted_endpoints,2612
epazote_ibc,exceptions,12
epazote_ibc,hold_slack_ns,0.012256
epazote_ibc,max_delays_ns,10.709
epazote_ibc,period_ns,0.709
epazote_ibc,power_mw,162.936
epazote_ibc,setup_slack_ns,0.021389
epazote_ibc,synth_cells,71698
epazote_ibc,timed_endpoints,48176
epazote_ibc,wire_length_um,754947
epazote_ibc_eco,bench_blocks_16x16,124
epazote_ibc_eco,bench_blocks_8x8,122
epazote_ibc_eco,bench_blocks_per_second,2.21398e+06
epazote_ibc_eco,bench_cycles,163192
epazote_ibc_eco,bench_cycles_per_block,637.1
epazote_ibc_eco,bench_cycles_per_block_16x16,1121.2
epazote_ibc_eco,bench_cycles_per_block_8x8,145
epazote_ibc_eco,bench_duplicates_blocks_16x16,123
epazote_ibc_eco,bench_duplicates_blocks_8x8,117
epazote_ibc_eco,bench_duplicates_blocks_per_second,2.61246e+06
epazote_ibc_eco,bench_duplicates_cycles_per_block,539.9
epazote_ibc_eco,bench_duplicates_cycles_per_block_16x16,974.6
epazote_ibc_eco,bench_duplicates_cycles_per_block_8x8,82.9
epazote_ibc_eco,bench_duplicates_lane_occupancy_pct,84.3
epazote_ibc_eco,bench_duplicates_schedule_cycles_per_block,534.3
epazote_ibc_eco,bench_duplicates_stall_share_pct,1.04
epazote_ibc_eco,bench_lane_occupancy_pct,94.1
epazote_ibc_eco,bench_schedule_cycles_per_block,630
epazote_ibc_eco,bench_stall_cycles,1728
epazote_ibc_eco,bench_stall_share_pct,1.1
epazote_ibc_eco,bench_turnaround_cycles,14
epazote_ibc_eco,cell_area_um2,12064.2
epazote_ibc_eco,core_area_um2,53458.4
epazote_ibc_eco,die_area_um2,55532.3
epazote_ibc_eco,excepted_endpoints,2612
epazote_ibc_eco,exceptions,12
epazote_ibc_eco,hold_slack_ns,0.012256
epazote_ibc_eco,max_delays_ns,10.709
epazote_ibc_eco,period_ns,0.709
epazote_ibc_eco,power_mw,162.903
epazote_ibc_eco,setup_slack_ns,0.019937
epazote_ibc_eco,synth_cells,71600
epazote_ibc_eco,timed_endpoints,48176
epazote_ibc_eco,wire_length_um,768912
epazote_ibc_fast,bench_blocks_16x16,124
epazote_ibc_fast,bench_blocks_8x8,122
epazote_ibc_fast,bench_blocks_per_second,2.43378e+06
epazote_ibc_fast,bench_cycles,163431
epazote_ibc_fast,bench_cycles_per_block,637
epazote_ibc_fast,bench_cycles_per_block_16x16,1120.7
epazote_ibc_fast,bench_cycles_per_block_8x8,145.4
epazote_ibc_fast,bench_duplicates_blocks_16x16,123
epazote_ibc_fast,bench_duplicates_blocks_8x8,117
epazote_ibc_fast,bench_duplicates_blocks_per_second,2.87346e+06
epazote_ibc_fast,bench_duplicates_cycles_per_block,539.6
epazote_ibc_fast,bench_duplicates_cycles_per_block_16x16,973.9
epazote_ibc_fast,bench_duplicates_cycles_per_block_8x8,82.9
epazote_ibc_fast,bench_duplicates_lane_occupancy_pct,84.3
epazote_ibc_fast,bench_duplicates_schedule_cycles_per_block,534.3
epazote_ibc_fast,bench_duplicates_stall_share_pct,0.98
epazote_ibc_fast,bench_lane_occupancy_pct,94.1
epazote_ibc_fast,bench_schedule_cycles_per_block,630
epazote_ibc_fast,bench_stall_cycles,1722
epazote_ibc_fast,bench_stall_share_pct,1.1
epazote_ibc_fast,bench_turnaround_cycles,14
epazote_ibc_fast,cell_area_um2,11700.1
epazote_ibc_fast,core_area_um2,53458.4
epazote_ibc_fast,die_area_um2,55532.3
epazote_ibc_fast,excepted_endpoints,2612
epazote_ibc_fast,exceptions,12
epazote_ibc_fast,hold_slack_ns,0.005109
epazote_ibc_fast,max_delays_ns,10.645
epazote_ibc_fast,period_ns,0.645
epazote_ibc_fast,power_mw,175.904
epazote_ibc_fast,setup_slack_ns,0.004902
epazote_ibc_fast,synth_cells,72525
epazote_ibc_fast,timed_endpoints,48556
epazote_ibc_fast,wire_length_um,739937
epazote_ibc_metal,bench_blocks_16x16,124
epazote_ibc_metal,bench_blocks_8x8,122
epazote_ibc_metal,bench_blocks_per_second,2.43378e+06
epazote_ibc_metal,bench_cycles,163431
epazote_ibc_metal,bench_cycles_per_block,637
epazote_ibc_metal,bench_cycles_per_block_16x16,1120.7
epazote_ibc_metal,bench_cycles_per_block_8x8,145.4
epazote_ibc_metal,bench_duplicates_blocks_16x16,123
epazote_ibc_metal,bench_duplicates_blocks_8x8,117
epazote_ibc_metal,bench_duplicates_blocks_per_second,2.87346e+06
epazote_ibc_metal,bench_duplicates_cycles_per_block,539.6
epazote_ibc_metal,bench_duplicates_cycles_per_block_16x16,973.9
epazote_ibc_metal,bench_duplicates_cycles_per_block_8x8,82.9
epazote_ibc_metal,bench_duplicates_lane_occupancy_pct,84.3
epazote_ibc_metal,bench_duplicates_schedule_cycles_per_block,534.3
epazote_ibc_metal,bench_duplicates_stall_share_pct,0.98
epazote_ibc_metal,bench_keep_duplicates_blocks_16x16,123
epazote_ibc_metal,bench_keep_duplicates_blocks_8x8,117
epazote_ibc_metal,bench_keep_duplicates_blocks_per_second,2.40145e+06
epazote_ibc_metal,bench_keep_duplicates_cycles_per_block,645.6
epazote_ibc_metal,bench_keep_duplicates_cycles_per_block_16x16,1146.2
epazote_ibc_metal,bench_keep_duplicates_cycles_per_block_8x8,119.3
epazote_ibc_metal,bench_keep_duplicates_lane_occupancy_pct,91.5
epazote_ibc_metal,bench_keep_duplicates_quiet_blocks_16x16,123
epazote_ibc_metal,bench_keep_duplicates_quiet_blocks_8x8,117
epazote_ibc_metal,bench_keep_duplicates_quiet_blocks_per_second,2.42789e+06
epazote_ibc_metal,bench_keep_duplicates_quiet_cycles_per_block,638.6
epazote_ibc_metal,bench_keep_duplicates_quiet_cycles_per_block_16x16,1133.7
epazote_ibc_metal,bench_keep_duplicates_quiet_cycles_per_block_8x8,118
epazote_ibc_metal,bench_keep_duplicates_quiet_lane_occupancy_pct,91.5
epazote_ibc_metal,bench_keep_duplicates_quiet_schedule_cycles_per_block,638.6
epazote_ibc_metal,bench_keep_duplicates_quiet_stall_share_pct,0
epazote_ibc_metal,bench_keep_duplicates_schedule_cycles_per_block,638.6
epazote_ibc_metal,bench_keep_duplicates_stall_share_pct,1.09
epazote_ibc_metal,bench_lane_occupancy_pct,94.1
epazote_ibc_metal,bench_schedule_cycles_per_block,630
epazote_ibc_metal,bench_stall_cycles,1722
epazote_ibc_metal,bench_stall_share_pct,1.1
epazote_ibc_metal,bench_turnaround_cycles,14
epazote_ibc_metal,cell_area_um2,11763.1
epazote_ibc_metal,core_area_um2,53458.4
epazote_ibc_metal,die_area_um2,55532.3
epazote_ibc_metal,excepted_endpoints,2642
epazote_ibc_metal,exceptions,12
epazote_ibc_metal,hold_slack_ns,0.004143
epazote_ibc_metal,max_delays_ns,10.645
epazote_ibc_metal,period_ns,0.645
epazote_ibc_metal,power_mw,176.81
epazote_ibc_metal,setup_slack_ns,0.000727
epazote_ibc_metal,synth_cells,72562
epazote_ibc_metal,timed_endpoints,48588
epazote_ibc_metal,wire_length_um,741297
epazote_ibc_power,bench_blocks_16x16,124
epazote_ibc_power,bench_blocks_8x8,122
epazote_ibc_power,bench_blocks_per_second,2.21398e+06
epazote_ibc_power,bench_cycles,163192
epazote_ibc_power,bench_cycles_per_block,637.1
epazote_ibc_power,bench_cycles_per_block_16x16,1121.2
epazote_ibc_power,bench_cycles_per_block_8x8,145
epazote_ibc_power,bench_duplicates_blocks_16x16,123
epazote_ibc_power,bench_duplicates_blocks_8x8,117
epazote_ibc_power,bench_duplicates_blocks_per_second,2.61246e+06
epazote_ibc_power,bench_duplicates_cycles_per_block,539.9
epazote_ibc_power,bench_duplicates_cycles_per_block_16x16,974.6
epazote_ibc_power,bench_duplicates_cycles_per_block_8x8,82.9
epazote_ibc_power,bench_duplicates_lane_occupancy_pct,84.3
epazote_ibc_power,bench_duplicates_schedule_cycles_per_block,534.3
epazote_ibc_power,bench_duplicates_stall_share_pct,1.04
epazote_ibc_power,bench_lane_occupancy_pct,94.1
epazote_ibc_power,bench_schedule_cycles_per_block,630
epazote_ibc_power,bench_stall_cycles,1728
epazote_ibc_power,bench_stall_share_pct,1.1
epazote_ibc_power,bench_turnaround_cycles,14
epazote_ibc_power,cell_area_um2,11515.5
epazote_ibc_power,core_area_um2,53458.4
epazote_ibc_power,die_area_um2,55532.3
epazote_ibc_power,excepted_endpoints,2612
epazote_ibc_power,exceptions,12
epazote_ibc_power,hold_slack_ns,0.007544
epazote_ibc_power,max_delays_ns,10.709
epazote_ibc_power,period_ns,0.709
epazote_ibc_power,power_mw,159.511
epazote_ibc_power,setup_slack_ns,0.005792
epazote_ibc_power,standard_cell_power_mw,58.3556
epazote_ibc_power,synth_cells,71600
epazote_ibc_power,timed_endpoints,48176
epazote_ibc_power,wire_length_um,764583
epazote_ibc_spare,bench_blocks_16x16,124
epazote_ibc_spare,bench_blocks_8x8,122
epazote_ibc_spare,bench_blocks_per_second,2.43378e+06
epazote_ibc_spare,bench_cycles,163431
epazote_ibc_spare,bench_cycles_per_block,637
epazote_ibc_spare,bench_cycles_per_block_16x16,1120.7
epazote_ibc_spare,bench_cycles_per_block_8x8,145.4
epazote_ibc_spare,bench_duplicates_blocks_16x16,123
epazote_ibc_spare,bench_duplicates_blocks_8x8,117
epazote_ibc_spare,bench_duplicates_blocks_per_second,2.87346e+06
epazote_ibc_spare,bench_duplicates_cycles_per_block,539.6
epazote_ibc_spare,bench_duplicates_cycles_per_block_16x16,973.9
epazote_ibc_spare,bench_duplicates_cycles_per_block_8x8,82.9
epazote_ibc_spare,bench_duplicates_lane_occupancy_pct,84.3
epazote_ibc_spare,bench_duplicates_schedule_cycles_per_block,534.3
epazote_ibc_spare,bench_duplicates_stall_share_pct,0.98
epazote_ibc_spare,bench_lane_occupancy_pct,94.1
epazote_ibc_spare,bench_schedule_cycles_per_block,630
epazote_ibc_spare,bench_stall_cycles,1722
epazote_ibc_spare,bench_stall_share_pct,1.1
epazote_ibc_spare,bench_turnaround_cycles,14
epazote_ibc_spare,cell_area_um2,11763.1
epazote_ibc_spare,core_area_um2,53458.4
epazote_ibc_spare,die_area_um2,55532.3
epazote_ibc_spare,excepted_endpoints,2624
epazote_ibc_spare,exceptions,12
epazote_ibc_spare,hold_slack_ns,0.004143
epazote_ibc_spare,max_delays_ns,10.645
epazote_ibc_spare,period_ns,0.645
epazote_ibc_spare,power_mw,176.808
epazote_ibc_spare,setup_slack_ns,0.006138
epazote_ibc_spare,synth_cells,72525
epazote_ibc_spare,timed_endpoints,48568
epazote_ibc_spare,wire_length_um,740168
epazote_ibc_tall,bench_blocks_16x16,124
epazote_ibc_tall,bench_blocks_8x8,122
epazote_ibc_tall,bench_blocks_per_second,2.21398e+06
epazote_ibc_tall,bench_cycles,163192
epazote_ibc_tall,bench_cycles_per_block,637.1
epazote_ibc_tall,bench_cycles_per_block_16x16,1121.2
epazote_ibc_tall,bench_cycles_per_block_8x8,145
epazote_ibc_tall,bench_duplicates_blocks_16x16,123
epazote_ibc_tall,bench_duplicates_blocks_8x8,117
epazote_ibc_tall,bench_duplicates_blocks_per_second,2.61246e+06
epazote_ibc_tall,bench_duplicates_cycles_per_block,539.9
epazote_ibc_tall,bench_duplicates_cycles_per_block_16x16,974.6
epazote_ibc_tall,bench_duplicates_cycles_per_block_8x8,82.9
epazote_ibc_tall,bench_duplicates_lane_occupancy_pct,84.3
epazote_ibc_tall,bench_duplicates_schedule_cycles_per_block,534.3
epazote_ibc_tall,bench_duplicates_stall_share_pct,1.04
epazote_ibc_tall,bench_keep_duplicates_blocks_16x16,123
epazote_ibc_tall,bench_keep_duplicates_blocks_8x8,117
epazote_ibc_tall,bench_keep_duplicates_blocks_per_second,2.18466e+06
epazote_ibc_tall,bench_keep_duplicates_cycles_per_block,645.6
epazote_ibc_tall,bench_keep_duplicates_cycles_per_block_16x16,1145.9
epazote_ibc_tall,bench_keep_duplicates_cycles_per_block_8x8,119.7
epazote_ibc_tall,bench_keep_duplicates_lane_occupancy_pct,91.5
epazote_ibc_tall,bench_keep_duplicates_quiet_blocks_16x16,123
epazote_ibc_tall,bench_keep_duplicates_quiet_blocks_8x8,117
epazote_ibc_tall,bench_keep_duplicates_quiet_blocks_per_second,2.20873e+06
epazote_ibc_tall,bench_keep_duplicates_quiet_cycles_per_block,638.6
epazote_ibc_tall,bench_keep_duplicates_quiet_cycles_per_block_16x16,1133.7
epazote_ibc_tall,bench_keep_duplicates_quiet_cycles_per_block_8x8,118
epazote_ibc_tall,bench_keep_duplicates_quiet_lane_occupancy_pct,91.5
epazote_ibc_tall,bench_keep_duplicates_quiet_schedule_cycles_per_block,638.6
epazote_ibc_tall,bench_keep_duplicates_quiet_stall_share_pct,0
epazote_ibc_tall,bench_keep_duplicates_schedule_cycles_per_block,638.6
epazote_ibc_tall,bench_keep_duplicates_stall_share_pct,1.09
epazote_ibc_tall,bench_lane_occupancy_pct,94.1
epazote_ibc_tall,bench_schedule_cycles_per_block,630
epazote_ibc_tall,bench_stall_cycles,1728
epazote_ibc_tall,bench_stall_share_pct,1.1
epazote_ibc_tall,bench_turnaround_cycles,14
epazote_ibc_tall,cell_area_um2,11535.9
epazote_ibc_tall,core_area_um2,37735.4
epazote_ibc_tall,die_area_um2,55532.3
epazote_ibc_tall,excepted_endpoints,2982
epazote_ibc_tall,exceptions,12
epazote_ibc_tall,hold_slack_ns,0.000915
epazote_ibc_tall,max_delays_ns,10.709
epazote_ibc_tall,period_ns,0.709
epazote_ibc_tall,power_mw,157.723
epazote_ibc_tall,setup_slack_ns,0.006028
epazote_ibc_tall,synth_cells,71234
epazote_ibc_tall,timed_endpoints,49012
epazote_ibc_tall,wire_length_um,831980
