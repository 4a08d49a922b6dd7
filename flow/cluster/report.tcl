# CLOCK SINKS BY CLASS
# The spine's registers, the table SRAMs and the lanes' clock pins. A lane's own flops are
# clocked later by its clock tree latency, which its timing view gives for each corner.

# Early and late tree latency of the lane view at a clock pin slew, in ps.
proc lane_latency {corner slew} {
  set stream [open $::env(LANE_VIEWS)/lma_lane_$corner.lib]
  set text [read $stream]
  close $stream
  set result {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
    set at [expr {[string first "cell_rise(" $text $at] + 10}]
    set template [string range $text $at [expr {[string first ")" $text $at] - 1}]]
    set at [expr {[string first "values(\"" $text $at] + 8}]
    set values [string range $text $at [expr {[string first "\"" $text $at] - 1}]]
    set from [string first "lu_table_template($template)" $text]
    set from [expr {[string first "index_1(\"" $text $from] + 9}]
    set index [split [string range $text $from [expr {[string first "\"" $text $from] - 1}]] ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set low [lindex $index [expr {$i - 1}]]
      set high [lindex $index $i]
      if {$slew <= $high} {
        set share [expr {($slew - $low) / double($high - $low)}]
        set value [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    lappend result $value
  }
  return $result
}

proc clock_slew {pin scene} {
  with_output_to_variable text {report_slews -scene $scene -digits 3 $pin}
  set slew 0.0
  foreach {match value} [regexp -all -inline {[\^v]\s+([0-9.]+)} $text] { set slew [expr {max($slew, $value)}] }
  return $slew
}

proc sink_classes {} {
  set registers {}
  set srams {}
  set lanes {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match fakeram* $master]} {
      lappend srams $pin
    } elseif {$master eq "lma_lane"} {
      lappend lanes $pin
    } else {
      lappend registers $pin
    }
  }
  foreach inst [get_cells -filter "ref_name == lma_lane" *] {
    set pin [get_pins [get_full_name $inst]/clk]
    if {[lsearch $lanes $pin] < 0} { lappend lanes $pin }
  }
  return [list $registers $srams $lanes]
}

proc spread {times} {
  set times [lsearch -all -inline -not $times {}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean [llength $times]
}

proc report_sinks {stage} {
  lassign [sink_classes] registers srams lanes
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    lassign [spread [lmap pin $registers {clock_arrival $pin $scene}]] low high mean count
    puts [format "%s sinks %s: spine registers %d, insertion %.1f to %.1f ps, mean %.1f, spread %.1f" \
      $stage $scene $count $low $high $mean [expr {$high - $low}]]
    set flat_low $low
    set flat_high $high
    foreach pin $lanes {
      set time [clock_arrival $pin $scene]
      if {$time eq ""} { puts "$stage sinks $scene: [get_full_name $pin] has no clock"; continue }
      lassign [lane_latency $scene [clock_slew $pin $scene]] early late
      set flat_low [expr {min($flat_low, $time + $early)}]
      set flat_high [expr {max($flat_high, $time + $late)}]
      puts [format "%s sinks %s: %s at %.1f ps, lane flops at %.1f to %.1f (%+.1f from the spine mean)" $stage $scene \
        [get_full_name $pin] $time [expr {$time + $early}] [expr {$time + $late}] [expr {$time + $late - $mean}]]
    }
    set sram_low ""
    set sram_high ""
    foreach pin $srams {
      set time [clock_arrival $pin $scene]
      if {$time eq ""} { puts "$stage sinks $scene: [get_full_name $pin] has no clock"; continue }
      set offset [expr {$time - $mean}]
      if {$sram_low eq "" || $offset < $sram_low} { set sram_low $offset }
      if {$sram_high eq "" || $offset > $sram_high} { set sram_high $offset }
      set flat_low [expr {min($flat_low, $time)}]
      set flat_high [expr {max($flat_high, $time)}]
    }
    if {$sram_low ne ""} {
      puts [format "%s sinks %s: table SRAMs %+.1f to %+.1f ps from the spine mean" $stage $scene $sram_low $sram_high]
    }
    puts [format "%s sinks %s: every flop and SRAM %.1f to %.1f ps, flat skew %.1f" $stage $scene \
      $flat_low $flat_high [expr {$flat_high - $flat_low}]]
  }

  # Clock slew at the spine's register pins, typical corner excluded where it is not loaded.
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set worst 0.0
    foreach pin [concat $registers $srams $lanes] { set worst [expr {max($worst, [clock_slew $pin $scene])}] }
    puts [format "%s sinks %s: clock slew at most %.1f ps" $stage $scene $worst]
  }
}
