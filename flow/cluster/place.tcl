source [file join [file dirname [info script]] .. load.tcl]
read_liberty $::env(LANE_LIB)
set out_dir $::env(OUT_DIR)
set_thread_count 8

# The flow times scan_en as a live input, so that its buffer tree and the shift paths
# are repaired. Sign-off's functional mode holds it at 0.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7

# SOUTH BAND CAP
# The half-0 SRAMs' pins sit low on their channel edges, and the read logic and hold
# buffers behind them packed the band under the two west pairs beyond what the router
# could clear. Every other row of that band is blocked, so that the global placer, the
# legalizer and the repairs after the tree all see half its room. The legalizer takes a
# partial blockage as a full one, so a density cap would empty the band instead.
set block [ord::get_db_block]
set band_x0 1e9
set band_x1 0
set band_y1 1e9
set band_y0 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match fakeram_* [[$inst getMaster] getName]] && [regexp {gen_half\\?\[0\\?\]\.gen_way} [$inst getName]]} {
    set band_x0 [expr {min($band_x0, [$box xMin])}]
    set band_x1 [expr {max($band_x1, [$box xMax])}]
    set band_y1 [expr {min($band_y1, [$box yMin])}]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "lma_lane" && [$box yMax] <= $band_y1} {
    set band_y0 [expr {max($band_y0, [$box yMax])}]
  }
}
set units [$block getDbUnitsPerMicron]
set band_x1 [expr {$band_x1 + round(6.0 * $units)}]

# The legality check counts a fixed tap or end cap under any blockage, so each blocked row
# is covered in the stretches between them.
set site [expr {round(0.054 * $units)}]
set band_fixed {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [$inst isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $band_x0 || [$box xMin] >= $band_x1 || [$box yMax] <= $band_y0 || [$box yMin] >= $band_y1} continue
  lappend band_fixed [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set row_height [expr {round(0.270 * $units)}]
set stretches 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] < $band_y0 || [$row_box yMax] > $band_y1} continue
  if {[$row_box xMax] <= $band_x0 || [$row_box xMin] >= $band_x1} continue
  if {(([$row_box yMin] - $band_y0) / $row_height) % 2 == 0} continue
  set fixed {}
  foreach cell $band_fixed {
    lassign $cell cell_x0 cell_x1 cell_y0 cell_y1
    if {$cell_y0 < [$row_box yMax] && $cell_y1 > [$row_box yMin]} { lappend fixed [list $cell_x0 $cell_x1] }
  }
  set start [expr {max($band_x0, [$row_box xMin])}]
  set end [expr {min($band_x1, [$row_box xMax])}]
  foreach cell [concat [lsort -integer -index 0 $fixed] [list [list $end $end]]] {
    lassign $cell cell_x0 cell_x1
    set stretch_x0 [expr {$start + $site}]
    set stretch_x1 [expr {min($cell_x0, $end) - $site}]
    if {$stretch_x1 - $stretch_x0 >= 10 * $site} {
      create_blockage -region [list [expr {double($stretch_x0) / $units}] \
        [expr {double([$row_box yMin]) / $units}] [expr {double($stretch_x1) / $units}] \
        [expr {double([$row_box yMax]) / $units}]]
      incr stretches
    }
    set start [expr {max($start, $cell_x1)}]
  }
}
puts [format "south band: x %.2f to %.2f um, y %.2f to %.2f um, %d blocked stretches" \
  [expr {double($band_x0) / $units}] [expr {double($band_x1) / $units}] \
  [expr {double($band_y0) / $units}] [expr {double($band_y1) / $units}] $stretches]

# FIRST PLACEMENT
# At 0.55 the spine's logic packed against the table and left the west third of the
# spine almost empty, and the hold cells added after routing then gave the router
# over 3,000 markers there. At 0.45 it spreads over the whole spine.
global_placement -density 0.45

# UNIT SPARES
# The dense units have no region. Timing-driven placement takes the verify compare and
# the configuration decoder about 30 um west of where the first placement leaves them,
# so their centres come from a trial timing-driven placement, and every cell goes back
# to its first placement before the modules are fixed.
source [file join [file dirname [info script]] .. spares.tcl]
set first_placement [spare_positions]
# The trial's repair would buffer the lanes' chain ends on their way to the scan_out
# ports, and the stitch below hangs own flops only behind a lane pin that drives its port
# straight, so those nets are held through the trial.
set chain_end_nets {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {![string match scan_out* [$term getName]] || $net eq "NULL" || [$net isDoNotTouch]} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} { lappend chain_end_nets $net; break }
  }
}
foreach net $chain_end_nets { $net setDoNotTouch 1 }
global_placement -skip_initial_place -timing_driven -density 0.45 -keep_resize_below_overflow 0
foreach net $chain_end_nets { $net setDoNotTouch 0 }
# The verify unit's module stands at its compare, by the way metadata registers, where
# the compare's valid and length bits meet its gates and where a compare fix lands.
set unit_centres [spare_unit_centres {arbiter u_arbiter.
  verify u_verify.gen_half[0].meta_held|u_verify.gen_half[1].meta_held report u_report. config u_config.} 23.5]
spare_restore $first_placement
spare_units $unit_centres
source [file join [file dirname [info script]] .. scan_swap.tcl]
spare_hold

# The own chains enter on the west edge and leave on the east one, across the spine.
set scan_strips rows
source [file join [file dirname [info script]] .. scan_stitch.tcl]
write_db $out_dir/3_1_place_gp.odb
write_def $out_dir/3_1_place_gp.def

# TIMING-DRIVEN PLACEMENT
# The placer only weights nets, and keeps none of its own repair, as in the lane.
global_placement -skip_initial_place -timing_driven -density 0.45 -keep_resize_below_overflow 0

# REPAIR
estimate_parasitics -placement
buffer_ports

# Later repairs may move logic onto a port net and strip its buffer, as they did on
# m_axis_tready, so every port net but the clock's is left as buffer_ports made it.
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$net getSigType] eq "SIGNAL" && [$term getName] ne "clk"} { $net setDoNotTouch 1 }
}
repair_design
repair_timing -setup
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
