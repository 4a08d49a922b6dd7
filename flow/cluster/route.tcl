set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set out_dir $::env(OUT_DIR)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7

# SCAN CHAIN ENDS
# The west lanes' chain outputs cross the whole die to the east pins in one cycle.
# Their nets, from the lane pin through the buffers that placement added, keep to M6
# and M7, whose wires have about half the resistance of M4.
proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} { lappend nets {*}[buffered_nets $output] }
  }
  return $nets
}
set scan_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "lma_lane"} continue
  foreach iterm [$inst getITerms] {
    if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend scan_nets {*}[buffered_nets [$iterm getNet]]
    }
  }
}
set_net_routing -layers M6-M7 [lmap net $scan_nets { get_nets [$net getName] }]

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
# Setup and hold with the margins of the tree stage. repair_design is left out here: on
# the global routes it buffers thousands of nets that cross the lanes and the table, and
# the routes that they need then overflow. The tree stage has repaired slew and
# capacitance already.
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6 -max_buffer_percent 15
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/5_1_grt_congestion.rpt

# REPORTS
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scene slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/5_1_grt_setup.rpt
report_checks -path_delay min -scene fast -format full_clock_expanded -digits 1 > $out_dir/5_1_grt_hold.rpt
report_stage grt_repaired
report_sinks grt_repaired
report_hold_cells grt_repaired

# Failing endpoints by the modules of their start and end.
proc module_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} { return "port [regsub {\[.*} $name {}]" }
  regsub {^gen_lane\\?\[\d\\?\]\.} $name {} name
  return [lindex [split $name ./] 0]
}
set failing [dict create]
foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key "[module_of [get_property $path_end startpoint]] -> [module_of [get_property $path_end endpoint]]"
  set slack [get_property $path_end slack]
  if {![dict exists $failing $key]} { dict set failing $key [list 0 0.0 0.0] }
  lassign [dict get $failing $key] count total worst
  dict set failing $key [list [incr count] [expr {$total + $slack}] [expr {min($worst, $slack)}]]
}
set stream [open $out_dir/5_1_grt_endpoints.rpt w]
foreach key [lsort [dict keys $failing]] {
  lassign [dict get $failing $key] count total worst
  puts $stream [format "%-40s %5d endpoints  worst %8.1f  total %9.1f" $key $count $worst $total]
}
close $stream

unset_case_analysis [get_ports scan_en]
write_db $out_dir/5_1_grt.odb
write_def $out_dir/5_1_grt.def
write_guides $out_dir/5_1_grt.guide
