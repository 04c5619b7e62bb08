name,figure,value
epazote_ibc,bench_cycles,164193
epazote_ibc,bench_lane_occupancy_pct,94.1
epazote_ibc,bench_stall_cycles,1740
epazote_ibc,bench_turnaround_cycles,14
epazote_ibc,cell_area_um2,11966.1
epazote_ibc,core_area_um2,53458.4
epazote_ibc,die_area_um2,55532.3
epazote_ibc,excepted_endpoints,2612
epazote_ibc,exceptions,12
epazote_ibc,hold_slack_ns,0.009403
epazote_ibc,max_delays_ns,10.709
epazote_ibc,period_ns,0.709
epazote_ibc,power_mw,161.647
epazote_ibc,setup_slack_ns,0.013833
epazote_ibc,synth_cells,71698
epazote_ibc,timed_endpoints,48176
epazote_ibc,wire_length_um,828744
