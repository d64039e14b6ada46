name,figure,value
srsa,bench_report_latency_cycles,2785
srsa,bench_user_interval_cycles,4812
srsa,cell_area_um2,6105.33
srsa,core_area_um2,31063.1
srsa,die_area_um2,31866
srsa,excepted_endpoints,168
srsa,exceptions,13
srsa,hold_slack_ns,-0.005961
srsa,max_delays_ns,0.941
srsa,period_ns,0.941
srsa,power_mw,56.7167
srsa,setup_slack_ns,0.031101
srsa,synth_cells,37884
srsa,timed_endpoints,29585
srsa,wire_length_um,295878
