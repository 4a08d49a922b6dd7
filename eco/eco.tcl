set ::clock_tree_built 1
set level $::env(LEVEL)
source [file join [file dirname [info script]] .. flow $level corners.tcl]
if {$level eq "lane"} {
  source [file join [file dirname [info script]] .. flow lane report.tcl]
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_propagated_clock [all_clocks]

proc routed_timing {stage} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::out_dir/$stage.spef
  read_spef $::out_dir/$stage.spef
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  report_checks -path_delay max -scene slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::out_dir/${stage}_setup.rpt
  report_checks -path_delay min -scene fast -format full_clock_expanded -digits 1 > $::out_dir/${stage}_hold.rpt
  report_check_types -max_slew -violators -digits 1 > $::out_dir/${stage}_slew.rpt
  report_stage $stage
  report_hold_cells $stage
}

# BASE REVISION UNDER THE ECO CONSTRAINTS
routed_timing eco_before

# FROZEN CELLS
# Fill comes out first. Every other cell of the base revision is then locked, so that
# legalizing the new and resized cells moves none of them. Macros and the lanes keep
# their own status.
remove_fillers
set block [ord::get_db_block]
set released {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend released [$inst getName]
  }
}

# PORT NETS
# Placement keeps every port net as its port buffer left it, so later repairs cannot
# strip the buffer. Under the ECO's 120 ps the port buffers' own nets need repair
# too, so that hold on them is lifted here.
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} { $net setDoNotTouch 0 }
}

# REPAIR
# Slew is repaired to 90% of the 120 ps limit, and hold and setup only where they
# fail. scan_en is a live input here, as in the flow, so that its tree's slew is seen:
# sign-off judges it in both modes. The repair itself lives in the layout tool's hook,
# with this fallback of plain
# incremental steps.
if {[info exists ::env(ECO_REPAIR_HOOK)] && $::env(ECO_REPAIR_HOOK) ne ""} {
  source $::env(ECO_REPAIR_HOOK)
} else {
  global_route -start_incremental
  repair_design -slew_margin 10
  repair_timing -hold -hold_margin 0
  repair_timing -setup -setup_margin 0
  detailed_placement -max_displacement 10
  global_route -end_incremental
  detailed_route -output_drc $out_dir/eco_route_drc.rpt -verbose 1
}

foreach name $released {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $inst ne ""} {
    $inst setPlacementStatus PLACED
  }
}

# FILL
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# ECO REVISION
routed_timing eco_after
