source [file join [file dirname [info script]] .. load.tcl]
read_liberty $::env(LANE_LIB)
set out_dir $::env(OUT_DIR)
set_thread_count 8
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
# Overflow is kept, not fatal, so that its figures and the congestion report come out.
global_route -allow_congestion -verbose -congestion_report_file $out_dir/5_1_grt_congestion.rpt

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/5_1_grt_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $out_dir/5_1_grt.odb
write_def $out_dir/5_1_grt.def
write_guides $out_dir/5_1_grt.guide
