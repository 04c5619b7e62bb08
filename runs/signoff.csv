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
