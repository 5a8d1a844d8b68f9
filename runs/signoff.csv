name,figure,value
peterhead_dpd,bench_busy_from_ns,3559.2
peterhead_dpd,bench_busy_to_ns,7678.9
peterhead_dpd,bench_cycles,10313
peterhead_dpd,bench_latency_cycles,7
peterhead_dpd,bench_samples_per_cycle,8
peterhead_dpd,cell_area_um2,5549.76
peterhead_dpd,core_area_um2,28096.4
peterhead_dpd,die_area_um2,29655.9
peterhead_dpd,excepted_endpoints,24
peterhead_dpd,exceptions,6
peterhead_dpd,hold_slack_ns,0.00785
peterhead_dpd,max_delays_ns,0.8138
peterhead_dpd,period_ns,0.8138
peterhead_dpd,power_mw,71.2787
peterhead_dpd,setup_slack_ns,0.020611
peterhead_dpd,synth_cells,31007
peterhead_dpd,timed_endpoints,27446
peterhead_dpd,wire_length_um,372042
