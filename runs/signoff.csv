name,figure,value
smj_engine,bench_engine_tuples_per_kcycle,2000
smj_engine,bench_lane_latency_cycles,10
smj_engine,bench_lane_records_per_kcycle,1000
smj_engine,bench_lane_tuples_per_kcycle,996
smj_engine,bench_workload_begin_ns,627
smj_engine,bench_workload_end_ns,2849
smj_engine,cell_area_um2,7892.27
smj_engine,core_area_um2,118057
smj_engine,die_area_um2,119815
smj_engine,excepted_endpoints,12
smj_engine,exceptions,9
smj_engine,hold_slack_ns,0.014253
smj_engine,max_delays_ns,3.333
smj_engine,period_ns,1.111
smj_engine,power_mw,200.991
smj_engine,setup_slack_ns,0.029923
smj_engine,synth_cells,22008
smj_engine,timed_endpoints,41378
smj_engine,wire_length_um,1.20675e+06
smj_engine_1ghz,bench_engine_tuples_per_kcycle,2000
smj_engine_1ghz,bench_lane_latency_cycles,10
smj_engine_1ghz,bench_lane_records_per_kcycle,1000
smj_engine_1ghz,bench_lane_tuples_per_kcycle,996
smj_engine_1ghz,bench_workload_begin_ns,565
smj_engine_1ghz,bench_workload_end_ns,2565
smj_engine_1ghz,cell_area_um2,7466.72
smj_engine_1ghz,core_area_um2,118057
smj_engine_1ghz,die_area_um2,119815
smj_engine_1ghz,excepted_endpoints,10
smj_engine_1ghz,exceptions,9
smj_engine_1ghz,hold_slack_ns,0.003881
smj_engine_1ghz,max_delays_ns,3
smj_engine_1ghz,period_ns,1
smj_engine_1ghz,power_mw,225.166
smj_engine_1ghz,setup_slack_ns,0.055187
smj_engine_1ghz,synth_cells,22046
smj_engine_1ghz,timed_endpoints,41377
smj_engine_1ghz,wire_length_um,1.01499e+06
smj_engine_b0,bench_engine_tuples_per_kcycle,2000
smj_engine_b0,bench_lane_latency_cycles,10
smj_engine_b0,bench_lane_records_per_kcycle,1000
smj_engine_b0,bench_lane_tuples_per_kcycle,996
smj_engine_b0,bench_workload_begin_ns,627
smj_engine_b0,bench_workload_end_ns,2849
smj_engine_b0,cell_area_um2,7892.31
smj_engine_b0,changed_cells_pct,0.00574031
smj_engine_b0,core_area_um2,118057
smj_engine_b0,die_area_um2,119815
smj_engine_b0,excepted_endpoints,12
smj_engine_b0,exceptions,9
smj_engine_b0,hold_slack_ns,0.009285
smj_engine_b0,max_delays_ns,3.333
smj_engine_b0,period_ns,1.111
smj_engine_b0,power_mw,200.991
smj_engine_b0,setup_slack_ns,0.030147
smj_engine_b0,synth_cells,22008
smj_engine_b0,timed_endpoints,41378
smj_engine_b0,wire_length_um,1.20666e+06
smj_lane,bench_engine_tuples_per_kcycle,2000
smj_lane,bench_lane_latency_cycles,10
smj_lane,bench_lane_records_per_kcycle,1000
smj_lane,bench_lane_tuples_per_kcycle,996
smj_lane,bench_workload_begin_ns,627
smj_lane,bench_workload_end_ns,2849
smj_lane,cell_area_um2,2123.58
smj_lane,core_area_um2,8820.9
smj_lane,die_area_um2,9705.03
smj_lane,excepted_endpoints,0
smj_lane,exceptions,4
smj_lane,hold_slack_ns,0.00886
smj_lane,period_ns,1.111
smj_lane,power_mw,24.075
smj_lane,setup_slack_ns,0.097909
smj_lane,synth_cells,8527
smj_lane,timed_endpoints,14584
smj_lane,wire_length_um,122170
smj_lane_1ghz,bench_engine_tuples_per_kcycle,2000
smj_lane_1ghz,bench_lane_latency_cycles,10
smj_lane_1ghz,bench_lane_records_per_kcycle,1000
smj_lane_1ghz,bench_lane_tuples_per_kcycle,996
smj_lane_1ghz,bench_workload_begin_ns,565
smj_lane_1ghz,bench_workload_end_ns,2565
smj_lane_1ghz,cell_area_um2,2245.73
smj_lane_1ghz,core_area_um2,8820.9
smj_lane_1ghz,die_area_um2,9705.03
smj_lane_1ghz,excepted_endpoints,0
smj_lane_1ghz,exceptions,4
smj_lane_1ghz,hold_slack_ns,0.004482
smj_lane_1ghz,period_ns,1
smj_lane_1ghz,power_mw,27.0112
smj_lane_1ghz,setup_slack_ns,0.040254
smj_lane_1ghz,synth_cells,8755
smj_lane_1ghz,timed_endpoints,14584
smj_lane_1ghz,wire_length_um,123678
smj_lane_b0,bench_engine_tuples_per_kcycle,2000
smj_lane_b0,bench_lane_latency_cycles,10
smj_lane_b0,bench_lane_records_per_kcycle,1000
smj_lane_b0,bench_lane_tuples_per_kcycle,996
smj_lane_b0,bench_workload_begin_ns,627
smj_lane_b0,bench_workload_end_ns,2849
smj_lane_b0,cell_area_um2,2123.58
smj_lane_b0,core_area_um2,8820.9
smj_lane_b0,die_area_um2,9705.03
smj_lane_b0,excepted_endpoints,0
smj_lane_b0,exceptions,4
smj_lane_b0,hold_slack_ns,0.00386
smj_lane_b0,period_ns,1.111
smj_lane_b0,power_mw,24.075
smj_lane_b0,setup_slack_ns,0.097909
smj_lane_b0,synth_cells,8527
smj_lane_b0,timed_endpoints,14584
smj_lane_b0,wire_length_um,122170
