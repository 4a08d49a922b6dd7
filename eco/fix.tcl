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

# ECO REVISION BEFORE THE FIX
routed_timing fix_before

# CELLS AS BUILT
# Every cell, fill included, must keep its master, place and orientation.
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# THE EDIT
# Equivalence of the ECO netlist against the patched synthesis finds the report
# register's match and rule bits changed. Their cones meet each way's valid bit
# (meta_held bit 16w+15) at one compare gate; the metadata read-back takes the same
# flop through other gates and is left alone. The gate pin now gets
# the valid bit cleared when the length field (bits 16w+14 to 16w+11) is under 3:
#   p = NAND2(l3_n, l2_n), q = NOR2(l1_n, l0_n), v = INV(valid_n),
#   valid_n' = OAI22(p, q, v, 0)
# where every input is at its flop's QN polarity (the _n names). Release 1.2 took the
# length bits at true polarity, which the release 1.3 layout has only on a few loaded
# INVx1 branches, and those taps broke the transition limit.
# The compare gate is found by its fan-out: of the logic cells that the valid bit
# reaches through buffers, it is the one whose cone ends on the report stage's
# registers (a scan link to the next flop is passed over).
# Synthesis numbers its cells afresh on every change of the RTL, and setup repair
# may swap a gate's equivalent inputs, so no name or pin is written down.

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

proc flop_output {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "fix: no register $name" }
  return [[$inst findITerm QN] getNet]
}

