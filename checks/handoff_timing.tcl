# HAND-OFF SESSION
# One mode and corner a session, from the hand-off folder alone: its netlist, SPEF and
# resolved SDC, and for the cluster the lane's hand-off LEF and Liberty. The kit's
# LEFs and libraries are the only other files read.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set folder $::env(HANDOFF)
set top $::env(DESIGN_TOP)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef

set lib_dir $platform_dir/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach {group release} {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
if {[info exists ::env(LANE_HANDOFF)]} {
  read_lef $::env(LANE_HANDOFF)/lma_lane.lef
  read_liberty $::env(LANE_HANDOFF)/lma_lane_$corner.lib
}

read_verilog $folder/$top.v
link_design $top

# The timing tool's own settings, where its defaults time otherwise than sign-off.
if {[info exists ::env(TIMING_HOOK)] && $::env(TIMING_HOOK) ne ""} {
  source $::env(TIMING_HOOK)
}

# With SIGNOFF_SPEF the sign-off run's own extraction stands in for the hand-off's.
if {[info exists ::env(SIGNOFF_SPEF)]} {
  read_spef $::env(SIGNOFF_SPEF)
} else {
  read_spef $folder/${top}_$corner.spef
}

# With SDC a constraints file of the project stands in for the resolved one; its helper
# finds the reference register on the tree.
if {[info exists ::env(SDC)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
} else {
  read_sdc $folder/sdc/${top}_$::env(MODE)_$corner.sdc
}

# FIGURES
proc slack_of {delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -format slack_only -digits 2]
  foreach line [split $text \n] {
    if {[llength $line] == 2 && [string is double -strict [lindex $line end]]} { return [lindex $line end] }
  }
  return ""
}
set summary [open $::env(SUMMARY) w]
foreach {name delay} {setup_ps max hold_ps min} {
  set slack [slack_of $delay]
  if {$slack eq ""} {
    puts "handoff $top $::env(MODE) $corner: FAIL no $name slack"
    exit 1
  }
  puts $summary "$name $slack"
  puts "handoff $top $::env(MODE) $corner: $name $slack"
}
close $summary

# PORT SLACK
# Each port's worst setup and hold, and the reference register's early and late clock
# arrival where the constraints name one, for comparing two forms of the same budgets.
if {[info exists ::env(PORT_SLACK)]} {
  set stream [open $::env(PORT_SLACK) w]
  puts $stream "port\tdirection\tsetup\thold"
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $stream [join [list [get_full_name $port] [get_property $port direction] [get_property $port slack_max] \
      [get_property $port slack_min]] \t]
  }
  close $stream
  if {[info commands at_mean_arrival] ne ""} {
    set clock [get_name [lindex [all_clocks] 0]]
    set reference [lindex [at_mean_arrival $clock] end]
    with_output_to_variable arrival [list report_arrival -digits 6 $reference]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
      puts "handoff $top $::env(MODE) $corner: FAIL no arrival at the reference register"
      exit 1
    }
    puts "reference [get_full_name $reference] $early $late"
  }
}
