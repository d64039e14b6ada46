name,figure,value
srsa,bench_report_latency_cycles,2785
srsa,bench_user_interval_cycles,4812
srsa,cell_area_um2,6001.99
srsa,core_area_um2,31063.1
srsa,die_area_um2,31866
srsa,die_aspect_ratio,1.60284
srsa,excepted_endpoints,168
srsa,exceptions,14
srsa,hold_slack_ns,0.008913
srsa,max_delays_ns,0.941
srsa,period_ns,0.941
srsa,power_mw,57.0142
srsa,setup_slack_ns,0.015668
srsa,synth_cells,37884
srsa,timed_endpoints,29587
srsa,wire_length_um,293895
srsa_eco1,bench_report_latency_cycles,2785
srsa_eco1,bench_user_interval_cycles,4812
srsa_eco1,cell_area_um2,6003.4
srsa_eco1,core_area_um2,31063.1
srsa_eco1,die_area_um2,31866
srsa_eco1,die_aspect_ratio,1.60284
srsa_eco1,excepted_endpoints,168
srsa_eco1,exceptions,14
srsa_eco1,hold_slack_ns,0.00854
srsa_eco1,max_delays_ns,0.941
srsa_eco1,period_ns,0.941
srsa_eco1,power_mw,57.0157
srsa_eco1,setup_slack_ns,0.015055
srsa_eco1,synth_cells,37803
srsa_eco1,timed_endpoints,29604
srsa_eco1,wire_length_um,293971
