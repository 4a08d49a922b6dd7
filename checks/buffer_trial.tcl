# SESSION
# The final database at both corners, timed as the flow's repairs time it, on
# placement estimates with scan_en live.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow $::env(LEVEL) corners.tcl]
set_thread_count 4
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# WIRE ESTIMATE
# WIRE_SCALE scales the signal wires' capacitance per micron from the platform's value,
# to stand in for an extraction that reads less than the flow's.
set scale [expr {[info exists ::env(WIRE_SCALE)] ? $::env(WIRE_SCALE) : 1.0}]
set stream [open $platform_dir/setRC.tcl]
regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $stream] -> resistance capacitance
close $stream
set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
estimate_parasitics -placement

set block [ord::get_db_block]
proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}
proc limits {label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts [format "buffer trial: %s, worst setup %.1f ps, %d slew, %d capacitance, %d fanout violations" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] $slew $cap $fanout]
}
limits "as built"
proc design_area {} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
      set total [expr {$total + [cell_area $inst]}]
    }
  }
  return $total
}
set start_area [design_area]

# REMOVAL
# Repair buffers are removed by name, as the placed cell classes name them. Inverter
# pairs stay, since only buffers can be removed.
set removed_names {}
if {$::env(REMOVE) ne "none"} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {[regexp {^(input|output|rebuffer|split|wire|load_slew|max_length)\d+$} [$inst getName]] &&
        [string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend candidates [$inst getName]
    }
  }
  set before [llength [$block getInsts]]
  remove_buffers [lmap name $candidates { get_cells $name }]
  foreach name $candidates {
    if {[$block findInst $name] eq "NULL"} { lappend removed_names $name }
  }
  puts "buffer trial: [llength $removed_names] of [llength $candidates] repair buffers removed"
  estimate_parasitics -placement
  limits "without them"
}

# REPAIR
set existing [dict create]
foreach inst [$block getInsts] { dict set existing [$inst getName] [[$inst getMaster] getName] }
repair_design
repair_timing -setup
estimate_parasitics -placement
limits "repaired again"

set added 0
set added_area 0.0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name]} {
    incr added
    set added_area [expr {$added_area + [cell_area $inst]}]
  } elseif {[dict get $existing $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts [format "buffer trial: removed %d, added back %d (%.1f um2), resized %d, cell area %+.1f um2, wire capacitance x%.3f" \
  [llength $removed_names] $added $added_area $resized [expr {[design_area] - $start_area}] $scale]
