name,figure,value
srsa,bench_report_latency_cycles,2785
srsa,bench_user_interval_cycles,4812
srsa,cell_area_um2,6075.72
srsa,core_area_um2,31063.1
srsa,die_area_um2,31866
srsa,die_aspect_ratio,1.60284
srsa,excepted_endpoints,168
srsa,exceptions,14
srsa,hold_slack_ns,0.009968
srsa,max_delays_ns,0.941
srsa,period_ns,0.941
srsa,power_mw,57.3618
srsa,setup_slack_ns,0.028353
srsa,synth_cells,37906
srsa,timed_endpoints,29763
srsa,wire_length_um,296433
