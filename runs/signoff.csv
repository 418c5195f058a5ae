name,figure,value
fle,bench_cycles,21308
fle,bench_learn_interval,5.79
fle,bench_lookup_interval,2
fle,bench_lookup_latency,8
fle,bench_recirc_depth,14
fle,cell_area_um2,7219.33
fle,core_area_um2,49609.9
fle,die_area_um2,50115
fle,excepted_endpoints,8
fle,exceptions,8
fle,hold_slack_ns,0.003454
fle,learn_interval_excess,-10.21
fle,max_delays_ns,0.833
fle,period_ns,0.8333
fle,power_mw,98.6503
fle,setup_slack_ns,0.009694
fle,synth_cells,36012
fle,timed_endpoints,40202
fle,wire_length_um,522549
fle_trim,bench_cycles,21308
fle_trim,bench_learn_interval,5.79
fle_trim,bench_lookup_interval,2
fle_trim,bench_lookup_latency,8
fle_trim,bench_recirc_depth,14
fle_trim,cell_area_um2,7219.33
fle_trim,core_area_um2,46616
fle_trim,die_area_um2,47108.1
fle_trim,excepted_endpoints,8
fle_trim,exceptions,8
fle_trim,hold_slack_ns,0.00343
fle_trim,learn_interval_excess,-10.21
fle_trim,max_delays_ns,0.833
fle_trim,period_ns,0.8333
fle_trim,power_mw,98.6508
fle_trim,setup_slack_ns,0.009503
fle_trim,synth_cells,36012
fle_trim,timed_endpoints,40202
fle_trim,wire_length_um,521693
