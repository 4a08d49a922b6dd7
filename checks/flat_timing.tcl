source [file join [file dirname [info script]] flat_load.tcl]

set mode $::env(MODE)
if {![llength $lanes]} {
  puts "flat $mode $corner: FAIL no lane instance is linked"
  exit 1
}
set summary [open $::env(SUMMARY) w]
set misses {}

proc figure {name value} {
  puts $::summary "$name $value"
  puts [format "flat %s %s: %s %s" $::mode $::corner $name $value]
}

proc slack_of {text} {
  foreach line [split $text \n] {
    set line [regsub {\s*\((VIOLATED|MET)\)\s*$} $line ""]
    if {[string is double -strict [lindex $line end]]} { return [lindex $line end] }
  }
  return ""
}

# PARASITICS
# Drivers without parasitics that still have loads, such as a lane whose SPEF was not read.
# Unloaded outputs (an adder's spare carry) have no wire and are not counted.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr unannotated }
}
figure unannotated_nets $unannotated
if {$unannotated} { lappend misses "$unannotated loaded nets without parasitics" }

# SLACK
foreach {kind delay} {setup max hold min} {
  with_output_to_variable text {report_worst_slack -$delay -digits 1}
  set worst [slack_of $text]
  with_output_to_variable text {report_tns -$delay -digits 1}
  set total [slack_of $text]
  figure ${kind}_wns_ps $worst
  figure ${kind}_tns_ps $total
  if {$worst eq "" || $worst < 0} { lappend misses "$kind slack $worst ps" }
  puts "flat $mode $corner: worst $kind path"
  report_checks -path_delay $delay -fields {slew cap} -digits 1
}

# LANE CROSSINGS
# Paths that enter a lane through one of its inputs, and paths that leave it, with the
# scan chain's own ports apart from the functional ones.
set lane_pins [get_pins [lmap lane $lanes {string cat $lane /*}]]
set crossings {}
foreach {class filter} {data "!scan_*" scan "scan_in*" scan "scan_out*"} {
  foreach pin $lane_pins {
    set name [get_full_name $pin]
    set port [file tail $name]
    if {$port eq "clk" || ($filter eq "!scan_*" ? [string match scan_* $port] : ![string match $filter $port])} continue
    set direction [expr {[get_property $pin direction] eq "input" ? "into" : "out_of"}]
    dict lappend crossings "$class $direction" $name
  }
}
foreach {kind delay} {setup max hold min} {
  dict for {key pins} $crossings {
    lassign $key class direction
    with_output_to_variable text {report_checks -path_delay $delay -through [get_pins $pins] -format end -digits 1}
    set prefix [expr {$class eq "scan" ? "${kind}_scan" : $kind}]
    figure ${prefix}_${direction}_lane_ps [slack_of $text]
    puts "flat $mode $corner: worst $kind $class path [string map {_ { }} $direction] a lane"
    report_checks -path_delay $delay -through [get_pins $pins] -fields {slew cap} -digits 1
  }
}

# SRAM INPUTS
# The macros' own setup and hold checks, which the constraints derate by 10% at every
# corner as they do the macros' delays.
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "direction == input"]
foreach {kind delay} {setup max hold min} {
  with_output_to_variable text {report_checks -path_delay $delay -to $sram_inputs -format end -digits 1}
  figure ${kind}_into_sram_ps [slack_of $text]
  puts "flat $mode $corner: worst $kind path into an SRAM"
  report_checks -path_delay $delay -to $sram_inputs -fields {slew cap} -digits 1
}

# CLOCK-PATH SLEW
# The SDC's set_max_transition -clock_path limit, at every leaf pin of the clock network: the
# worst slew there, and the clock pins among the slew limit's violators.
set clock_pins [dict create]
set clock_slew 0.0
set clock_slew_pin ""
foreach pin [get_pins -hierarchical -filter "is_hierarchical == 0" *] {
  if {![sta::is_clock $pin]} continue
  dict set clock_pins [get_full_name $pin] 1
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $clock_slew} {
    set clock_slew $slew
    set clock_slew_pin [get_full_name $pin]
  }
}
with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
set clock_violators {}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
    if {[dict exists $clock_pins $name]} { lappend clock_violators "$name $slew ps (limit $limit)" }
  }
}
figure clock_pins [dict size $clock_pins]
figure clock_slew_max_ps [format %.1f $clock_slew]
figure clock_slew_violations [llength $clock_violators]
puts "flat $mode $corner: worst clock-path slew at $clock_slew_pin"
foreach violator [lrange $clock_violators 0 9] { puts "flat $mode $corner: clock-path slew over the limit at $violator" }
if {![dict size $clock_pins]} { lappend misses "no pin of the clock network found" }
if {[llength $clock_violators]} { lappend misses "[llength $clock_violators] clock pins over the SDC's slew limit" }

# FLAT INSERTION
# Each sink's arrival is the mid-point of its early and late rising edge, as the flow
# counts it, so the 5% derate itself is not taken as skew.
set times {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    lappend times [expr {($early + $late) / 2.0}] [get_full_name $pin]
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
set ranked [lsort -stride 2 -real -index 0 $times]
set values [lmap {time pin} $ranked {set time}]
set low [lindex $ranked 0]
set high [lindex $ranked end-1]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
figure sinks [llength $values]
figure unclocked_sinks [llength $unclocked]
figure insertion_min_ps [format %.1f $low]
figure insertion_max_ps [format %.1f $high]
figure insertion_mean_ps [format %.1f $mean]
figure skew_ps [format %.1f [expr {$high - $low}]]
puts "flat $mode $corner: earliest sink [lindex $ranked 1], latest [lindex $ranked end]"
foreach pin [lrange $unclocked 0 9] { puts "flat $mode $corner: no clock at $pin" }

# SRAM TAPS
# At SS an SRAM may be clocked at most 30 ps ahead of the mean of its own level's flops:
# a lane's banks against that lane's flops, the table against the spine's.
set level_times [dict create]
set srams {}
foreach {time pin} $ranked {
  set level [expr {[regexp {^(u_lane\d+)/} $pin -> lane] ? $lane : "spine"}]
  if {[string match *fakeram* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} {
    lappend srams $level $time $pin
  } else {
    dict lappend level_times $level $time
  }
}
set earliest ""
foreach {level time pin} $srams {
  set level_values [dict get $level_times $level]
  set offset [expr {$time - [tcl::mathop::+ {*}$level_values] / [llength $level_values]}]
  if {$earliest eq "" || $offset < [lindex $earliest 0]} { set earliest [list $offset $pin] }
}
figure sram_tap_min_ps [format %.1f [lindex $earliest 0]]
puts "flat $mode $corner: earliest SRAM [lindex $earliest 1]"
if {$corner eq "slow" && [lindex $earliest 0] < -30} {
  lappend misses "SRAM [lindex $earliest 1] clocked [format %.1f [expr {-[lindex $earliest 0]}]] ps ahead of its level's flops"
}

if {[llength $unclocked]} { lappend misses "[llength $unclocked] sinks without a clock" }
if {$high > 595} { lappend misses "insertion [format %.1f $high] ps over 595" }
if {$high - $low > 100} { lappend misses "skew [format %.1f [expr {$high - $low}]] ps over 100" }

# VERDICT
figure misses [llength $misses]
close $summary
foreach miss $misses { puts "flat $mode $corner: FAIL $miss" }
if {[llength $misses]} { exit 1 }
puts "flat $mode $corner: PASS"