# Registers and macros that a cell's outputs reach through logic.
proc cone_registers {inst} {
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  set registers {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set next [$iterm getInst]
        if {[dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        set master [$next getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          lappend registers [$next getName]
        } else {
          lappend queue $next
        }
      }
    }
    if {[dict size $seen] > 5000} { error "fix: the cone of [$inst getName] passes 5000 cells" }
  }
  return $registers
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net of a buffer tree at a given polarity that comes nearest to a point, as the
# distance from the point to the nearest cell on the net, with the net. Nets that a
# hold cell drives are passed over, since its weak output would carry the new wire.
# Nets with a strong driver and under 60 ps of slew at SS come first, then nets with a
# strong driver, then any: on the release 1.3 layout a tap on a loaded INVx1 reached
# 331 ps, and taps on flop outputs broke the limit too.
proc driver_slew {net} {
  global driver_slews
  set name [$net getName]
  if {![info exists driver_slews($name)]} {
    set output [$net getFirstOutput]
    set driver_slews($name) [clock_slew [get_pins [[$output getInst] getName]/[[$output getMTerm] getName]] slow]
  }
  return $driver_slews($name)
}

proc nearest_net {root polarity x y} {
  foreach pass {fast strong any} {
    set best ""
    set best_distance 0
    foreach {net net_polarity} [buffer_tree $root] {
      if {$net_polarity != $polarity} continue
      if {[regexp {^HB} [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
      set driver_master [[[$net getFirstOutput] getInst] getMaster]
      set weak [regexp {^SDFH|x1_|xp[0-9]+_} [$driver_master getName]]
      if {$pass eq "fast" && ([driver_slew $net] > 60.0 || $weak)} continue
      if {$pass eq "strong" && $weak} continue
      foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} { return [list $best_distance $best] }
  }
  error "fix: [$root getName] has no net at polarity $polarity"
}

# SPARE MODULES
# A module is the set of u_spare_<module>_<cell> instances, placed at the centre of its
# AOI22. A way takes its four cells from one module, the one with the least wire to
# add to the valid bit and the four length bits, each to the nearest cell of the net
# that is tapped, with the wire to the compare gate counted at a quarter. The taps hang
# on weak flop outputs and short wires, and the module's own output, which a spare
# buffer can take, drives the long wire. Cells split over two modules left an x1
# output driving the wire between them, at up to 178 ps of transition.
set modules [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_spare_([a-z0-9]+)_([a-z0-9]+)$} [$inst getName] -> module cell]} continue
  dict set modules $module $cell $inst
}
set module_places [dict create]
dict for {module cells} $modules {
  dict set module_places $module [centre [dict get $cells aoi]]
}

proc free_cell {module kinds} {
  global modules
  foreach kind $kinds {
    if {[dict exists $modules $module $kind]} { return $kind }
  }
  return ""
}

proc best_modules {roots x y} {
  global modules module_places
  set places $module_places
  set output {}
  set input {}
  dict for {module cells} $modules {
    lassign [dict get $places $module] mx my
    if {[free_cell $module oai] ne "" && [free_cell $module {inv0 inv1}] ne ""} {
      lassign [nearest_net [lindex $roots 0] 0 $mx $my] distance net
      lappend output [list $module [expr {0.25 * (abs($mx - $x) + abs($my - $y)) + $distance}] $net]
    }
    if {[free_cell $module {nor0 nor1}] ne "" && [free_cell $module {nand0 nand1}] ne ""} {
      set cost 0
      set taps {}
      foreach {root polarity} [lrange $roots 2 end] {
        lassign [nearest_net $root $polarity $mx $my] distance net
        set cost [expr {$cost + $distance}]
        lappend taps $net
      }
      lappend input [list $module $cost $taps]
    }
  }
  set best ""
  foreach first $output {
    lassign $first first_module first_cost valid_tap
    lassign [dict get $places $first_module] fx fy
    foreach second $input {
      lassign $second second_module second_cost taps
      lassign [dict get $places $second_module] sx sy
      if {$first_module ne $second_module} continue
      set cost [expr {$first_cost + $second_cost + abs($fx - $sx) + abs($fy - $sy)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $first_module $second_module [list $valid_tap {*}$taps]]
      }
    }
  }
  if {$best eq ""} { error "fix: no spare cells left" }
  return [lrange $best 1 end]
}

proc take_cell {module kinds} {
  global modules
  set kind [free_cell $module $kinds]
  set inst [dict get $modules $module $kind]
  dict unset modules $module $kind
  return $inst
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

set touched {}
set added_loads {}
set held {}
set changes {}
foreach {half way} {0 0 0 1 0 2 0 3 1 0 1 1 1 2 1 3} {
  set base [expr {16 * $way}]
  set valid_flop "u_verify.gen_half\[$half\].meta_held\[[expr {$base + 15}]\]\$_DFF_P_"
  set found {}
  foreach {net polarity} [buffer_tree [flop_output $valid_flop]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [[$inst getMaster] isSequential]} continue
      if {[lsearch -glob [cone_registers $inst] u_report.*] < 0} continue
      lappend found $iterm $polarity
    }
  }
  if {[llength $found] != 2} {
    error "fix: [expr {[llength $found] / 2}] inputs on the buffer tree of $valid_flop reach the report stage"
  }
  lassign $found load_term load_polarity
  if {$load_polarity != 0} { error "fix: the compare input of $valid_flop is at Q polarity" }
  set load [$load_term getInst]
  set gate [$load getName]
  set pin [[$load_term getMTerm] getName]
  set valid_net [$load_term getNet]
  lassign [centre $load] x y

  set roots [list [flop_output $valid_flop] 0]
  foreach bit {14 13 12 11} {
    lappend roots [flop_output "u_verify.gen_half\[$half\].meta_held\[[expr {$base + $bit}]\]\$_DFF_P_"] 0
  }
  lassign [best_modules $roots $x $y] output_module input_module taps
  lassign $taps valid_tap l3 l2 l1 l0
  set oai [take_cell $output_module oai]
  set inv [take_cell $output_module {inv0 inv1}]
  set nand [take_cell $input_module {nand0 nand1}]
  set nor [take_cell $input_module {nor0 nor1}]
  set low [[[dict get $modules $output_module tielo] findITerm L] getNet]
  set module $output_module/$input_module

  set prefix fix_h${half}_w${way}
  set p_net [odb::dbNet_create $block ${prefix}_upper_set]
  set q_net [odb::dbNet_create $block ${prefix}_lower_three]
  set v_net [odb::dbNet_create $block ${prefix}_valid]
  set out_net [odb::dbNet_create $block ${prefix}_valid_n]
  foreach net [list $p_net $q_net $v_net $out_net] { $net setSigType SIGNAL }

  lappend added_loads [$nand getName]/A [$nand getName]/B [$nor getName]/A [$nor getName]/B [$inv getName]/A
  connect $nand A $l3
  connect $nand B $l2
  connect $nand Y $p_net
  connect $nor A $l1
  connect $nor B $l0
  connect $nor Y $q_net
  connect $inv A $valid_tap
  connect $inv Y $v_net
  connect $oai A1 $p_net
  connect $oai A2 $q_net
  connect $oai B1 $v_net
  connect $oai B2 $low
  connect $oai Y $out_net
  $load_term disconnect
  $load_term connect $out_net

  lappend touched $valid_net
  lappend changes [list $half $way $module $gate/$pin [$valid_net getName] [$out_net getName] \
    [lmap net [list $valid_tap $l3 $l2 $l1 $l0] { $net getName }] \
    [lmap inst [list $nand $nor $inv $oai] { $inst getName }]]
  puts "fix: half $half way $way: module $module, $gate/$pin from [$valid_net getName] to [$out_net getName]"
}

