set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set out_dir $::env(OUT_DIR)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
# The router takes the V1 corner rule from the lane's rule file, which the router's
# hook in tools/ reads.
if {[info exists ::env(ROUTE_RULES_HOOK)] && $::env(ROUTE_RULES_HOOK) ne ""} {
  source $::env(ROUTE_RULES_HOOK)
}
read_guides $out_dir/5_1_grt.guide
detailed_route -output_drc $out_dir/5_2_route_drc.rpt -verbose 1

write_db $out_dir/5_2_route.odb
