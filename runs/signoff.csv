name,figure,value
havel_trk,bench_cir_latency_cycles,3119
havel_trk,bench_samples_per_cycle,4.0002
havel_trk,bench_update_latency_cycles,38
havel_trk,cell_area_um2,835107
havel_trk,core_area_um2,3.06156e+06
havel_trk,die_area_um2,3.21482e+06
havel_trk,excepted_endpoints,1996
havel_trk,exceptions,15
havel_trk,hold_slack_ns,0.107457
havel_trk,max_delays_ns,48.0128
havel_trk,period_ns,8.0128
havel_trk,power_mw,39.1221
havel_trk,setup_slack_ns,0.194595
havel_trk,synth_cells,40049
havel_trk,timed_endpoints,31018
havel_trk,wire_length_um,3.42727e+06
havel_trk32,bench_cir_latency_cycles,4143
havel_trk32,bench_samples_per_cycle,4.0002
havel_trk32,bench_update_latency_cycles,38
havel_trk32,cell_area_um2,935423
havel_trk32,core_area_um2,3.78037e+06
havel_trk32,die_area_um2,3.95046e+06
havel_trk32,excepted_endpoints,2000
havel_trk32,exceptions,15
havel_trk32,hold_slack_ns,0.1015
havel_trk32,max_delays_ns,48.0128
havel_trk32,period_ns,8.0128
havel_trk32,power_mw,41.3744
havel_trk32,setup_slack_ns,0.138419
havel_trk32,synth_cells,43260
havel_trk32,timed_endpoints,35432
havel_trk32,wire_length_um,4.21419e+06
