name,figure,value
bgcal,bench_cycles,46090
bgcal,bench_latency_cycles,16
bgcal,bench_throughput_gsps,8
bgcal,bench_update_latency_cycles,8
bgcal,bench_workload_end_ns,45807
bgcal,bench_workload_start_ns,25807
bgcal,cell_area_um2,4566.37
bgcal,core_area_um2,90894.3
bgcal,die_area_um2,91575.1
bgcal,excepted_endpoints,452
bgcal,exceptions,16
bgcal,hold_slack_ns,0.013741
bgcal,latency_spread_cycles,0
bgcal,max_delays_ns,1
bgcal,multicycles,7
bgcal,period_ns,1
bgcal,power_mw,239.058
bgcal,setup_slack_ns,0.063717
bgcal,synth_cells,19955
bgcal,timed_endpoints,17086
bgcal,wire_length_um,365551
bgcal_1_1,bench_cycles,46090
bgcal_1_1,bench_latency_cycles,16
bgcal_1_1,bench_throughput_gsps,8
bgcal_1_1,bench_update_latency_cycles,8
bgcal_1_1,bench_workload_end_ns,45807
bgcal_1_1,bench_workload_start_ns,25807
bgcal_1_1,cell_area_um2,4568.31
bgcal_1_1,core_area_um2,90894.3
bgcal_1_1,die_area_um2,91575.1
bgcal_1_1,excepted_endpoints,452
bgcal_1_1,exceptions,16
bgcal_1_1,hold_slack_ns,0.015449
bgcal_1_1,latency_spread_cycles,0
bgcal_1_1,max_delays_ns,1
bgcal_1_1,multicycles,7
bgcal_1_1,period_ns,1
bgcal_1_1,power_mw,239.647
bgcal_1_1,setup_slack_ns,0.060028
bgcal_1_1,synth_cells,19901
bgcal_1_1,timed_endpoints,17086
bgcal_1_1,wire_length_um,365698
bgcal_1_2,bench_cycles,46090
bgcal_1_2,bench_latency_cycles,16
bgcal_1_2,bench_throughput_gsps,8
bgcal_1_2,bench_update_latency_cycles,8
bgcal_1_2,bench_workload_end_ns,45807
bgcal_1_2,bench_workload_start_ns,25807
bgcal_1_2,cell_area_um2,4568.72
bgcal_1_2,core_area_um2,90894.3
bgcal_1_2,die_area_um2,91575.1
bgcal_1_2,excepted_endpoints,454
bgcal_1_2,exceptions,16
bgcal_1_2,hold_slack_ns,0.015449
bgcal_1_2,latency_spread_cycles,0
bgcal_1_2,max_delays_ns,1
bgcal_1_2,multicycles,7
bgcal_1_2,period_ns,1
bgcal_1_2,power_mw,239.647
bgcal_1_2,setup_slack_ns,0.060029
bgcal_1_2,synth_cells,20356
bgcal_1_2,timed_endpoints,17087
bgcal_1_2,wire_length_um,365787
bgcal_2_1,bench_cycles,47712
bgcal_2_1,bench_latency_cycles,16
bgcal_2_1,bench_throughput_gsps,9.604
bgcal_2_1,bench_update_latency_cycles,8
bgcal_2_1,bench_workload_end_ns,39483
bgcal_2_1,bench_workload_start_ns,22823
bgcal_2_1,cell_area_um2,4588.82
bgcal_2_1,core_area_um2,90894.3
bgcal_2_1,die_area_um2,91575.1
bgcal_2_1,excepted_endpoints,458
bgcal_2_1,exceptions,16
bgcal_2_1,hold_slack_ns,0.014791
bgcal_2_1,latency_spread_cycles,0
bgcal_2_1,max_delays_ns,0.833
bgcal_2_1,multicycles,7
bgcal_2_1,period_ns,0.833
bgcal_2_1,power_mw,288.289
bgcal_2_1,setup_slack_ns,0.027042
bgcal_2_1,synth_cells,20175
bgcal_2_1,timed_endpoints,17087
bgcal_2_1,wire_length_um,358080
bgcal_eco,bench_cycles,46090
bgcal_eco,bench_latency_cycles,16
bgcal_eco,bench_throughput_gsps,8
bgcal_eco,bench_update_latency_cycles,8
bgcal_eco,bench_workload_end_ns,45807
bgcal_eco,bench_workload_start_ns,25807
bgcal_eco,cell_area_um2,4568.16
bgcal_eco,core_area_um2,90894.3
bgcal_eco,die_area_um2,91575.1
bgcal_eco,excepted_endpoints,452
bgcal_eco,exceptions,16
bgcal_eco,hold_slack_ns,0.014513
bgcal_eco,latency_spread_cycles,0
bgcal_eco,max_delays_ns,1
bgcal_eco,multicycles,7
bgcal_eco,period_ns,1
bgcal_eco,power_mw,239.613
bgcal_eco,setup_slack_ns,0.060025
bgcal_eco,synth_cells,19955
bgcal_eco,timed_endpoints,17086
bgcal_eco,wire_length_um,365551
bgcal_g12,bench_cycles,47712
bgcal_g12,bench_latency_cycles,16
bgcal_g12,bench_throughput_gsps,9.604
bgcal_g12,bench_update_latency_cycles,8
bgcal_g12,bench_workload_end_ns,39483
bgcal_g12,bench_workload_start_ns,22823
bgcal_g12,cell_area_um2,4588.46
bgcal_g12,core_area_um2,90894.3
bgcal_g12,die_area_um2,91575.1
bgcal_g12,excepted_endpoints,456
bgcal_g12,exceptions,16
bgcal_g12,hold_slack_ns,0.013927
bgcal_g12,latency_spread_cycles,0
bgcal_g12,max_delays_ns,0.833
bgcal_g12,multicycles,7
bgcal_g12,period_ns,0.833
bgcal_g12,power_mw,288.288
bgcal_g12,setup_slack_ns,0.027042
bgcal_g12,synth_cells,20164
bgcal_g12,timed_endpoints,17086
bgcal_g12,wire_length_um,358009
bgcal_lane,bench_cycles,46090
bgcal_lane,bench_latency_cycles,16
bgcal_lane,bench_throughput_gsps,8
bgcal_lane,bench_update_latency_cycles,8
bgcal_lane,bench_workload_end_ns,45807
bgcal_lane,bench_workload_start_ns,25807
bgcal_lane,cell_area_um2,2222.23
bgcal_lane,core_area_um2,7932.25
bgcal_lane,die_area_um2,8128.5
bgcal_lane,excepted_endpoints,0
bgcal_lane,exceptions,4
bgcal_lane,hold_slack_ns,0.013075
bgcal_lane,period_ns,1
bgcal_lane,power_mw,28.7472
bgcal_lane,setup_slack_ns,0.049208
bgcal_lane,synth_cells,13284
bgcal_lane,timed_endpoints,10066
bgcal_lane,wire_length_um,83816.4
bgcal_lane_1_1,bench_cycles,46090
bgcal_lane_1_1,bench_latency_cycles,16
bgcal_lane_1_1,bench_throughput_gsps,8
bgcal_lane_1_1,bench_update_latency_cycles,8
bgcal_lane_1_1,bench_workload_end_ns,45807
bgcal_lane_1_1,bench_workload_start_ns,25807
bgcal_lane_1_1,cell_area_um2,2227.97
bgcal_lane_1_1,core_area_um2,7932.25
bgcal_lane_1_1,die_area_um2,8128.5
bgcal_lane_1_1,excepted_endpoints,0
bgcal_lane_1_1,exceptions,4
bgcal_lane_1_1,hold_slack_ns,0.013812
bgcal_lane_1_1,period_ns,1
bgcal_lane_1_1,power_mw,28.7941
bgcal_lane_1_1,setup_slack_ns,0.04421
bgcal_lane_1_1,synth_cells,13334
bgcal_lane_1_1,timed_endpoints,10070
bgcal_lane_1_1,wire_length_um,84551.4
bgcal_lane_1_2,bench_cycles,46090
bgcal_lane_1_2,bench_latency_cycles,16
bgcal_lane_1_2,bench_throughput_gsps,8
bgcal_lane_1_2,bench_update_latency_cycles,8
bgcal_lane_1_2,bench_workload_end_ns,45807
bgcal_lane_1_2,bench_workload_start_ns,25807
bgcal_lane_1_2,cell_area_um2,2227.97
bgcal_lane_1_2,core_area_um2,7932.25
bgcal_lane_1_2,die_area_um2,8128.5
bgcal_lane_1_2,excepted_endpoints,0
bgcal_lane_1_2,exceptions,4
bgcal_lane_1_2,hold_slack_ns,0.013812
bgcal_lane_1_2,period_ns,1
bgcal_lane_1_2,power_mw,28.7941
bgcal_lane_1_2,setup_slack_ns,0.04421
bgcal_lane_1_2,synth_cells,13334
bgcal_lane_1_2,timed_endpoints,10070
bgcal_lane_1_2,wire_length_um,84551.4
bgcal_lane_2_1,bench_cycles,47712
bgcal_lane_2_1,bench_latency_cycles,16
bgcal_lane_2_1,bench_throughput_gsps,9.604
bgcal_lane_2_1,bench_update_latency_cycles,8
bgcal_lane_2_1,bench_workload_end_ns,39483
bgcal_lane_2_1,bench_workload_start_ns,22823
bgcal_lane_2_1,cell_area_um2,2287.31
bgcal_lane_2_1,core_area_um2,7932.25
bgcal_lane_2_1,die_area_um2,8128.5
bgcal_lane_2_1,excepted_endpoints,0
bgcal_lane_2_1,exceptions,4
bgcal_lane_2_1,hold_slack_ns,0.01427
bgcal_lane_2_1,period_ns,0.833
bgcal_lane_2_1,power_mw,34.6145
bgcal_lane_2_1,setup_slack_ns,0.041528
bgcal_lane_2_1,synth_cells,13408
bgcal_lane_2_1,timed_endpoints,10070
bgcal_lane_2_1,wire_length_um,85875.6
bgcal_lane_eco,bench_cycles,46090
bgcal_lane_eco,bench_latency_cycles,16
bgcal_lane_eco,bench_throughput_gsps,8
bgcal_lane_eco,bench_update_latency_cycles,8
bgcal_lane_eco,bench_workload_end_ns,45807
bgcal_lane_eco,bench_workload_start_ns,25807
bgcal_lane_eco,cell_area_um2,2222.98
bgcal_lane_eco,core_area_um2,7932.25
bgcal_lane_eco,die_area_um2,8128.5
bgcal_lane_eco,excepted_endpoints,0
bgcal_lane_eco,exceptions,4
bgcal_lane_eco,hold_slack_ns,0.013818
bgcal_lane_eco,period_ns,1
bgcal_lane_eco,power_mw,28.79
bgcal_lane_eco,setup_slack_ns,0.044218
bgcal_lane_eco,synth_cells,13284
bgcal_lane_eco,timed_endpoints,10066
bgcal_lane_eco,wire_length_um,83821.7
bgcal_lane_g12,bench_cycles,47712
bgcal_lane_g12,bench_latency_cycles,16
bgcal_lane_g12,bench_throughput_gsps,9.604
bgcal_lane_g12,bench_update_latency_cycles,8
bgcal_lane_g12,bench_workload_end_ns,39483
bgcal_lane_g12,bench_workload_start_ns,22823
bgcal_lane_g12,cell_area_um2,2287.31
bgcal_lane_g12,core_area_um2,7932.25
bgcal_lane_g12,die_area_um2,8128.5
bgcal_lane_g12,excepted_endpoints,0
bgcal_lane_g12,exceptions,4
bgcal_lane_g12,hold_slack_ns,0.01427
bgcal_lane_g12,period_ns,0.833
bgcal_lane_g12,power_mw,34.6145
bgcal_lane_g12,setup_slack_ns,0.041528
bgcal_lane_g12,synth_cells,13408
bgcal_lane_g12,timed_endpoints,10070
bgcal_lane_g12,wire_length_um,85875.6
