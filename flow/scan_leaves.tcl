set block [ord::get_db_block]

# RESTITCH BY CLOCK LEAF
# The first stitch walks the flops by place, before the tree exists, so a chain crosses
# from one leaf buffer's flops to another's at almost every band turn, and each link
# whose capture clock runs late of its launch needs hold cells. Once the tree stands,
# each stretch of own flops keeps its flops and its two ends, and visits every leaf's
# flops in one run. The leaves follow each other by their flops' mean place in the
# first walk, and of the next two in that order the one with the earlier clock comes
# first (a leaf is passed over once at most), so that more links between leaves launch
# late and capture early.

proc leaf_is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The next chain element behind a net, with the pins that lead to it from the net.
proc leaf_next {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list end $bterm [list $bterm]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$inst isBlock]} {
      if {[string match scan_in* $pin]} { lappend found [list end $iterm [list $iterm]] }
    } elseif {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
      lappend found [list flop $inst [list $iterm]]
    } elseif {[leaf_is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach item [leaf_next [$output getNet]] {
          lappend found [list [lindex $item 0] [lindex $item 1] [linsert [lindex $item 2] 0 $iterm]]
        }
      }
    }
  }
  return $found
}

# A buffer on the way to a chain end may also drive the last flop's functional loads,
# so the end is moved at the first pin below which the way serves the end alone.
proc leaf_end_pin {path} {
  for {set index 0} {$index < [llength $path]} {incr index} {
    set alone 1
    foreach pin [lrange $path [expr {$index + 1}] end] {
      set net [$pin getNet]
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads != 1} {
        set alone 0
        break
      }
    }
    if {$alone} { return [lindex $path $index] }
  }
}

# A load that the restitch leaves behind can leave a buffer that drives nothing.
proc leaf_prune {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  if {[llength $drivers] != 1 || ![leaf_is_buffer [lindex $drivers 0]]} return
  set inst [lindex $drivers 0]
  set input [[$inst findITerm A] getNet]
  odb::dbNet_destroy $net
  odb::dbInst_destroy $inst
  if {$input ne "NULL"} { leaf_prune $input }
}

# The first cell other than a buffer that drives a net, seen through buffers.
proc leaf_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "port" }
    set inst [$driver getInst]
    if {![leaf_is_buffer $inst]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Every input and output port that is not a scan input or a chain end, with its source.
proc leaf_sources {} {
  set block [ord::get_db_block]
  set sources [dict create]
  foreach inst [$block getInsts] {
    if {[leaf_is_buffer $inst]} continue
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} continue
      if {[$inst isBlock] && [string match scan_in* $pin]} continue
      dict set sources [$inst getName]/$pin [leaf_source [$iterm getNet]]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
    dict set sources [$bterm getName] [leaf_source [$bterm getNet]]
  }
  return $sources
}

proc leaf_check_sources {before after} {
  if {[dict size $after] != [dict size $before]} { error "scan leaves: inputs gained or lost" }
  dict for {pin source} $before {
    if {[dict get $after $pin] ne $source} { error "scan leaves: $pin was driven from $source, now from [dict get $after $pin]" }
  }
}

# STRETCHES
# A stretch starts at a scan_in port or at a block's scan_out pin and runs through own
# flops to a scan_out port or a block's scan_in pin.
set starts {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} { lappend starts [$bterm getNet] }
}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend starts [$iterm getNet] }
  }
}

proc leaf_stretches {starts} {
  set stretches {}
  foreach net $starts {
    set flops {}
    set end ""
    while {$end eq ""} {
      set next [leaf_next $net]
      if {[llength $next] != 1} { error "scan leaves: [llength $next] chain elements behind [$net getName]" }
      lassign [lindex $next 0] kind object path
      if {$kind eq "end"} {
        set end $path
      } else {
        lappend flops $object
        set net [[$object findITerm QN] getNet]
        if {[llength $flops] > 100000} { error "scan leaves: a chain loops" }
      }
    }
    if {[llength $flops]} { lappend stretches [list $flops $end] }
  }
  return $stretches
}
set stretches [leaf_stretches $starts]

set sources_before [leaf_sources]

# ORDER AND STITCH
set links 0
set crossings_before 0
set crossings_after 0
foreach stretch $stretches {
  lassign $stretch flops end_path
  set start_net [[[lindex $flops 0] findITerm SI] getNet]
  set end [leaf_end_pin $end_path]
  set end_net [$end getNet]

  set leaves [dict create]
  set index 0
  set previous ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf eq "NULL"} { error "scan leaves: [$flop getName] has no clock" }
    if {$previous ne "" && $leaf ne $previous} { incr crossings_before }
    set previous $leaf
    dict lappend leaves [$leaf getName] [list $index $flop]
    incr index
  }

  set order {}
  dict for {leaf members} $leaves {
    set place [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
    set time [clock_arrival [get_pins [[lindex $members 0 1] getName]/CLK] fast]
    if {$time eq ""} { error "scan leaves: [[lindex $members 0 1] getName] has no clock arrival" }
    lappend order [list $place $time $members]
  }
  set order [lsort -real -index 0 $order]
  set picked [list [lindex $order 0]]
  set order [lrange $order 1 end]
  set passed 0
  while {[llength $order]} {
    set choice 0
    if {!$passed && [llength $order] > 1 && [lindex $order 1 1] < [lindex $order 0 1]} { set choice 1 }
    set passed $choice
    lappend picked [lindex $order $choice]
    set order [lreplace $order $choice $choice]
  }
  set order $picked
  set walk {}
  foreach group $order {
    foreach member [lsort -integer -index 0 [lindex $group 2]] { lappend walk [lindex $member 1] }
  }
  incr crossings_after [expr {[llength $order] - 1}]

  set old_nets {}
  foreach flop $flops {
    set pin [$flop findITerm SI]
    lappend old_nets [[$pin getNet] getName]
    $pin disconnect
  }
  $end disconnect
  lappend old_nets [$end_net getName]

  set net $start_net
  foreach flop $walk {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    incr links
  }
  $end connect $net
  foreach name $old_nets {
    set old [$block findNet $name]
    if {$old ne "NULL"} { leaf_prune $old }
  }
}
puts [format "scan leaves: %d stretches, %d flops, leaf changes along the chains %d before, %d after" \
  [llength $stretches] $links $crossings_before $crossings_after]

# CHECK
# Every stretch is traced again and must hold the same flops between the same ends,
# and every other input must see the same source as before.
leaf_check_sources $sources_before [leaf_sources]
set again [leaf_stretches $starts]
if {[llength $again] != [llength $stretches]} { error "scan leaves: [llength $again] stretches after the restitch" }
foreach before $stretches after $again {
  if {[lsort [lmap flop [lindex $before 0] {$flop getName}]] ne [lsort [lmap flop [lindex $after 0] {$flop getName}]]} {
    error "scan leaves: a stretch lost or gained flops"
  }
}

