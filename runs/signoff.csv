name,figure,value
smj_engine,bench_engine_tuples_per_kcycle,2000
smj_engine,bench_lane_latency_cycles,10
smj_engine,bench_lane_records_per_kcycle,1352
smj_engine,bench_lane_tuples_per_kcycle,996
smj_engine,bench_workload_begin_ns,627
smj_engine,bench_workload_end_ns,2849
smj_engine,cell_area_um2,7815.54
smj_engine,core_area_um2,118057
smj_engine,die_area_um2,119815
smj_engine,excepted_endpoints,10
smj_engine,exceptions,9
smj_engine,hold_slack_ns,0.014409
smj_engine,max_delays_ns,3.333
smj_engine,period_ns,1.111
smj_engine,power_mw,201.051
smj_engine,setup_slack_ns,0.061587
smj_engine,synth_cells,22190
smj_engine,timed_endpoints,41449
smj_engine,wire_length_um,1.20973e+06
smj_engine_1ghz,bench_engine_tuples_per_kcycle,2000
smj_engine_1ghz,bench_lane_latency_cycles,10
smj_engine_1ghz,bench_lane_records_per_kcycle,1352
smj_engine_1ghz,bench_lane_tuples_per_kcycle,996
smj_engine_1ghz,bench_workload_begin_ns,565
smj_engine_1ghz,bench_workload_end_ns,2565
smj_engine_1ghz,cell_area_um2,7364.77
smj_engine_1ghz,core_area_um2,118057
smj_engine_1ghz,die_area_um2,119815
smj_engine_1ghz,excepted_endpoints,8
smj_engine_1ghz,exceptions,9
smj_engine_1ghz,hold_slack_ns,0.004702
smj_engine_1ghz,max_delays_ns,3
smj_engine_1ghz,period_ns,1
smj_engine_1ghz,power_mw,224.354
smj_engine_1ghz,setup_slack_ns,0.071151
smj_engine_1ghz,synth_cells,22238
smj_engine_1ghz,timed_endpoints,41448
smj_engine_1ghz,wire_length_um,993726
smj_engine_b0,bench_engine_tuples_per_kcycle,2000
smj_engine_b0,bench_lane_latency_cycles,10
smj_engine_b0,bench_lane_records_per_kcycle,1352
smj_engine_b0,bench_lane_tuples_per_kcycle,996
smj_engine_b0,bench_workload_begin_ns,627
smj_engine_b0,bench_workload_end_ns,2849
smj_engine_b0,cell_area_um2,7815.7
smj_engine_b0,changed_cells_pct,0.0296361
smj_engine_b0,core_area_um2,118057
smj_engine_b0,die_area_um2,119815
smj_engine_b0,excepted_endpoints,10
smj_engine_b0,exceptions,9
smj_engine_b0,hold_slack_ns,0.00936
smj_engine_b0,max_delays_ns,3.333
smj_engine_b0,period_ns,1.111
smj_engine_b0,power_mw,201.05
smj_engine_b0,setup_slack_ns,0.061587
smj_engine_b0,synth_cells,22190
smj_engine_b0,timed_endpoints,41449
smj_engine_b0,wire_length_um,1.20955e+06
smj_lane,bench_engine_tuples_per_kcycle,2000
smj_lane,bench_lane_latency_cycles,10
smj_lane,bench_lane_records_per_kcycle,1352
smj_lane,bench_lane_tuples_per_kcycle,996
smj_lane,bench_workload_begin_ns,627
smj_lane,bench_workload_end_ns,2849
smj_lane,cell_area_um2,2048.11
smj_lane,core_area_um2,8820.9
smj_lane,die_area_um2,9705.03
smj_lane,excepted_endpoints,0
smj_lane,exceptions,4
smj_lane,hold_slack_ns,0.009037
smj_lane,period_ns,1.111
smj_lane,power_mw,24.0835
smj_lane,setup_slack_ns,0.070351
smj_lane,synth_cells,8763
smj_lane,timed_endpoints,14584
smj_lane,wire_length_um,119798
smj_lane_1ghz,bench_engine_tuples_per_kcycle,2000
smj_lane_1ghz,bench_lane_latency_cycles,10
smj_lane_1ghz,bench_lane_records_per_kcycle,1352
smj_lane_1ghz,bench_lane_tuples_per_kcycle,996
smj_lane_1ghz,bench_workload_begin_ns,565
smj_lane_1ghz,bench_workload_end_ns,2565
smj_lane_1ghz,cell_area_um2,2150.1
smj_lane_1ghz,core_area_um2,8820.9
smj_lane_1ghz,die_area_um2,9705.03
smj_lane_1ghz,excepted_endpoints,0
smj_lane_1ghz,exceptions,4
smj_lane_1ghz,hold_slack_ns,0.004943
smj_lane_1ghz,period_ns,1
smj_lane_1ghz,power_mw,26.9754
smj_lane_1ghz,setup_slack_ns,0.03198
smj_lane_1ghz,synth_cells,8965
smj_lane_1ghz,timed_endpoints,14584
smj_lane_1ghz,wire_length_um,117422
smj_lane_b0,bench_engine_tuples_per_kcycle,2000
smj_lane_b0,bench_lane_latency_cycles,10
smj_lane_b0,bench_lane_records_per_kcycle,1352
smj_lane_b0,bench_lane_tuples_per_kcycle,996
smj_lane_b0,bench_workload_begin_ns,627
smj_lane_b0,bench_workload_end_ns,2849
smj_lane_b0,cell_area_um2,2048.11
smj_lane_b0,core_area_um2,8820.9
smj_lane_b0,die_area_um2,9705.03
smj_lane_b0,excepted_endpoints,0
smj_lane_b0,exceptions,4
smj_lane_b0,hold_slack_ns,0.004037
smj_lane_b0,period_ns,1.111
smj_lane_b0,power_mw,24.0835
smj_lane_b0,setup_slack_ns,0.070351
smj_lane_b0,synth_cells,8763
smj_lane_b0,timed_endpoints,14584
smj_lane_b0,wire_length_um,119798
