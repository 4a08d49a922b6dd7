name,figure,value
lane,bench_cycles,5176
lane,cell_area_um2,4523.56
lane,core_area_um2,12101.6
lane,die_area_um2,19868.9
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.00861
lane,period_ns,0.909
lane,power_mw,30.7775
lane,setup_slack_ns,0.052496
lane,synth_cells,22032
lane,timed_endpoints,30536
lane,wire_length_um,228690
