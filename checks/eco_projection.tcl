source [file join [file dirname [info script]] flat_load.tcl]

set list [open $::env(ECO_LIST) w]

# The lane is one block placed four times, so its items are kept by their name inside
# the lane, and a fix found in two copies counts once.
proc level_of {name} {
  if {![llength $::lanes]} { return [list lane $name] }
  if {[regexp {^(u_lane[0-9]+)/(.*)$} $name -> lane local]} { return [list lane $local] }
  list cluster $name
}

# INSTANCES
# Fill, decap and taps are left out of a level's count.
set counts {lane 0 cluster 0}
foreach cell [get_cells *] {
  if {[regexp {^(FILLER|DECAP|TAPCELL|lma_lane)} [get_property $cell ref_name]]} continue
  set name [get_full_name $cell]
  if {![llength $lanes] || [string match [lindex $lanes 0]/* $name]} {
    dict incr counts lane
  } elseif {![string match u_lane*/* $name]} {
    dict incr counts cluster
  }
}
dict for {level count} $counts { if {$count} { puts $list "instances $level $count" } }

# SLEW
# Every pin over its limit, counted once a net.
with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
set nets {}
foreach line [split $text \n] {
  if {![string match *VIOLATED* $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq ""} { set pin [get_ports -quiet [lindex $line 0]] }
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  dict set nets [get_full_name $net] 1
}
foreach net [dict keys $nets] { puts $list "slew $corner [join [level_of $net]]" }

# HOLD
with_output_to_variable text {report_checks -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 1}
foreach line [split $text \n] {
  if {![string match *VIOLATED* $line]} continue
  puts $list "hold $corner [join [level_of [lindex $line 0]]]"
}
close $list
puts "eco $corner: [dict size $nets] nets over the transition limit"
report_worst_slack -min -digits 1
