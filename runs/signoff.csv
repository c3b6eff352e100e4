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
adccal,cell_area_um2,3149.53
adccal,core_area_um2,46609.3
adccal,die_area_um2,47922.2
adccal,excepted_endpoints,7044
adccal,exceptions,11
adccal,hold_slack_ns,0.008055
adccal,max_delays_ns,0.75
adccal,period_ns,0.941176
adccal,power_mw,163.375
adccal,setup_slack_ns,0.032124
adccal,synth_cells,17444
adccal,timed_endpoints,21054
adccal,wire_length_um,199809
adccal_eco,bench_drift_latency_lane0,23
adccal_eco,bench_drift_latency_lane1,19.01
adccal_eco,bench_drift_latency_lane2,19.01
adccal_eco,bench_drift_latency_lane3,15.01
adccal_eco,bench_latency_lane0,13.14
adccal_eco,bench_latency_lane1,13.14
adccal_eco,bench_latency_lane2,13.14
adccal_eco,bench_latency_lane3,13.14
adccal_eco,bench_samples_per_cycle,8
adccal_eco,bench_skew_latency_lane0,22.01
adccal_eco,bench_skew_latency_lane1,18.01
adccal_eco,bench_skew_latency_lane2,18.01
adccal_eco,bench_skew_latency_lane3,14.01
adccal_eco,cell_area_um2,3198.01
adccal_eco,core_area_um2,46609.3
adccal_eco,die_area_um2,47922.2
adccal_eco,excepted_endpoints,7036
adccal_eco,exceptions,11
adccal_eco,hold_slack_ns,0.003061
adccal_eco,max_delays_ns,0.75
adccal_eco,period_ns,0.941176
adccal_eco,power_mw,162.879
adccal_eco,setup_slack_ns,0.032157
adccal_eco,synth_cells,17444
adccal_eco,timed_endpoints,21042
adccal_eco,wire_length_um,204050
adccal_eco,wire_length_upper_um,0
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
adccal_lane,cell_area_um2,3276.87
adccal_lane,core_area_um2,4914.74
adccal_lane,die_area_um2,5173.22
adccal_lane,excepted_endpoints,12068
adccal_lane,exceptions,11
adccal_lane,hold_slack_ns,0.005453
adccal_lane,max_delays_ns,1.05
adccal_lane,period_ns,0.941176
adccal_lane,power_mw,5.28944
adccal_lane,setup_slack_ns,0.01255
adccal_lane,synth_cells,13906
adccal_lane,timed_endpoints,28672
adccal_lane,wire_length_um,92435.6
