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
