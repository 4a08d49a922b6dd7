set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow cluster corners.tcl]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
}

# ECO REVISION BEFORE THE TRIAL
routed_timing e2_before

# CELLS AS BUILT
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# THE EDIT
# The patch frees a reservation of the report FIFO one cycle after the stage flags a
# lookup without a match: stage_drop_late <= stage_drop, which the reservation adder
# takes in place of stage_drop. In the ECO netlist stage_drop's QN reaches the adder
# through a hold buffer and the inverter named below, whose input is the only load of
# that tree besides the next flop's scan input. The spare flop takes the flag at true
# polarity through a spare inverter on D, and its QN drives the named inverter, which
# turns it back for the adder. Clock, SI and SE stay as stitched.
set source_flop {u_report.stage_drop$_DFF_P_}
set load_inst _38164_
set load_pin A

# Nets reached from a net through buffers, each with its polarity from the start.
proc buffer_tree {net {polarity 0}} {
  set result [list $net $polarity]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set flip 0
    } elseif {[regexp {^INV} $master]} {
      set flip 1
    } else {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend result {*}[buffer_tree [$output getNet] [expr {$polarity ^ $flip}]]
      }
    }
  }
  return $result
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The net of a buffer tree at a given polarity that comes nearest to a point, as the
# distance to its nearest cell, with the net. Hold-cell nets are passed over, since the
# hold cell's weak output would carry the new wire.
proc nearest_net {root polarity point} {
  set best ""
  set best_distance 0
  foreach {net net_polarity} [buffer_tree $root] {
    if {$net_polarity != $polarity} continue
    if {[regexp {^HB} [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
      set gap [distance [centre [$iterm getInst]] $point]
      if {$best eq "" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} { error "e2: [$root getName] has no net at polarity $polarity" }
  return [list $best_distance $best]
}

# Spare cells and their tie nets are held against repair since the base revision; the
# hold is lifted for the edit and put back after it.
proc connect {inst pin net} {
  global touched held
  foreach object [list $inst $net [[$inst findITerm $pin] getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}

set flop [$block findInst $source_flop]
if {$flop eq "NULL"} { error "e2: no register $source_flop" }
set drop_n [[$flop findITerm QN] getNet]
set load [$block findInst $load_inst]
if {$load eq "NULL"} { error "e2: no cell $load_inst" }
set load_term [$load findITerm $load_pin]
set old_net [$load_term getNet]
set tree [buffer_tree $drop_n]
set at [lsearch -exact $tree $old_net]
if {$at < 0 || [lindex $tree [expr {$at + 1}]] != 0} {
  error "e2: $load_inst/$load_pin is not on the QN side of $source_flop"
}

# SPARE MODULE
# The module with a free flop and inverter that adds the least wire: from its inverter
# to the nearest cell of stage_drop's QN side, and from its flop to the adder's inverter.
proc free_inverter {module} {
  set block [ord::get_db_block]
  foreach role {inv0 inv1} {
    set inst [$block findInst u_spare_${module}_$role]
    if {$inst ne "NULL" && [[$inst findITerm Y] getNet] eq "NULL"} { return $inst }
  }
  return ""
}

set best ""
foreach inst [$block getInsts] {
  if {![regexp {^u_spare_([a-z0-9]+)_flop$} [$inst getName] -> module]} continue
  if {[[[$inst findITerm D] getNet] getName] ne "u_spare_${module}_lo"} continue
  set inverter [free_inverter $module]
  if {$inverter eq ""} continue
  lassign [nearest_net $drop_n 0 [centre $inverter]] tap_distance tap
  set load_distance [distance [centre $inst] [centre $load]]
  set cost [expr {$tap_distance + $load_distance + [distance [centre $inst] [centre $inverter]]}]
  if {$best eq "" || $cost < [lindex $best 0]} {
    set best [list $cost $module $inst $inverter $tap $tap_distance $load_distance]
  }
}
if {$best eq ""} { error "e2: no spare flop with a free inverter" }
lassign $best cost module spare_flop spare_inverter tap tap_distance load_distance
set chain_net [[$spare_flop findITerm QN] getNet]
puts [format "e2: module %s, flop %s, inverter %s, tap %s at %.2f um, load %s/%s at %.2f um, %.2f um in all" \
  $module [$spare_flop getName] [$spare_inverter getName] [$tap getName] [expr {$tap_distance / double($dbu)}] \
  $load_inst $load_pin [expr {$load_distance / double($dbu)}] [expr {$cost / double($dbu)}]]

set touched {}
set held {}
set d_net [odb::dbNet_create $block e2_stage_drop_d]
$d_net setSigType SIGNAL
connect $spare_inverter A $tap
connect $spare_inverter Y $d_net
connect $spare_flop D $d_net
$load_term disconnect
$load_term connect $chain_net
lappend touched $old_net $chain_net
foreach object [lsort -unique $held] { $object setDoNotTouch 1 }
puts "e2: $load_inst/$load_pin from [$old_net getName] to [$chain_net getName] ([$spare_flop getName]/QN)"

# ROUTE
# Only the changed nets lose their wires; the router then routes them and may move
# neighbouring wires, which stays a metal-only change.
if {[info exists ::env(ROUTE_RULES_HOOK)] && $::env(ROUTE_RULES_HOOK) ne ""} {
  source $::env(ROUTE_RULES_HOOK)
}
set_routing_layers -signal M2-M7 -clock M4-M7
set touched [lsort -unique $touched]
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# A changed net over 90% of the ECO revision's 120 ps on the estimate stops the stage;
# the trial has no spare buffer step.
estimate_parasitics -global_routing
set_max_transition 108 [current_design]
with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+108\.0\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
  set term [$block findITerm $pin]
  if {$term ne "NULL" && [lsearch -exact $touched [$term getNet]] >= 0} {
    error "e2: $pin on changed net [[$term getNet] getName] is over 108 ps on the estimate"
  }
}

detailed_route -output_drc $out_dir/e2_route_drc.rpt -verbose 1

# CELLS UNCHANGED
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
    puts "e2: cell $name changed"
    incr moved
  }
}
if {$moved > 0 || [dict size $placed] != [llength [$block getInsts]]} {
  error "e2: $moved cells changed, added or removed; the trial must be metal-only"
}

# CHANGE LIST
set stream [open $out_dir/e2_changes.txt w]
puts $stream "module $module"
puts $stream "flop [$spare_flop getName] D [$d_net getName] QN [$chain_net getName]"
puts $stream "inverter [$spare_inverter getName] A [$tap getName] Y [$d_net getName]"
puts $stream "load $load_inst/$load_pin [$old_net getName] [$chain_net getName]"
puts $stream [format "distance tap %.2f load %.2f" [expr {$tap_distance / double($dbu)}] [expr {$load_distance / double($dbu)}]]
foreach net $touched { puts $stream "net [$net getName]" }
close $stream

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# TRIAL REVISION
routed_timing e2_after
set spare_name [$spare_flop getName]
report_checks -path_delay max -scene slow -through [get_pins $spare_name/D] -format full_clock_expanded -fields {slew cap} -digits 1 > $out_dir/e2_register_setup.rpt
report_checks -path_delay max -scene slow -from [get_cells $spare_name] -format full_clock_expanded -fields {slew cap} -digits 1 >> $out_dir/e2_register_setup.rpt
report_checks -path_delay min -scene fast -through [get_pins $spare_name/D] -format full_clock_expanded -digits 1 > $out_dir/e2_register_hold.rpt
report_checks -path_delay min -scene fast -from [get_cells $spare_name] -format full_clock_expanded -digits 1 >> $out_dir/e2_register_hold.rpt
set stream [open $out_dir/e2_register_slew.rpt w]
foreach pin [list $spare_name/D $spare_name/QN $load_inst/$load_pin] {
  with_output_to_variable text { report_slews -scene slow -digits 1 $pin }
  puts $stream $text
}
close $stream
