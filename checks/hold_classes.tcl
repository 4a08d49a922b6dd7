# SESSION
# The routed database is read at the fast corner with the sign-off parasitics. scan_en
# is left live, as the flow's repair saw it.
set level $::env(LEVEL)
set ::clock_tree_built 1
set ::env(CORNERS) fast
if {$level eq "cluster"} {
  source [file join [file dirname [info script]] .. flow cluster corners.tcl]
} else {
  source [file join [file dirname [info script]] .. flow lane corners.tcl]
  source [file join [file dirname [info script]] .. flow lane report.tcl]
}
set_thread_count 4
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set listing [expr {[info exists ::env(LISTING)] ? [open $::env(LISTING) w] : ""}]

# PIN KINDS
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} { return port }
  set master [get_property [$pin instance] ref_name]
  if {$master eq "lma_lane"} { return lane }
  if {[string match fakeram* $master]} { return sram }
  return cell
}

# Early clock arrival at a pin, as a hold check launches on it.
proc early_arrival {pin} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):} $text -> early]} { return "" }
  return $early
}

proc is_hold_cell {inst} {
  expr {[regexp {^hold\d+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}

# The first matching rule names the class. Scan links come first, because a chain runs
# through lanes and ports alike.
proc path_class {start end} {
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $end]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set end_pin [lindex [split $end_name /] end]
  set start_pin [lindex [split $start_name /] end]
  if {($end_kind eq "cell" && $end_pin eq "SI") || ($end_kind eq "port" && [string match scan_out* $end_name]) ||
      ($end_kind eq "lane" && [string match scan_in* $end_pin]) ||
      ($start_kind eq "lane" && [string match scan_out* $start_pin])} {
    return "scan links"
  }
  if {$start_kind eq "lane" && $end_kind in {cell sram}} { return "lane to spine" }
  if {$end_kind eq "lane" && $start_kind in {cell port}} { return "spine to lane" }
  if {$end_kind eq "sram" && $start_kind eq "cell"} { return "SRAM inputs" }
  if {$start_kind eq "port" || $end_kind eq "port"} { return "port paths" }
  if {$start_kind eq "cell" && $end_kind eq "cell"} { return "internal" }
  return ""
}

# HOLD CELLS
# Each cell is given the worst min path through its input. The delay of every hold cell
# on that path, taken from input to output arrival, is added back to estimate the slack
# that the path had before repair.
set failures 0
set classes {}
set seen 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  incr seen
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set ends [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 1]
  if {![llength $ends]} {
    puts "hold classes: $name has no min path through its input"
    incr failures
    continue
  }
  set end [lindex $ends 0]
  set class [path_class [$end startpoint] [$end endpoint]]
  if {$class eq ""} {
    puts "hold classes: $name on [get_full_name [$end startpoint]] to [get_full_name [$end endpoint]] matches no class"
    incr failures
    continue
  }

  set points [$end points]
  if {[get_full_name [[lindex $points 0] pin]] eq [get_full_name [$end endpoint]]} { set points [lreverse $points] }
  set padding 0.0
  set on_path 0
  set previous ""
  set start ""
  set launch ""
  foreach point $points {
    set pin [$point pin]
    if {$start eq "" && [get_full_name $pin] eq [get_full_name [$end startpoint]]} {
      set start [expr {[$point arrival] * 1e12}]
      set launch $start
    }
    if {![$pin is_top_level_port] && $previous ne "" && ![[$previous pin] is_top_level_port] &&
        [get_full_name [$pin instance]] eq [get_full_name [[$previous pin] instance]] &&
        [is_hold_cell [$block findInst [get_full_name [$pin instance]]]]} {
      set padding [expr {$padding + [$point arrival] - [$previous arrival]}]
      incr on_path
    }
    set previous $point
  }
  # The path's points begin at the start pin, so the launching clock pin is looked up on
  # its own (a lane output carries the lane's clock-to-output arc in its view).
  if {[pin_kind [$end startpoint]] ne "port"} {
    set launcher [get_full_name [[$end startpoint] instance]]
    if {![info exists launch_clock($launcher)]} {
      set clock_pin [get_pins -quiet $launcher/CLK]
      if {$clock_pin eq ""} { set clock_pin [get_pins -quiet $launcher/clk] }
      set launch_clock($launcher) [expr {$clock_pin eq "" ? "" : [early_arrival $clock_pin]}]
    }
    set launch $launch_clock($launcher)
    if {$launch eq ""} {
      puts "hold classes: $name starts at $launcher, which has no clock arrival"
      incr failures
      continue
    }
  }
  set slack [expr {[$end slack] * 1e12}]
  set before [expr {$slack - $padding * 1e12}]
  set capture [expr {[$end target_clk_delay] * 1e12}]
  set crpr [expr {[$end check_crpr] * 1e12}]

  dict update classes $class row {
    dict incr row count
    dict incr row named [regexp {^hold\d+$} $name]
    dict set row area [expr {([dict exists $row area] ? [dict get $row area] : 0.0) + $area}]
    dict lappend row before $before
    dict lappend row slack $slack
    dict lappend row launch $launch
    dict lappend row start $start
    dict lappend row capture $capture
    dict lappend row cells $on_path
  }
  if {$listing ne ""} {
    puts $listing [format "%s %s %.3f %s %s %s %.1f %.1f %d %.1f %.1f %.1f %.1f" $name [$master getName] $area \
      [string map {" " _} $class] [get_full_name [$end startpoint]] [get_full_name [$end endpoint]] \
      $slack $before $on_path $launch $start $capture $crpr]
  }
}
if {$listing ne ""} { close $listing }

# SUMMARY
proc median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

puts [format "%-14s %6s %8s %9s %9s %13s %11s %11s %11s %11s" class cells hold<N> "area um2" "cells/path" "slack w/o ps" "slack ps" \
  "launch ps" "start ps" "capture ps"]
set total 0
set total_area 0.0
foreach class {"lane to spine" "spine to lane" "scan links" "SRAM inputs" "port paths" "internal"} {
  if {![dict exists $classes $class]} {
    puts [format "%-14s %6d %8d %9.1f" $class 0 0 0.0]
    continue
  }
  set row [dict get $classes $class]
  incr total [dict get $row count]
  set total_area [expr {$total_area + [dict get $row area]}]
  puts [format "%-14s %6d %8d %9.1f %9.1f %13.1f %11.1f %11.1f %11.1f %11.1f" $class [dict get $row count] [dict get $row named] \
    [dict get $row area] \
    [mean [dict get $row cells]] [median [dict get $row before]] [median [dict get $row slack]] \
    [mean [dict get $row launch]] [mean [dict get $row start]] [mean [dict get $row capture]]]
}
puts [format "%-14s %6d %8s %9.1f" total $total "" $total_area]
puts "Slacks are medians at the fast corner. Launch and capture are mean clock arrivals at the clock"
puts "pins, and start is the mean data arrival at the start point (a lane output includes the lane's"
puts "clock-to-output arc)."

# SCAN LINKS
# Every flop's scan input, padded or not, to compare the links that carry hold cells
# with those that do not.
set links {padded {} bare {}}
foreach pin [get_pins -quiet -hierarchical */SI] {
  set ends [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  if {![llength $ends]} continue
  set end [lindex $ends 0]
  if {[pin_kind [$end startpoint]] ne "cell"} continue
  set padded 0
  foreach point [$end points] {
    set point_pin [$point pin]
    if {![$point_pin is_top_level_port] && [is_hold_cell [$block findInst [get_full_name [$point_pin instance]]]]} {
      set padded 1
    }
  }
  set launcher [get_full_name [[$end startpoint] instance]]
  if {![info exists launch_clock($launcher)]} {
    set launch_clock($launcher) [early_arrival [get_pins $launcher/CLK]]
  }
  set skew [expr {[$end target_clk_delay] * 1e12 - $launch_clock($launcher) + [$end check_crpr] * 1e12}]
  dict lappend links [expr {$padded ? "padded" : "bare"}] [list [expr {[$end slack] * 1e12}] $skew]
}
foreach kind {padded bare} {
  set rows [dict get $links $kind]
  if {![llength $rows]} continue
  set late 0
  foreach row $rows { if {[lindex $row 1] > 10.0} { incr late } }
  puts [format "scan links %s: %d, median slack %.1f ps, median skew after pessimism removal %.1f ps, %d over 10 ps" \
    $kind [llength $rows] [median [lmap row $rows {lindex $row 0}]] [median [lmap row $rows {lindex $row 1}]] $late]
}

if {$level eq "cluster"} {
  report_sinks hold
}

if {$seen == 0} {
  puts "hold classes: no hold cells in the design"
  incr failures
}
if {$failures} {
  puts "hold classes: FAIL ($failures failures)"
  exit 1
}
puts "hold classes: PASS ($total cells classified)"
