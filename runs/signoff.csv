name,figure,value
dcu_engine,bench_cycles,3166
dcu_engine,bench_decode_width,8
dcu_engine,bench_latency_engine0,19
dcu_engine,bench_latency_engine1,19
dcu_engine,bench_latency_engine2,19
dcu_engine,bench_latency_engine3,19
dcu_engine,bench_lines_per_kcycle,2000
dcu_engine,bench_min_credit_grant,8
dcu_engine,cell_area_um2,4029.43
dcu_engine,core_area_um2,10791.1
dcu_engine,die_area_um2,11389.2
dcu_engine,excepted_endpoints,312
dcu_engine,exceptions,12
dcu_engine,hold_slack_ns,0.011306
dcu_engine,max_delays_ns,10.8888
dcu_engine,period_ns,0.8888
dcu_engine,power_mw,68.9646
dcu_engine,setup_slack_ns,0.036681
dcu_engine,synth_cells,24624
dcu_engine,timed_endpoints,18000
dcu_engine,wire_length_um,196945
dcu_top,bench_cycles,3166
dcu_top,bench_decode_width,8
dcu_top,bench_latency_engine0,19
dcu_top,bench_latency_engine1,19
dcu_top,bench_latency_engine2,19
dcu_top,bench_latency_engine3,19
dcu_top,bench_lines_per_kcycle,2000
dcu_top,bench_min_credit_grant,8
dcu_top,cell_area_um2,6014.5
dcu_top,core_area_um2,58755.8
dcu_top,die_area_um2,59854
dcu_top,excepted_endpoints,320
dcu_top,exceptions,17
dcu_top,hold_slack_ns,0.008068
dcu_top,max_delays_ns,15.8888
dcu_top,period_ns,0.8888
dcu_top,power_mw,328.748
dcu_top,setup_slack_ns,-0.015447
dcu_top,synth_cells,24752
dcu_top,throughput_pct,100
dcu_top,timed_endpoints,45484
dcu_top,wire_length_um,547851
