name,figure,value
fle,bench_cycles,21308
fle,bench_learn_interval,5.79
fle,bench_lookup_interval,2
fle,bench_lookup_latency,8
fle,bench_recirc_depth,14
fle,cell_area_um2,7069.33
fle,core_area_um2,51347.8
fle,die_area_um2,51876
fle,excepted_endpoints,8
fle,exceptions,8
fle,hold_slack_ns,0.006837
fle,learn_interval_excess,-10.21
fle,max_delays_ns,0.833
fle,period_ns,0.8333
fle,power_mw,98.6348
fle,setup_slack_ns,-0.011142
fle,synth_cells,36072
fle,timed_endpoints,40162
fle,wire_length_um,521641
