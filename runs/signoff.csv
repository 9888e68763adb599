name,figure,value
dirc_pid,bench_dropped_increments,0
dirc_pid,bench_hits_per_cycle,1
dirc_pid,bench_increments_per_hypothesis,1
dirc_pid,bench_pid_latency_cycles,44
dirc_pid,bench_traffic_end_ns,68855.5
dirc_pid,bench_traffic_start_ns,28852.3
dirc_pid,cell_area_um2,1.54968e+06
dirc_pid,core_area_um2,4.31207e+06
dirc_pid,die_area_um2,4.40856e+06
dirc_pid,excepted_endpoints,425
dirc_pid,exceptions,10
dirc_pid,hold_slack_ns,0.025422
dirc_pid,max_delays_ns,48.333
dirc_pid,period_ns,8.333
dirc_pid,pid_latency_spread_cycles,0
dirc_pid,power_mw,126.623
dirc_pid,setup_slack_ns,0.175572
dirc_pid,synth_cells,166105
dirc_pid,timed_endpoints,52742
dirc_pid,wire_length_um,6.28052e+06
dirc_pid_eco,bench_dropped_increments,0
dirc_pid_eco,bench_hits_per_cycle,1
dirc_pid_eco,bench_increments_per_hypothesis,1
dirc_pid_eco,bench_pid_latency_cycles,44
dirc_pid_eco,bench_traffic_end_ns,68855.5
dirc_pid_eco,bench_traffic_start_ns,28852.3
dirc_pid_eco,cell_area_um2,1.59413e+06
dirc_pid_eco,core_area_um2,4.31207e+06
dirc_pid_eco,die_area_um2,4.40856e+06
dirc_pid_eco,excepted_endpoints,425
dirc_pid_eco,exceptions,10
dirc_pid_eco,hold_slack_ns,0.027875
dirc_pid_eco,max_delays_ns,48.333
dirc_pid_eco,period_ns,8.333
dirc_pid_eco,pid_latency_spread_cycles,0
dirc_pid_eco,power_mw,127.957
dirc_pid_eco,setup_slack_ns,0.166501
dirc_pid_eco,synth_cells,170908
dirc_pid_eco,timed_endpoints,52786
dirc_pid_eco,wire_length_um,6.92824e+06
