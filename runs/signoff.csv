name,figure,value
peterhead_dpd,bench_busy_from_ns,3559.2
peterhead_dpd,bench_busy_to_ns,7678.9
peterhead_dpd,bench_cycles,10313
peterhead_dpd,bench_latency_cycles,7
peterhead_dpd,bench_samples_per_cycle,8
peterhead_dpd,cell_area_um2,5717.42
peterhead_dpd,core_area_um2,28096.4
peterhead_dpd,die_area_um2,29655.9
peterhead_dpd,excepted_endpoints,24
peterhead_dpd,exceptions,6
peterhead_dpd,hold_slack_ns,0.007519
peterhead_dpd,max_delays_ns,0.8138
peterhead_dpd,period_ns,0.8138
peterhead_dpd,power_mw,71.5911
peterhead_dpd,setup_slack_ns,0.027681
peterhead_dpd,synth_cells,31087
peterhead_dpd,timed_endpoints,27794
peterhead_dpd,wire_length_um,363033
peterhead_dpd-eco1,bench_busy_from_ns,3559.2
peterhead_dpd-eco1,bench_busy_to_ns,7678.9
peterhead_dpd-eco1,bench_cycles,10313
peterhead_dpd-eco1,bench_latency_cycles,7
peterhead_dpd-eco1,bench_samples_per_cycle,8
peterhead_dpd-eco1,cell_area_um2,5559.88
peterhead_dpd-eco1,core_area_um2,28096.4
peterhead_dpd-eco1,die_area_um2,29655.9
peterhead_dpd-eco1,excepted_endpoints,24
peterhead_dpd-eco1,exceptions,6
peterhead_dpd-eco1,hold_slack_ns,0.00784
peterhead_dpd-eco1,max_delays_ns,0.8138
peterhead_dpd-eco1,period_ns,0.8138
peterhead_dpd-eco1,power_mw,71.3018
peterhead_dpd-eco1,setup_slack_ns,0.02072
peterhead_dpd-eco1,synth_cells,30969
peterhead_dpd-eco1,timed_endpoints,27482
peterhead_dpd-eco1,wire_length_um,375715
peterhead_dpd-eco2,bench_busy_from_ns,3559.2
peterhead_dpd-eco2,bench_busy_to_ns,7678.9
peterhead_dpd-eco2,bench_cycles,10313
peterhead_dpd-eco2,bench_latency_cycles,7
peterhead_dpd-eco2,bench_samples_per_cycle,8
peterhead_dpd-eco2,cell_area_um2,5717.42
peterhead_dpd-eco2,core_area_um2,28096.4
peterhead_dpd-eco2,die_area_um2,29655.9
peterhead_dpd-eco2,excepted_endpoints,24
peterhead_dpd-eco2,exceptions,6
peterhead_dpd-eco2,hold_slack_ns,0.007527
peterhead_dpd-eco2,max_delays_ns,0.8138
peterhead_dpd-eco2,period_ns,0.8138
peterhead_dpd-eco2,power_mw,71.5982
peterhead_dpd-eco2,setup_slack_ns,0.027681
peterhead_dpd-eco2,synth_cells,31051
peterhead_dpd-eco2,timed_endpoints,27808
peterhead_dpd-eco2,wire_length_um,363593
