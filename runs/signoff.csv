name,figure,value
cluster,bench_cycles,11168
cluster,bench_report_latency_max_cycles,39
cluster,bench_sustained_bytes_per_cycle,7.53
cluster,bench_zeros_bytes_per_cycle,1.12
cluster,cell_area_um2,7584.03
cluster,core_area_um2,41566.8
cluster,die_area_um2,125460
cluster,excepted_endpoints,0
cluster,exceptions,1
cluster,hold_slack_ns,0.011698
cluster,period_ns,0.909
cluster,power_mw,163.455
cluster,setup_slack_ns,0.024273
cluster,synth_cells,25528
cluster,timed_endpoints,69499
cluster,wire_length_um,643515
cluster_eco,bench_cycles,11168
cluster_eco,bench_report_latency_max_cycles,39
cluster_eco,bench_sustained_bytes_per_cycle,7.53
cluster_eco,bench_zeros_bytes_per_cycle,1.12
cluster_eco,cell_area_um2,7593.53
cluster_eco,core_area_um2,41566.8
cluster_eco,die_area_um2,125460
cluster_eco,excepted_endpoints,0
cluster_eco,exceptions,1
cluster_eco,hold_slack_ns,0.006228
cluster_eco,period_ns,0.909
cluster_eco,power_mw,163.478
cluster_eco,setup_slack_ns,0.024252
cluster_eco,synth_cells,25528
cluster_eco,timed_endpoints,69499
cluster_eco,wire_length_um,643756
cluster_fix,bench_cycles,11168
cluster_fix,bench_report_latency_max_cycles,39
cluster_fix,bench_sustained_bytes_per_cycle,7.53
cluster_fix,bench_zeros_bytes_per_cycle,1.12
cluster_fix,cell_area_um2,7593.53
cluster_fix,core_area_um2,41566.8
cluster_fix,die_area_um2,125460
cluster_fix,excepted_endpoints,0
cluster_fix,exceptions,1
cluster_fix,hold_slack_ns,0.00806
cluster_fix,period_ns,0.909
cluster_fix,power_mw,163.479
cluster_fix,setup_slack_ns,0.024882
cluster_fix,synth_cells,25306
cluster_fix,timed_endpoints,69499
cluster_fix,wire_length_um,644794
lane,bench_cycles,5176
lane,cell_area_um2,4523.36
lane,core_area_um2,12101.6
lane,die_area_um2,19868.9
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.012673
lane,period_ns,0.909
lane,power_mw,30.9998
lane,setup_slack_ns,0.05706
lane,synth_cells,22048
lane,timed_endpoints,30632
lane,wire_length_um,241123
lane_eco,bench_cycles,5176
lane_eco,cell_area_um2,4536.28
lane_eco,core_area_um2,12101.6
lane_eco,die_area_um2,19868.9
lane_eco,excepted_endpoints,0
lane_eco,exceptions,1
lane_eco,hold_slack_ns,0.007673
lane_eco,period_ns,0.909
lane_eco,power_mw,31.004
lane_eco,setup_slack_ns,0.057066
lane_eco,synth_cells,22048
lane_eco,timed_endpoints,30632
lane_eco,wire_length_um,241322
