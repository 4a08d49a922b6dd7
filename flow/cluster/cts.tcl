source [file join [file dirname [info script]] corners.tcl]
set out_dir $::env(OUT_DIR)
set block [ord::get_db_block]

# The flow times scan_en as a live input, so that its buffer tree and the shift paths
# are repaired. Sign-off's functional mode holds it at 0.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The table SRAMs are taken off the clock net and hung on the register tree once it
# stands, as in the lane. The lanes stay on it: the tree builder balances their clock
# pins against the spine's registers with the tree latency of the lane's timing view.
set srams {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  [$inst findITerm clk] disconnect
  lappend srams $inst
}

# CLOCK TREE
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
  -max_skew 40 -max_slew 50
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_sinks tree

# SRAM TAPS
# Each SRAM gets a driver of its own above its pin channel, fed from the tree net that
# clocks it nearest 15 ps ahead of the spine registers' mean at SS (at most 30 ps early,
# counted in the skew), which spares hold cells on its inputs.
lassign [sink_classes] registers
lassign [spread [lmap pin $registers {clock_arrival $pin slow}]] low high mean

# Only the buffers of the free-running tree are taken, never a branch behind a clock gate.
set taps {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || ![string match BUF* [[[$term getInst] getMaster] getName]]} continue
    set inst [$term getInst]
    set output [$inst findITerm Y]
    lappend nets [$output getNet]
    set time [clock_arrival [get_pins [$inst getName]/Y] slow]
    if {$time eq "" || $time < $mean - 110 || $time > $mean - 30} continue
    foreach tap [[$output getNet] getITerms] { lappend taps [list [$output getNet] $time {*}[$tap getAvgXY]] }
  }
}

create_ndr -name sram_clock -width *2 -spacing *2

