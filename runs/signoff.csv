name,figure,value
adccal,bench_drift_latency_lane0,22.03
adccal,bench_drift_latency_lane1,18.03
adccal,bench_drift_latency_lane2,18.03
adccal,bench_drift_latency_lane3,14.04
adccal,bench_latency_lane0,13.14
adccal,bench_latency_lane1,13.14
adccal,bench_latency_lane2,13.14
adccal,bench_latency_lane3,13.14
adccal,bench_samples_per_cycle,8
adccal,bench_skew_latency_lane0,21.98
adccal,bench_skew_latency_lane1,17.97
adccal,bench_skew_latency_lane2,17.97
adccal,bench_skew_latency_lane3,13.97
adccal,cell_area_um2,3641.78
adccal,core_area_um2,57795.6
adccal,die_area_um2,59198.1
adccal,excepted_endpoints,6998
adccal,exceptions,11
adccal,hold_slack_ns,-0.010444
adccal,max_delays_ns,0.75
adccal,period_ns,0.941176
adccal,power_mw,163.186
adccal,setup_slack_ns,-0.004039
adccal,synth_cells,17274
adccal,timed_endpoints,20939
adccal,wire_length_um,211372
adccal_lane,bench_drift_latency_lane0,22.03
adccal_lane,bench_drift_latency_lane1,18.03
adccal_lane,bench_drift_latency_lane2,18.03
adccal_lane,bench_drift_latency_lane3,14.04
adccal_lane,bench_latency_lane0,13.14
adccal_lane,bench_latency_lane1,13.14
adccal_lane,bench_latency_lane2,13.14
adccal_lane,bench_latency_lane3,13.14
adccal_lane,bench_samples_per_cycle,8
adccal_lane,bench_skew_latency_lane0,21.98
adccal_lane,bench_skew_latency_lane1,17.97
adccal_lane,bench_skew_latency_lane2,17.97
adccal_lane,bench_skew_latency_lane3,13.97
adccal_lane,cell_area_um2,3392.81
adccal_lane,core_area_um2,4914.74
adccal_lane,die_area_um2,5173.22
adccal_lane,excepted_endpoints,11500
adccal_lane,exceptions,11
adccal_lane,hold_slack_ns,0.002508
adccal_lane,max_delays_ns,1.05
adccal_lane,period_ns,0.941176
adccal_lane,power_mw,5.061
adccal_lane,setup_slack_ns,0.01842
adccal_lane,synth_cells,13820
adccal_lane,timed_endpoints,27896
adccal_lane,wire_length_um,87946.9
