name,figure,value
adccal,bench_drift_latency_lane0,23
adccal,bench_drift_latency_lane1,19.01
adccal,bench_drift_latency_lane2,19.01
adccal,bench_drift_latency_lane3,15.01
adccal,bench_latency_lane0,13.14
adccal,bench_latency_lane1,13.14
adccal,bench_latency_lane2,13.14
adccal,bench_latency_lane3,13.14
adccal,bench_samples_per_cycle,8
adccal,bench_skew_latency_lane0,22.01
adccal,bench_skew_latency_lane1,18.01
adccal,bench_skew_latency_lane2,18.01
adccal,bench_skew_latency_lane3,14.01
adccal,cell_area_um2,3216.3
adccal,core_area_um2,57795.6
adccal,die_area_um2,59198.1
adccal,excepted_endpoints,7014
adccal,exceptions,11
adccal,hold_slack_ns,0.007073
adccal,max_delays_ns,0.75
adccal,period_ns,0.941176
adccal,power_mw,163.682
adccal,setup_slack_ns,0.010771
adccal,synth_cells,17760
adccal,timed_endpoints,20979
adccal,wire_length_um,206471
adccal_lane,bench_drift_latency_lane0,23
adccal_lane,bench_drift_latency_lane1,19.01
adccal_lane,bench_drift_latency_lane2,19.01
adccal_lane,bench_drift_latency_lane3,15.01
adccal_lane,bench_latency_lane0,13.14
adccal_lane,bench_latency_lane1,13.14
adccal_lane,bench_latency_lane2,13.14
adccal_lane,bench_latency_lane3,13.14
adccal_lane,bench_samples_per_cycle,8
adccal_lane,bench_skew_latency_lane0,22.01
adccal_lane,bench_skew_latency_lane1,18.01
adccal_lane,bench_skew_latency_lane2,18.01
adccal_lane,bench_skew_latency_lane3,14.01
adccal_lane,cell_area_um2,3201.4
adccal_lane,core_area_um2,4914.74
adccal_lane,die_area_um2,5173.22
adccal_lane,excepted_endpoints,11866
adccal_lane,exceptions,11
adccal_lane,hold_slack_ns,0.008849
adccal_lane,max_delays_ns,1.05
adccal_lane,period_ns,0.941176
adccal_lane,power_mw,5.19266
adccal_lane,setup_slack_ns,0.000547
adccal_lane,synth_cells,13869
adccal_lane,timed_endpoints,28179
adccal_lane,wire_length_um,93391.3