set dbu [$block getDbUnitsPerMicron]
set index 0
foreach inst $srams {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set x [expr {$pin_x / double($dbu)}]
  if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
    set mouth_y [$box yMax]
    set y [expr {$mouth_y / double($dbu) + 1.0}]
  } else {
    set mouth_y [$box yMin]
    set y [expr {$mouth_y / double($dbu) - 1.0}]
  }
  set distances {}
  foreach tap $taps {
    lassign $tap net time found tap_x tap_y
    set distance [expr {abs($tap_x - $pin_x) + abs($tap_y - $mouth_y)}]
    if {![dict exists $distances $net] || $distance < [dict get $distances $net]} { dict set distances $net $distance }
  }
  set nearest [lsort -integer -stride 2 -index 1 $distances]
  $pin connect [lindex $nearest 0]
  set driver [insert_buffer -net [[lindex $nearest 0] getName] -load_pins [list [$inst getName]/clk] \
    -buffer_cell BUFx16f_ASAP7_75t_L -location [list $x $y] -buffer_name sram_clkbuf_$index -net_name sram_clk_$index]
  set input [[$block findInst [$driver getName]] findITerm A]
  assign_ndr -ndr sram_clock -net [[$pin getNet] getName]
  incr index

  # Of the thirty nearest nets, keep the one that lands the SRAM nearest 15 ps early. The
  # placement estimate of a long tap is the least sure: one 136 um away was estimated at
  # -17 ps and came out at -36 ps once routed. Taps within 40 um are taken where one of
  # them lands the SRAM 0 to 30 ps early. At the table's east end none did (the best
  # came out 34 ps late, and 65 ps late once routed), so the farther ones are tried then.
  set near {}
  foreach {net distance} [lrange $nearest 0 59] {
    if {$distance <= 40 * $dbu} { lappend near $net $distance }
  }
  set chosen ""
  foreach candidates [list $near [lrange $nearest 0 59]] {
    foreach {net distance} $candidates {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set offset [expr {[clock_arrival [get_pins [$inst getName]/clk] slow] - $mean}]
      if {$chosen eq "" || abs($offset + 15) < abs($best_offset + 15)} {
        set chosen $net
        set best_offset $offset
        set best_distance $distance
      }
    }
    if {$chosen ne "" && $best_offset >= -30 && $best_offset <= 0} break
  }
  $input disconnect
  $input connect $chosen

  # A far tap's wire is split at the driver, which moves halfway along it, since 136 um
  # of wire into the buffer broke the 70 ps clock slew limit.
  if {$best_distance > 40 * $dbu} {
    set source [lindex [lmap term [$chosen getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
    lassign [$source getAvgXY] found source_x source_y
    set buffer [$block findInst [$driver getName]]
    $buffer setLocation [expr {($source_x + $pin_x) / 2}] [expr {($source_y + $mouth_y) / 2}]
    estimate_parasitics -placement
    set best_offset [expr {[clock_arrival [get_pins [$inst getName]/clk] slow] - $mean}]
  }
  if {$best_offset < -30 || $best_offset > 0} {
    puts [format "sram tap: %s is %+.1f ps from the mean at SS, out of the window" [$inst getName] $best_offset]
  }
  puts [format "sram tap: %s from %s, %.1f um away, %+.1f ps from the mean at SS" [$inst getName] [$chosen getName] \
    [expr {$best_distance / double($dbu)}] $best_offset]
}

# TAP NET LOADS
# A tap adds its driver's input and a wire to a net of the tree, whose other loads are
# buffers and clock gates under the SDC's 70 ps clock-path slew limit. Where the taps
# take a net's worst load over 60 ps at SS on the placement estimate, which leaves 10 ps
# for the routes, they move to a copy of the net's driver on the same input, placed
# among them, so that they keep about the arrival that chose them. A copy
# whose own net is still over the bound gives its east half to another copy, for at
# most three rounds.
set tap_slew_bound 60.0
proc load_slew {net} {
  set worst 0.0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set slew [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}
proc tap_inputs {net} {
  set inputs {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match sram_clkbuf_* [[$term getInst] getName]]} { lappend inputs $term }
  }
  return $inputs
}
proc net_driver {net} {
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { return [$term getInst] } }
  return ""
}
# Moves the tap inputs from the net that they are on to a new copy of its driver.
proc copy_driver {inputs} {
  set block [ord::get_db_block]
  set driver [net_driver [[lindex $inputs 0] getNet]]
  set index [llength [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] tap_clkbuf_*]]
  set copy [odb::dbInst_create $block [$driver getMaster] tap_clkbuf_$index]
  set net [odb::dbNet_create $block tap_clk_$index]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $net
  set xs {}
  set ys {}
  foreach term $inputs {
    lassign [$term getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    $term disconnect
    $term connect $net
  }
  $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $copy setPlacementStatus PLACED
  return $net
}
proc input_x {term} { lindex [$term getAvgXY] 1 }

set tap_nets [lsort -unique [lmap name [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] sram_clkbuf_*] {
  [[$block findInst $name] findITerm A] getNet }]]
estimate_parasitics -placement
for {set round 1} {$round <= 3} {incr round} {
  set over {}
  foreach net $tap_nets {
    set slew [load_slew $net]
    if {$slew > $tap_slew_bound} { lappend over $net $slew }
  }
  if {![llength $over]} break
  foreach {net slew} $over {
    set inputs [lsort -command {apply {{a b} { expr {[input_x $a] - [input_x $b]} }}} [tap_inputs $net]]
    if {[string match tap_clkbuf_* [[net_driver $net] getName]]} {
      if {[llength $inputs] < 2} continue
      set inputs [lrange $inputs [expr {[llength $inputs] / 2}] end]
    }
    set copy [copy_driver $inputs]
    lappend tap_nets $copy
    puts [format "tap loads: round %d, %s at %.1f ps, %d taps to %s" $round [$net getName] $slew [llength $inputs] [$copy getName]]
  }
  estimate_parasitics -placement
}

