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
fle,hold_slack_ns,0.006954
fle,learn_interval_excess,-10.21
fle,max_delays_ns,0.833
fle,period_ns,0.8333
fle,power_mw,98.6504
fle,setup_slack_ns,0.009694
fle,synth_cells,36012
fle,timed_endpoints,40202
fle,wire_length_um,522549
