name,figure,value
dirc_pid,bench_dropped_increments,0
dirc_pid,bench_hits_per_cycle,1
dirc_pid,bench_increments_per_hypothesis,1
dirc_pid,bench_pid_latency_cycles,44
dirc_pid,bench_traffic_end_ns,68855.5
dirc_pid,bench_traffic_start_ns,28852.3
dirc_pid,cell_area_um2,1.5652e+06
dirc_pid,core_area_um2,4.31207e+06
dirc_pid,die_area_um2,4.40856e+06
dirc_pid,excepted_endpoints,425
dirc_pid,exceptions,10
dirc_pid,hold_slack_ns,0.024291
dirc_pid,max_delays_ns,48.333
dirc_pid,period_ns,8.333
dirc_pid,pid_latency_spread_cycles,0
dirc_pid,power_mw,127.858
dirc_pid,setup_slack_ns,0.069819
dirc_pid,synth_cells,162593
dirc_pid,timed_endpoints,52786
dirc_pid,wire_length_um,6.74556e+06
