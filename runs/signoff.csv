name,figure,value
havel_trk,bench_cir_latency_cycles,3119
havel_trk,bench_samples_per_cycle,4.0002
havel_trk,bench_update_latency_cycles,38
havel_trk,cell_area_um2,828324
havel_trk,core_area_um2,3.06156e+06
havel_trk,die_area_um2,3.21482e+06
havel_trk,excepted_endpoints,1996
havel_trk,exceptions,15
havel_trk,hold_slack_ns,0.10287
havel_trk,max_delays_ns,48.0128
havel_trk,period_ns,8.0128
havel_trk,power_mw,39.0473
havel_trk,setup_slack_ns,0.225089
havel_trk,synth_cells,39792
havel_trk,timed_endpoints,30872
havel_trk,wire_length_um,3.37545e+06
havel_trk_eco2,bench_cir_latency_cycles,3119
havel_trk_eco2,bench_samples_per_cycle,4.0002
havel_trk_eco2,bench_update_latency_cycles,38
havel_trk_eco2,cell_area_um2,828324
havel_trk_eco2,core_area_um2,3.06156e+06
havel_trk_eco2,die_area_um2,3.21482e+06
havel_trk_eco2,excepted_endpoints,2000
havel_trk_eco2,exceptions,15
havel_trk_eco2,hold_slack_ns,0.102905
havel_trk_eco2,max_delays_ns,48.0128
havel_trk_eco2,period_ns,8.0128
havel_trk_eco2,power_mw,39.0509
havel_trk_eco2,setup_slack_ns,0.225088
havel_trk_eco2,synth_cells,39784
havel_trk_eco2,timed_endpoints,30876
havel_trk_eco2,wire_length_um,3.37706e+06