# A copy drives less than the net that it replaces, so its SRAMs come earlier. Each copy
# takes the size of buffer that lands its SRAMs nearest 15 ps ahead of the mean at SS,
# as the taps were chosen, within the bound.
proc tap_offsets {net} {
  lmap term [tap_inputs $net] {
    set sram_pin [lindex [lmap load [[[[$term getInst] findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} { set load } else continue }] 0]
    expr {[clock_arrival [get_pins [[$sram_pin getInst] getName]/clk] slow] - $::mean}
  }
}
foreach net $tap_nets {
  set driver [net_driver $net]
  if {![string match tap_clkbuf_* [$driver getName]]} continue
  set original [[$driver getMaster] getName]
  set best ""
  foreach master {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} {
    replace_cell [$driver getName] $master
    estimate_parasitics -placement
    set offsets [tap_offsets $net]
    set miss [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset + 15)} }]]
    set slew [expr {max([load_slew $net], [load_slew [[$driver findITerm A] getNet]])}]
    if {$slew <= $tap_slew_bound && ($best eq "" || $miss < [lindex $best 1])} { set best [list $master $miss] }
  }
  if {$best eq ""} {
    set best [list $original 0]
    puts "tap loads: [$net getName] is over the bound with every size, and keeps $original"
  }
  replace_cell [$driver getName] [lindex $best 0]
}
estimate_parasitics -placement
foreach net $tap_nets {
  set driver [net_driver $net]
  if {[llength [tap_inputs $net]]} {
    puts [format "tap loads: %s from %s, SRAMs at %s ps from the mean at SS" [$net getName] [[$driver getMaster] getName] \
      [join [lmap offset [tap_offsets $net] { format %+.1f $offset }] ", "]]
  }
  puts [format "tap loads: %s, %d taps, loads at %.1f ps at SS, its driver's input at %.1f ps" [$net getName] \
    [llength [tap_inputs $net]] [load_slew $net] [load_slew [[$driver findITerm A] getNet]]]
}

detailed_placement
estimate_parasitics -placement
report_sinks taps

# LANE CLOCK DELAY
# The lanes' candidate and result registers launch straight into the spine's entry
# registers, which the deeper spine tree clocks later, so those paths took most of the
# spine's hold cells. Each lane's clock pin gets drivers of its own until it lands at
# least 15 ps later at FF: two BUFx12f, about 19 ps at FF and 32 ps at SS. The setup of
# these paths had over 70 ps at SS, and a third driver (29 ps at FF) took the flat skew
# at SS from 63 to 78 ps for 360 fewer hold cells.
set lane_delay 15
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lma_lane"} continue
  set name [$inst getName]
  set before [clock_arrival [get_pins $name/clk] fast]
  set before_slow [clock_arrival [get_pins $name/clk] slow]
  set added 0
  while {[clock_arrival [get_pins $name/clk] fast] - $before < $lane_delay && $added < 6} {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    insert_buffer -net [[$pin getNet] getName] -load_pins [list $name/clk] -buffer_cell BUFx12f_ASAP7_75t_L \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name lane_clkbuf_${name}_$added -net_name lane_clk_${name}_$added
    estimate_parasitics -placement
    incr added
  }
  puts [format "lane clock: %s %d drivers, %+.1f ps at FF, %+.1f ps at SS" $name $added \
    [expr {[clock_arrival [get_pins $name/clk] fast] - $before}] [expr {[clock_arrival [get_pins $name/clk] slow] - $before_slow}]]
}
detailed_placement
estimate_parasitics -placement
report_sinks lane_delay

# SCAN CHAINS BY CLOCK LEAF
source [file join [file dirname [info script]] .. scan_leaves.tcl]
estimate_parasitics -placement

# PORT BUDGETS
# The SDC counts its port budgets from the registers' mean clock arrival once the tree
# stands, so it is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_stage tree

# REPAIR
# Slew is held to about 130 ps, under the 160 ps limit, so that a later cut of the limit
# costs few changes. Hold keeps 6 ps over the uncertainty at both corners.
repair_design -slew_margin 19
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6 -max_buffer_percent 15
detailed_placement
check_placement -verbose

# Legalizing moves some of the new cells; the repairs are run once more.
estimate_parasitics -placement
repair_design -slew_margin 19
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6 -max_buffer_percent 15
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scene slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/4_cts_setup.rpt
report_checks -path_delay min -scene fast -format full_clock_expanded -digits 1 > $out_dir/4_cts_hold.rpt
report_stage cts
report_sinks cts
report_hold_cells cts

write_db $out_dir/4_cts.odb
write_def $out_dir/4_cts.def
