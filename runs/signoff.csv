name,figure,value
bdm,bench_dual_switch_cycles,1120
bdm,bench_lane_samples_per_kcycle,1000
bdm,bench_rate_switch_cycles,1025
bdm,cell_area_um2,17618
bdm,core_area_um2,33510.2
bdm,die_area_um2,35540.7
bdm,excepted_endpoints,2064
bdm,exceptions,18
bdm,hold_slack_ns,0.006376
bdm,max_delays_ns,11.176
bdm,period_ns,1.176
bdm,power_mw,34.3064
bdm,setup_slack_ns,0.071181
bdm,synth_cells,103437
bdm,timed_endpoints,89323
bdm,wire_length_um,646659
bdm_900,bench_dual_switch_cycles,1134
bdm_900,bench_lane_samples_per_kcycle,1000
bdm_900,bench_rate_switch_cycles,1025
bdm_900,cell_area_um2,17629.9
bdm_900,core_area_um2,33510.2
bdm_900,die_area_um2,35540.7
bdm_900,excepted_endpoints,2064
bdm_900,exceptions,18
bdm_900,hold_slack_ns,0.008996
bdm_900,max_delays_ns,11.111
bdm_900,period_ns,1.111
bdm_900,power_mw,35.9074
bdm_900,setup_slack_ns,0.02465
bdm_900,synth_cells,105627
bdm_900,timed_endpoints,89323
bdm_900,wire_length_um,651118
bdm_900_eco1,bench_dual_switch_cycles,1134
bdm_900_eco1,bench_lane_samples_per_kcycle,1000
bdm_900_eco1,bench_rate_switch_cycles,1025
bdm_900_eco1,cell_area_um2,17629.9
bdm_900_eco1,core_area_um2,33510.2
bdm_900_eco1,die_area_um2,35540.7
bdm_900_eco1,excepted_endpoints,2064
bdm_900_eco1,exceptions,18
bdm_900_eco1,hold_slack_ns,0.008996
bdm_900_eco1,max_delays_ns,11.111
bdm_900_eco1,period_ns,1.111
bdm_900_eco1,power_mw,35.9075
bdm_900_eco1,setup_slack_ns,0.02465
bdm_900_eco1,synth_cells,105627
bdm_900_eco1,timed_endpoints,89323
bdm_900_eco1,wire_length_um,651118
bdm_900_eco2,bench_dual_switch_cycles,1235
bdm_900_eco2,bench_lane_samples_per_kcycle,1000
bdm_900_eco2,bench_rate_switch_cycles,1025
bdm_900_eco2,cell_area_um2,17990.6
bdm_900_eco2,core_area_um2,33510.2
bdm_900_eco2,die_area_um2,35540.7
bdm_900_eco2,excepted_endpoints,2088
bdm_900_eco2,exceptions,18
bdm_900_eco2,hold_slack_ns,0.008191
bdm_900_eco2,max_delays_ns,11.111
bdm_900_eco2,period_ns,1.111
bdm_900_eco2,power_mw,36.2691
bdm_900_eco2,setup_slack_ns,0.019375
bdm_900_eco2,synth_cells,107552
bdm_900_eco2,timed_endpoints,90371
bdm_900_eco2,wire_length_um,649497
bdm_900_eco3,bench_dual_switch_cycles,1231
bdm_900_eco3,bench_lane_samples_per_kcycle,1000
bdm_900_eco3,bench_rate_switch_cycles,1029
bdm_900_eco3,bench_traffic_end_ns,201136
bdm_900_eco3,cell_area_um2,18462.9
bdm_900_eco3,core_area_um2,33510.2
bdm_900_eco3,die_area_um2,35540.7
bdm_900_eco3,excepted_endpoints,2064
bdm_900_eco3,exceptions,18
bdm_900_eco3,hold_slack_ns,0.007532
bdm_900_eco3,max_delays_ns,11.111
bdm_900_eco3,period_ns,1.111
bdm_900_eco3,power_mw,36.3541
bdm_900_eco3,setup_slack_ns,0.020928
bdm_900_eco3,synth_cells,110079
bdm_900_eco3,timed_endpoints,92091
bdm_900_eco3,wire_length_um,668512
bdm_900_eco4,bench_dual_switch_cycles,1235
bdm_900_eco4,bench_lane_samples_per_kcycle,1000
bdm_900_eco4,bench_rate_switch_cycles,1025
bdm_900_eco4,bench_traffic_end_ns,201136
bdm_900_eco4,cell_area_um2,18122.4
bdm_900_eco4,core_area_um2,33510.2
bdm_900_eco4,die_area_um2,35540.7
bdm_900_eco4,excepted_endpoints,2064
bdm_900_eco4,exceptions,18
bdm_900_eco4,hold_slack_ns,0.008791
bdm_900_eco4,max_delays_ns,11.111
bdm_900_eco4,period_ns,1.111
bdm_900_eco4,power_mw,35.7138
bdm_900_eco4,setup_slack_ns,0.021045
bdm_900_eco4,synth_cells,106778
bdm_900_eco4,timed_endpoints,92431
bdm_900_eco4,wire_length_um,659069
bdm_900_eco5,bench_dual_switch_cycles,1235
bdm_900_eco5,bench_lane_samples_per_kcycle,1000
bdm_900_eco5,bench_rate_switch_cycles,1025
bdm_900_eco5,bench_traffic_end_ns,201136
bdm_900_eco5,cell_area_um2,18235
bdm_900_eco5,core_area_um2,33510.2
bdm_900_eco5,die_area_um2,35540.7
bdm_900_eco5,excepted_endpoints,2064
bdm_900_eco5,exceptions,18
bdm_900_eco5,hold_slack_ns,0.007462
bdm_900_eco5,max_delays_ns,11.111
bdm_900_eco5,period_ns,1.111
bdm_900_eco5,power_mw,36.7722
bdm_900_eco5,setup_slack_ns,0.028299
bdm_900_eco5,synth_cells,107338
bdm_900_eco5,timed_endpoints,92959
bdm_900_eco5,wire_length_um,662332
bdm_eco1,bench_dual_switch_cycles,1120
bdm_eco1,bench_lane_samples_per_kcycle,1000
bdm_eco1,bench_rate_switch_cycles,1025
bdm_eco1,cell_area_um2,17621.3
bdm_eco1,core_area_um2,33510.2
bdm_eco1,die_area_um2,35540.7
bdm_eco1,excepted_endpoints,2064
bdm_eco1,exceptions,18
bdm_eco1,hold_slack_ns,0.006376
bdm_eco1,max_delays_ns,11.176
bdm_eco1,period_ns,1.176
bdm_eco1,power_mw,34.3061
bdm_eco1,setup_slack_ns,0.071181
bdm_eco1,synth_cells,103619
bdm_eco1,timed_endpoints,89323
bdm_eco1,wire_length_um,646713
bdm_eco2,bench_dual_switch_cycles,1234
bdm_eco2,bench_lane_samples_per_kcycle,1000
bdm_eco2,bench_rate_switch_cycles,1025
bdm_eco2,cell_area_um2,17990.6
bdm_eco2,core_area_um2,33510.2
bdm_eco2,die_area_um2,35540.7
bdm_eco2,excepted_endpoints,2088
bdm_eco2,exceptions,18
bdm_eco2,hold_slack_ns,0.008191
bdm_eco2,max_delays_ns,11.176
bdm_eco2,period_ns,1.176
bdm_eco2,power_mw,34.6283
bdm_eco2,setup_slack_ns,0.08258
bdm_eco2,synth_cells,107552
bdm_eco2,timed_endpoints,90371
bdm_eco2,wire_length_um,649497
bdm_eco3,bench_dual_switch_cycles,1238
bdm_eco3,bench_lane_samples_per_kcycle,1000
bdm_eco3,bench_rate_switch_cycles,1029
bdm_eco3,bench_traffic_end_ns,212167
bdm_eco3,cell_area_um2,18462.9
bdm_eco3,core_area_um2,33510.2
bdm_eco3,die_area_um2,35540.7
bdm_eco3,excepted_endpoints,2064
bdm_eco3,exceptions,18
bdm_eco3,hold_slack_ns,0.007532
bdm_eco3,max_delays_ns,11.176
bdm_eco3,period_ns,1.176
bdm_eco3,power_mw,34.7114
bdm_eco3,setup_slack_ns,0.085928
bdm_eco3,synth_cells,110079
bdm_eco3,timed_endpoints,92091
bdm_eco3,wire_length_um,668512
bdm_eco4,bench_dual_switch_cycles,1234
bdm_eco4,bench_lane_samples_per_kcycle,1000
bdm_eco4,bench_rate_switch_cycles,1025
bdm_eco4,bench_traffic_end_ns,212167
bdm_eco4,cell_area_um2,18122.4
bdm_eco4,core_area_um2,33510.2
bdm_eco4,die_area_um2,35540.7
bdm_eco4,excepted_endpoints,2064
bdm_eco4,exceptions,18
bdm_eco4,hold_slack_ns,0.008791
bdm_eco4,max_delays_ns,11.176
bdm_eco4,period_ns,1.176
bdm_eco4,power_mw,34.1004
bdm_eco4,setup_slack_ns,0.086046
bdm_eco4,synth_cells,106778
bdm_eco4,timed_endpoints,92431
bdm_eco4,wire_length_um,659069
bdm_eco5,bench_dual_switch_cycles,1234
bdm_eco5,bench_lane_samples_per_kcycle,1000
bdm_eco5,bench_rate_switch_cycles,1025
bdm_eco5,bench_traffic_end_ns,212167
bdm_eco5,cell_area_um2,18235
bdm_eco5,core_area_um2,33510.2
bdm_eco5,die_area_um2,35540.7
bdm_eco5,excepted_endpoints,2064
bdm_eco5,exceptions,18
bdm_eco5,hold_slack_ns,0.007462
bdm_eco5,max_delays_ns,11.176
bdm_eco5,period_ns,1.176
bdm_eco5,power_mw,35.1066
bdm_eco5,setup_slack_ns,0.093299
bdm_eco5,synth_cells,107338
bdm_eco5,timed_endpoints,92959
bdm_eco5,wire_length_um,662332
