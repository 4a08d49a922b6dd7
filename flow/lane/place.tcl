source [file join [file dirname [info script]] .. load.tcl]
set out_dir $::env(OUT_DIR)

# The flow times scan_en as a live input, so that its buffer tree and the shift paths
# are repaired. Sign-off's functional mode holds it at 0.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M6 -clock M4-M6

# FIRST PLACEMENT
global_placement -density 0.60

# UNIT SPARES
# The dense units have no region, and timing-driven placement moves some of them from
# where the first placement leaves them (bank 6's queue by about 20 um). Their points
# come from a trial timing-driven placement, and every cell goes back to its first
# placement before the modules are fixed.
source [file join [file dirname [info script]] .. spares.tcl]
set first_placement [spare_positions]
global_placement -skip_initial_place -timing_driven -density 0.60 -keep_resize_below_overflow 0
set unit_centres [spare_unit_centres {steer u_steer. scoreboard u_scoreboard. queue0 gen_bank[0].u_queue. queue1 gen_bank[1].u_queue. queue2 gen_bank[2].u_queue. queue3 gen_bank[3].u_queue. queue4 gen_bank[4].u_queue. queue5 gen_bank[5].u_queue. queue6 gen_bank[6].u_queue. queue7 gen_bank[7].u_queue.} 23.5]
spare_restore $first_placement
spare_units $unit_centres
source [file join [file dirname [info script]] .. scan_swap.tcl]
spare_hold

source [file join [file dirname [info script]] .. scan_stitch.tcl]
write_db $out_dir/3_1_place_gp.odb
write_def $out_dir/3_1_place_gp.def

# TIMING-DRIVEN PLACEMENT
# The placer's own repair buffers the nets of a half-spread placement and keeps those
# buffers (4,600 in release 1.2, three times what repair_design adds on the final
# placement), so it only weights nets here and the repairs below buffer.
global_placement -skip_initial_place -timing_driven -density 0.60 -keep_resize_below_overflow 0

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement

# Legalizing moves some of the new buffers far from where repair put them.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# GATES
# An unconstrained endpoint, an unclocked register or an open supply stops the flow
# here; an illegal macro or cell has stopped it above.
check_setup -unconstrained_endpoints -no_clock > $out_dir/3_place_check_setup.rpt
if {[file size $out_dir/3_place_check_setup.rpt] > 0} {
  error "constraint gaps after placement, see 3_place_check_setup.rpt"
}
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
source [file join [file dirname [info script]] .. scan_trace.tcl]
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/3_place_setup.rpt
report_checks -path_delay min -digits 1 > $out_dir/3_place_hold.rpt
report_design_area
source [file join [file dirname [info script]] .. utilization.tcl]
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
