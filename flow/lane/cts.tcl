source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] report.tcl]
set out_dir $::env(OUT_DIR)
set block [ord::get_db_block]

# The flow times scan_en as a live input, so that its buffer tree and the shift paths
# are repaired. Sign-off's functional mode holds it at 0.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M6 -clock M4-M6

# The platform's clock wire estimate is for M3. The tree is routed on M4 to M6 and is
# priced as M5.
set_wire_rc -clock -layer M5

# BANK CLOCK PINS
# The tree builder would put the banks on a tree of their own, clocked well ahead of the
# registers. They are taken off the clock net here and joined to the register tree after
# it is built.
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst findITerm clk] disconnect
  lappend banks $inst
}

# CLOCK TREE
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
  -max_skew 40 -max_slew 50
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BANK TAPS
# A bank's clock pin is at the top of the pair's channel, some 40 um above the nearest
# row. Each bank gets a driver of its own at the channel's mouth, fed from the tree net
# that clocks the bank nearest 15 ps ahead of the registers' mean at SS. A little early
# (at most 30 ps, counted in the skew) spares hold cells on the bank's inputs.
set registers [lmap pin [all_registers -edge_triggered -clock_pins] {
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
  set pin
}]
set times [lsearch -all -inline -not [lmap pin $registers {clock_arrival $pin slow}] {}]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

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
    if {$time eq "" || $time < $mean - 90 || $time > $mean - 35} continue
    foreach tap [[$output getNet] getITerms] { lappend taps [list [$output getNet] $time {*}[$tap getAvgXY]] }
  }
}

# The estimate prices the wire up the channel as M5 of double width, which came within
# 8 ps of the routed and extracted delay. The router keeps the least width there.
create_ndr -name bank_clock -width *2 -spacing *2

set dbu [$block getDbUnitsPerMicron]
set index 0
foreach inst $banks {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set x [expr {$pin_x / double($dbu)}]
  set y [expr {[[$inst getBBox] yMin] / double($dbu) - 1.0}]
  set distances {}
  foreach tap $taps {
    lassign $tap net time found tap_x tap_y
    set distance [expr {abs($tap_x - $pin_x) + abs($tap_y - [[$inst getBBox] yMin])}]
    if {![dict exists $distances $net] || $distance < [dict get $distances $net]} { dict set distances $net $distance }
  }
  set nearest [lsort -integer -stride 2 -index 1 $distances]
  $pin connect [lindex $nearest 0]
  set driver [insert_buffer -net [[lindex $nearest 0] getName] -load_pins [list [$inst getName]/clk] \
    -buffer_cell BUFx16f_ASAP7_75t_L -location [list $x $y] -buffer_name bank_clkbuf_$index -net_name bank_clk_$index]
  set input [[$block findInst [$driver getName]] findITerm A]
  assign_ndr -ndr bank_clock -net [[$pin getNet] getName]
  incr index

  # Of the twenty nearest nets, keep the one that lands the bank nearest 15 ps early.
  set chosen ""
  foreach {net distance} [lrange $nearest 0 39] {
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
  $input disconnect
  $input connect $chosen
  if {$best_offset < -30 || $best_offset > 0} {
    puts [format "bank tap: %s is %+.1f ps from the mean at SS, out of the window" [$inst getName] $best_offset]
  }
  puts [format "bank tap: %s from %s, %.1f um away, %+.1f ps from the mean at SS" [$inst getName] [$chosen getName] \
    [expr {$best_distance / double($dbu)}] $best_offset]
}
detailed_placement
estimate_parasitics -placement
report_insertion tree

# SCAN CHAINS BY CLOCK LEAF
source [file join [file dirname [info script]] .. scan_leaves.tcl]
source [file join [file dirname [info script]] .. scan_trace.tcl]
estimate_parasitics -placement

# PORT BUDGETS
# The SDC counts its port budgets from the registers' mean clock arrival once the tree
# stands, so it is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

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
report_hold_cells cts

write_db $out_dir/4_cts.odb
write_def $out_dir/4_cts.def
