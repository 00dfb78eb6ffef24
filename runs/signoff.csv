name,figure,value
bgcal_lane,bench_cycles,46090
bgcal_lane,bench_latency_cycles,16
bgcal_lane,bench_throughput_gsps,8
bgcal_lane,bench_update_latency_cycles,8
bgcal_lane,bench_workload_end_ns,45807
bgcal_lane,bench_workload_start_ns,25807
bgcal_lane,cell_area_um2,2196.93
bgcal_lane,core_area_um2,7932.25
bgcal_lane,die_area_um2,8128.5
bgcal_lane,excepted_endpoints,0
bgcal_lane,exceptions,4
bgcal_lane,hold_slack_ns,0.014729
bgcal_lane,period_ns,1
bgcal_lane,power_mw,28.7444
bgcal_lane,setup_slack_ns,0.047993
bgcal_lane,synth_cells,13310
bgcal_lane,timed_endpoints,10066
bgcal_lane,wire_length_um,84534.5
