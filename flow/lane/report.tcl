# STAGE REPORTS
set utilization_script [file join [file dirname [info script]] .. utilization.tcl]

# Mid-point of the early and late rising-clock arrival at a pin, in ps.
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}

# Insertion at the registers and the banks' offset from their mean, each corner.
proc report_insertion {stage} {
  set registers {}
  set banks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} { lappend banks $pin } else { lappend registers $pin }
  }
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set times [lmap pin $registers {clock_arrival $pin $scene}]
    set times [lsearch -all -inline -not $times {}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%s clock %s: registers %d, insertion %.1f to %.1f ps, mean %.1f, spread %.1f" $stage $scene \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    foreach pin $banks {
      set time [clock_arrival $pin $scene]
      if {$time eq ""} { puts "$stage clock $scene: [get_full_name $pin] has no clock"; continue }
      puts [format "%s clock %s: %s at %.1f ps, %+.1f from the mean" $stage $scene [get_full_name $pin] $time [expr {$time - $mean}]]
    }
  }
}

# Worst setup and hold slack of each corner, total negative slack, limits.
proc report_stage {stage} {
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach {kind delay} {setup max hold min} {
      with_output_to_variable text {report_checks -path_delay $delay -scene $scene -format slack_only -digits 1}
      set slack ""
      foreach line [split $text \n] {
        if {[llength $line] == 2 && [string is double -strict [lindex $line end]]} { set slack [lindex $line end] }
      }
      puts "$stage slack $scene $kind: $slack ps"
    }
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
  report_clock_skew -digits 1
  report_clock_latency -digits 1
  report_insertion $stage
  report_design_area
  source $::utilization_script
}

# Hold cells and buffers that hold repair added, and their share of the standard-cell area.
proc report_hold_cells {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set hold 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cells [expr {$cells + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  puts [format "%s hold cells: %d, %.1f um2 of %.1f um2 (%.2f%%)" $stage $count $hold $cells [expr {100 * $hold / $cells}]]
}
