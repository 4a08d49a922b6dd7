set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set out_dir $::env(OUT_DIR)
set_propagated_clock [all_clocks]

# FILL
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement -verbose

# The DEF is written ahead of extraction, which drops the router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# ROUTED TIMING
# Extraction refuses a route with shorts left in it. The stage then ends with its
# database, and the routed timing comes from sign-off's own extraction.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "finish: no routed timing, extraction stopped: $message"
} else {
  write_spef $out_dir/6_final.spef
  read_spef $out_dir/6_final.spef
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  report_checks -path_delay max -scene slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/6_final_setup.rpt
  report_checks -path_delay min -scene fast -format full_clock_expanded -digits 1 > $out_dir/6_final_hold.rpt
  report_stage final
  report_sinks final
}
report_hold_cells final
