name,figure,value
wred_partition,bench_config_response_cycles,15
wred_partition,bench_cycles,4134
wred_partition,bench_events_per_kcycle,1000
wred_partition,bench_max_latency_cycles,13
wred_partition,bench_window_end_ns,3358
wred_partition,bench_window_start_ns,1358
wred_partition,cell_area_um2,3720.38
wred_partition,core_area_um2,15447.8
wred_partition,die_area_um2,16012.3
wred_partition,excepted_endpoints,0
wred_partition,exceptions,1
wred_partition,hold_slack_ns,0.001762
wred_partition,period_ns,1
wred_partition,power_mw,110.99
wred_partition,setup_slack_ns,0.023326
wred_partition,synth_cells,22020
wred_partition,timed_endpoints,26995
wred_partition,wire_length_um,172334
wred_partition_final,bench_config_response_cycles,15
wred_partition_final,bench_cycles,5426
wred_partition_final,bench_events_per_kcycle,1000
wred_partition_final,bench_max_latency_cycles,13
wred_partition_final,bench_window_end_ns,4650
wred_partition_final,bench_window_start_ns,2650
wred_partition_final,cell_area_um2,4168.87
wred_partition_final,core_area_um2,15447.8
wred_partition_final,die_area_um2,16012.3
wred_partition_final,excepted_endpoints,0
wred_partition_final,exceptions,1
wred_partition_final,hold_slack_ns,0.004014
wred_partition_final,period_ns,1
wred_partition_final,power_mw,110.288
wred_partition_final,setup_slack_ns,0.016054
wred_partition_final,synth_cells,25526
wred_partition_final,timed_endpoints,29508
wred_partition_final,wire_length_um,210101
wred_top,bench_config_response_cycles,15
wred_top,bench_cycles,4134
wred_top,bench_events_per_kcycle,1000
wred_top,bench_max_latency_cycles,13
wred_top,bench_window_end_ns,3358
wred_top,bench_window_start_ns,1358
wred_top,cell_area_um2,3177.13
wred_top,core_area_um2,157773
wred_top,die_area_um2,158636
wred_top,excepted_endpoints,0
wred_top,exceptions,4
wred_top,hold_slack_ns,0.001271
wred_top,period_ns,1
wred_top,power_mw,896.924
wred_top,setup_slack_ns,0.00446
wred_top,synth_cells,10724
wred_top,timed_endpoints,26581
wred_top,wire_length_um,279425
wred_top_final,bench_config_response_cycles,15
wred_top_final,bench_cycles,5426
wred_top_final,bench_events_per_kcycle,1000
wred_top_final,bench_max_latency_cycles,13
wred_top_final,bench_window_end_ns,4650
wred_top_final,bench_window_start_ns,2650
wred_top_final,cell_area_um2,3185.07
wred_top_final,core_area_um2,157773
wred_top_final,die_area_um2,158636
wred_top_final,excepted_endpoints,0
wred_top_final,exceptions,4
wred_top_final,hold_slack_ns,0.002407
wred_top_final,period_ns,1
wred_top_final,power_mw,891.323
wred_top_final,setup_slack_ns,0.004306
wred_top_final,synth_cells,10724
wred_top_final,timed_endpoints,26581
wred_top_final,wire_length_um,279508