foreach object [lsort -unique $held] { $object setDoNotTouch 1 }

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

# TRANSITION
# A changed net whose transition on the global route's estimate passes 90% of the
# ECO revision's 120 ps gets a spare BUFx4f from the module nearest its driver. The
# buffer takes every load that the edit added (on a new net, every load), so the old
# driver sees only the buffer's input.
proc slow_nets {nets} {
  estimate_parasitics -global_routing
  set_max_transition 108 [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set slow {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+108\.0\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set term [[ord::get_db_block] findITerm $pin]
    if {$term eq "NULL"} continue
    set net [$term getNet]
    if {$net ne "NULL" && [lsearch -exact $nets $net] >= 0} { lappend slow $net }
  }
  return [lsort -unique $slow]
}

proc nearest_buffer {x y} {
  global modules module_places
  set best ""
  set best_distance 0
  dict for {module cells} $modules {
    if {![dict exists $cells buf]} continue
    lassign [dict get $module_places $module] mx my
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $module
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "fix: no spare buffer left" }
  return $best
}

set buffered {}
set slow [slow_nets $touched]
if {[llength $slow] > 0} {
  global_route -start_incremental
  foreach net $slow {
    set driver [$net getFirstOutput]
    lassign [centre [$driver getInst]] x y
    set module [nearest_buffer $x $y]
    set buffer [take_cell $module buf]
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {![string match fix_* [$net getName]] && [lsearch -exact $added_loads $name] < 0} continue
      set iterm
    }]
    set buffered_net [odb::dbNet_create $block [$net getName]_spare_buffer]
    $buffered_net setSigType SIGNAL
    foreach iterm $loads {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      connect $inst $pin $buffered_net
    }
    connect $buffer A $net
    connect $buffer Y $buffered_net
    lappend buffered [list [$net getName] [$buffer getName] [llength $loads]]
    puts "fix: [$net getName] buffered by [$buffer getName] ([llength $loads] loads)"
  }
  foreach object [lsort -unique $held] { $object setDoNotTouch 1 }
  set touched [lsort -unique $touched]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  set left [slow_nets $touched]
  puts "fix: [llength $left] changed nets over 108 ps on the estimate after buffering: [lmap net $left { $net getName }]"

  # A register output that is still slow with the buffer on it drove its own loads
  # near the limit already (SDFHx1 at 86 ps of four loads on the release 1.3 layout).
  # Its buffer then takes the register's old loads too, so that the register drives the
  # buffer alone. These registers had over 130 ps of setup slack on every such path.
  set relieved {}
  foreach net $left {
    set index [lsearch -exact -index 0 $buffered [$net getName]]
    if {$index < 0} continue
    set buffer [$block findInst [lindex $buffered $index 1]]
    set buffered_net [[$buffer findITerm Y] getNet]
    set moved_loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} continue
      connect [$iterm getInst] [[$iterm getMTerm] getName] $buffered_net
      incr moved_loads
    }
    lset buffered $index 2 [expr {[lindex $buffered $index 2] + $moved_loads}]
    lappend relieved [$net getName]
    puts "fix: [$net getName] gives its $moved_loads old loads to [$buffer getName]"
  }
  if {[llength $relieved] > 0} {
    global_route -start_incremental
    foreach object [lsort -unique $held] { $object setDoNotTouch 1 }
    set touched [lsort -unique $touched]
    foreach net $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    set left [slow_nets $touched]
    puts "fix: [llength $left] changed nets over 108 ps on the estimate after the old loads moved: [lmap net $left { $net getName }]"
  }
}

detailed_route -output_drc $out_dir/fix_route_drc.rpt -verbose 1

# CELLS UNCHANGED
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
    puts "fix: cell $name changed"
    incr moved
  }
}
if {$moved > 0 || [dict size $placed] != [llength [$block getInsts]]} {
  error "fix: $moved cells changed, added or removed; the fix must be metal-only"
}

# CHANGE LIST
set stream [open $out_dir/fix_changes.txt w]
puts $stream "# half way module compare_pin old_net new_net {valid_tap l3 l2 l1 l0} {nand nor inv oai}"
foreach change $changes { puts $stream $change }
foreach entry $buffered { puts $stream "buffer $entry" }
puts $stream "# touched nets"
foreach net $touched { puts $stream "net [$net getName]" }
close $stream

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# FIX REVISION
routed_timing fix_after
