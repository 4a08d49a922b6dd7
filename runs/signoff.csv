name,figure,value
lane,bench_cycles,5088
lane,cell_area_um2,5475.04
lane,core_area_um2,13643.7
lane,die_area_um2,21783.7
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.006618
lane,period_ns,0.909
lane,power_mw,31.2835
lane,setup_slack_ns,0.079941
lane,synth_cells,25584
lane,timed_endpoints,40176
lane,wire_length_um,266933
