name,figure,value
peterhead_dpd,bench_busy_from_ns,3559.2
peterhead_dpd,bench_busy_to_ns,7678.9
peterhead_dpd,bench_cycles,10313
peterhead_dpd,bench_latency_cycles,7
peterhead_dpd,bench_samples_per_cycle,8
peterhead_dpd,cell_area_um2,6004.18
peterhead_dpd,core_area_um2,28096.4
peterhead_dpd,die_area_um2,29655.9
peterhead_dpd,excepted_endpoints,24
peterhead_dpd,exceptions,6
peterhead_dpd,hold_slack_ns,0.006212
peterhead_dpd,max_delays_ns,0.8138
peterhead_dpd,period_ns,0.8138
peterhead_dpd,power_mw,71.822
peterhead_dpd,setup_slack_ns,0.153133
peterhead_dpd,synth_cells,33391
peterhead_dpd,timed_endpoints,29610
peterhead_dpd,wire_length_um,367970
peterhead_dpd_1474,bench_busy_from_ns,2964.6
peterhead_dpd_1474,bench_busy_to_ns,6395.9
peterhead_dpd_1474,bench_cycles,10313
peterhead_dpd_1474,bench_latency_cycles,7
peterhead_dpd_1474,bench_samples_per_cycle,8
peterhead_dpd_1474,cell_area_um2,6004.18
peterhead_dpd_1474,core_area_um2,28096.4
peterhead_dpd_1474,die_area_um2,29655.9
peterhead_dpd_1474,excepted_endpoints,24
peterhead_dpd_1474,exceptions,6
peterhead_dpd_1474,hold_slack_ns,0.006212
peterhead_dpd_1474,max_delays_ns,0.6781
peterhead_dpd_1474,period_ns,0.6781
peterhead_dpd_1474,power_mw,85.9373
peterhead_dpd_1474,setup_slack_ns,0.017433
peterhead_dpd_1474,synth_cells,33391
peterhead_dpd_1474,timed_endpoints,29610
peterhead_dpd_1474,wire_length_um,367970
