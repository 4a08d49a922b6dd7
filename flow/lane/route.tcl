set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] report.tcl]
set out_dir $::env(OUT_DIR)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M6 -clock M4-M6

# GLOBAL ROUTE
# Overflow is kept, not fatal, so that its figures and the congestion report come out.
global_route -allow_congestion -verbose -congestion_report_file $out_dir/5_1_grt_congestion.rpt

# PORT BUDGETS
estimate_parasitics -global_routing
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
report_stage grt

# REPAIR
# The same margins as after the tree, on the global routes. Setup repair changes only
# the cells of paths that miss: its full pass, which sizes and buffers every path
# together, once added 1,057 buffers to the lane for 2 ps at a worst slack of 13.5 ps,
# and sign-off reads the lane about 25 ps better than this estimate.
global_route -start_incremental
repair_design -slew_margin 19
repair_timing -setup -setup_margin 5 -few_cells
repair_timing -hold -hold_margin 6 -max_buffer_percent 15
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/5_1_grt_congestion.rpt

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scene slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/5_1_grt_setup.rpt
report_checks -path_delay min -scene fast -format full_clock_expanded -digits 1 > $out_dir/5_1_grt_hold.rpt
report_stage grt_repaired
report_hold_cells grt_repaired
unset_case_analysis [get_ports scan_en]
write_db $out_dir/5_1_grt.odb
write_guides $out_dir/5_1_grt.guide

# DETAILED ROUTE
# The router takes the V1 corner rule from its own rule file (cut_rules.lef), which the
# router's hook in tools/ reads.
if {[info exists ::env(ROUTE_RULES_HOOK)] && $::env(ROUTE_RULES_HOOK) ne ""} {
  source $::env(ROUTE_RULES_HOOK)
}
detailed_route -output_drc $out_dir/5_2_route_drc.rpt -verbose 1

write_db $out_dir/5_2_route.odb
