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

# FURTHER CALLS
# A call ends once its marker count stops falling. The next call starts from its wires
# and searches again around what is left, which took run 12's 430 markers to 279, so
# the router is called again while the count falls.
proc marker_count {path} {
  set stream [open $path]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $count
}
set markers [marker_count $out_dir/5_2_route_drc.rpt]
for {set call 2} {$call <= 4 && $markers > 0} {incr call} {
  detailed_route -output_drc $out_dir/5_2_route_drc_$call.rpt -verbose 1
  set left [marker_count $out_dir/5_2_route_drc_$call.rpt]
  puts "detailed route: call $call leaves $left markers, from $markers"
  file copy -force $out_dir/5_2_route_drc_$call.rpt $out_dir/5_2_route_drc.rpt
  if {$left >= $markers} break
  set markers $left
}

# ROUTED REPAIR
# The tree stage repairs slew on placement estimates, and a few long nets that routing
# bent round came out up to 10 ps over the limit (run 14). They are repaired on the
# extracted wires by the router's hook, and the route is checked once more after it.
#
# The repair works in functional mode, with scan_en held at 0: timed as a live input,
# both of its rounds brought setup misses and were undone, which left five pins over the
# slew limit. Held, the scan_en tree has no slew in the repair's view, and the repair once
# took a BUFx5 on it down to HB1xp67 under 46 um of wire (337 ps at SS in sign-off), so
# the tree's buffers and inverters are held through the repair as the tree stage sized
# them.
proc scan_enable_tree {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst isBlock] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    lappend cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set cells [concat $cells [scan_enable_tree [$output getNet]]]
      }
    }
  }
  return $cells
}
if {[info exists ::env(ROUTED_REPAIR_HOOK)] && $::env(ROUTED_REPAIR_HOOK) ne ""} {
  set held [scan_enable_tree [[[ord::get_db_block] findBTerm scan_en] getNet]]
  foreach inst $held { $inst setDoNotTouch 1 }
  puts "routed repair: [llength $held] scan_en tree cells held"
  source $::env(ROUTED_REPAIR_HOOK)
  foreach inst $held { $inst setDoNotTouch 0 }
  detailed_route -output_drc $out_dir/5_2_route_drc_repair.rpt -verbose 1
  set markers [marker_count $out_dir/5_2_route_drc_repair.rpt]
  puts "detailed route: $markers markers after the routed repair"
  file copy -force $out_dir/5_2_route_drc_repair.rpt $out_dir/5_2_route_drc.rpt
}

# MARKER CELLS
# What the calls leave sits at cell pins that the supply vias hem in. Every cell under a
# marker moves two sites aside, the legalizer settles it, each cell that moved loses the
# wires of its signal nets, and the router routes those nets again. This is for a few
# markers: a route with many more is left as it is, for its report.
proc marker_boxes {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return $boxes
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$markers > 0 && $markers <= 50} {
  set before [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} { dict set before [$inst getName] [$inst getLocation] }
  }
  set shifted 0
  foreach box [marker_boxes $out_dir/5_2_route_drc.rpt] {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
      set bbox [$inst getBBox]
      if {[$bbox xMax] < $x0 || [$bbox xMin] > $x1 || [$bbox yMax] < $y0 || [$bbox yMin] > $y1} continue
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + round(0.108 * $dbu)}] $y
      incr shifted
    }
  }
  detailed_placement
  set rerouted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $rerouted $net] >= 0} continue
      lappend rerouted $net
    }
  }
  foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "detailed route: $shifted cells under markers moved, [llength $rerouted] nets routed again"
  detailed_route -output_drc $out_dir/5_2_route_drc_cells.rpt -verbose 1
  puts "detailed route: [marker_count $out_dir/5_2_route_drc_cells.rpt] markers after the moved cells"
  file copy -force $out_dir/5_2_route_drc_cells.rpt $out_dir/5_2_route_drc.rpt
}

write_db $out_dir/5_2_route.odb
