name,figure,value
havel_trk,bench_cir_latency_cycles,3119
havel_trk,bench_samples_per_cycle,4.0002
havel_trk,bench_update_latency_cycles,38
havel_trk,cell_area_um2,834103
havel_trk,core_area_um2,3.06156e+06
havel_trk,die_area_um2,3.21482e+06
havel_trk,excepted_endpoints,1996
havel_trk,exceptions,15
havel_trk,hold_slack_ns,0.062872
havel_trk,max_delays_ns,48.0128
havel_trk,period_ns,8.0128
havel_trk,power_mw,39.2175
havel_trk,setup_slack_ns,0.113811
havel_trk,synth_cells,40009
havel_trk,timed_endpoints,30984
havel_trk,wire_length_um,3.46137e+06
havel_trk32,bench_cir_latency_cycles,4143
havel_trk32,bench_samples_per_cycle,4.0002
havel_trk32,bench_update_latency_cycles,38
havel_trk32,cell_area_um2,934948
havel_trk32,core_area_um2,3.78037e+06
havel_trk32,die_area_um2,3.95046e+06
havel_trk32,excepted_endpoints,2004
havel_trk32,exceptions,15
havel_trk32,hold_slack_ns,0.100386
havel_trk32,max_delays_ns,48.0128
havel_trk32,period_ns,8.0128
havel_trk32,power_mw,41.7245
havel_trk32,setup_slack_ns,0.238011
havel_trk32,synth_cells,43503
havel_trk32,timed_endpoints,35500
havel_trk32,wire_length_um,4.27498e+06
