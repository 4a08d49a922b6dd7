set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(8.0 * $dbu)}]

# A net that a low tie cell drives, directly or through buffers.
proc tied_low {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} { return 1 }
    if {[string match BUF* $master]} { return [tied_low [[$inst findITerm A] getNet]] }
  }
  return 0
}

proc scan_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc distance {flop point} {
  return [expr {abs([lindex $flop 0] - [lindex $point 0]) + abs([lindex $flop 1] - [lindex $point 1])}]
}

# The index of the flop nearest a point.
proc nearest {flops point} {
  set best 0
  set best_distance -1
  set index 0
  foreach flop $flops {
    set gap [distance $flop $point]
    if {$best_distance < 0 || $gap < $best_distance} {
      set best $index
      set best_distance $gap
    }
    incr index
  }
  return $best
}

# Removes the buffers and tie cells left driving nothing.
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      $iterm getNet
    }]
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_unread $input }
  }
}

# CHAIN ENDS
# A chain runs from each scan_in port that drives nothing yet to the scan_out port of
# the same rank, which the netlist ties low until now.
set chain_inputs {}
set chain_outputs {}
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  set net [[$block findBTerm $bterm] getNet]
  if {[string match scan_in* $bterm] && [llength [$net getITerms]] == 0} { lappend chain_inputs $bterm }
  if {[string match scan_out* $bterm] && [tied_low $net]} { lappend chain_outputs $bterm }
}
set chains [llength $chain_inputs]
if {$chains == 0 || $chains != [llength $chain_outputs]} {
  error "scan: [llength $chain_inputs] open scan inputs against [llength $chain_outputs] tied scan outputs"
}

# ORDER
# The flops are cut into equal strips from west to east, one a chain, and each strip
# is walked from south to north in 8 um bands, turning at each band. A level whose own
# chains enter on one edge and leave on the opposite one sets scan_strips to rows before
# sourcing this: the strips are then cut from south to north, and each is walked in 8 um
# columns from its scan_in port's edge to its scan_out port's, so that it ends by its
# port rather than a die's width away.
if {![info exists scan_strips]} { set scan_strips columns }
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set chain_report {}

# LANE CHAIN TAILS
# A hardened block's chain runs from its scan_out pin straight to a scan_out port. Each
# such chain gets a tail of own flops after the pin, so that every chain at the ports is
# about as long. The abstract does not hold the block's chain lengths, so they are read
# from the file that the block's own stitch wrote (LANE_SCAN_CHAINS).
set tails {}
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  if {![string match scan_out* $bterm]} continue
  set net [[$block findBTerm $bterm] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] isBlock]} { lappend tails [list $bterm $iterm] }
  }
}

# A cell between a block's chain end and its port would leave that chain out of the
# balance, so every connected scan_out pin of a block has to reach a port straight.
set block_ends 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { incr block_ends }
  }
}
if {$block_ends != [llength $tails]} {
  error "scan: $block_ends block chain ends, only [llength $tails] of them straight at a scan_out port"
}

if {[llength $tails]} {
  if {![info exists ::env(LANE_SCAN_CHAINS)]} { error "scan: [llength $tails] block chains end at ports, but LANE_SCAN_CHAINS is not set" }
  set block_lengths [dict create]
  set stream [open $::env(LANE_SCAN_CHAINS)]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 3} { dict set block_lengths [lindex $line 1] [lindex $line 2] }
  }
  close $stream

  set lengths {}
  foreach tail $tails {
    lassign $tail bterm iterm
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $block_lengths $pin]} { error "scan: $::env(LANE_SCAN_CHAINS) has no chain ending at $pin" }
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
      error "scan: [[$iterm getInst] getName] $pin reaches $bterm through other cells"
    }
    lappend lengths [dict get $block_lengths $pin]
  }

  # Every chain whose block part is shorter than the level is filled up to it, and the
  # own chains take the level too.
  set total $count
  set parts $chains
  foreach length [lsort -integer $lengths] {
    if {$length * $parts >= $total} break
    incr total $length
    incr parts
  }
  set share 0
  set sizes {}
  foreach length $lengths {
    if {$length * $parts >= $total} {
      lappend sizes 0
      continue
    }
    lappend sizes [expr {($share + 1) * $total / $parts - $share * $total / $parts - $length}]
    incr share
  }

  # The tails of one block share the free flops nearest its pins. They grow in turn, each
  # by the free flop nearest its end, so that every tail starts next to its own pin.
  set groups [dict create]
  set ends {}
  set walks {}
  foreach tail $tails {
    set iterm [lindex $tail 1]
    dict lappend groups [[$iterm getInst] getName] [llength $ends]
    set box [$iterm getBBox]
    lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend walks {}
  }
  dict for {name members} $groups {
    set wanted 0
    foreach member $members { incr wanted [lindex $sizes $member] }
    set near {}
    foreach flop $flops {
      lappend near [list [distance $flop [lindex $ends [lindex $members 0]]] $flop]
    }
    set pool [lmap item [lrange [lsort -integer -index 0 $near] 0 [expr {$wanted - 1}]] {lindex $item 1}]
    set flops [lmap item [lrange [lsort -integer -index 0 $near] $wanted end] {lindex $item 1}]
    while {[llength $pool]} {
      foreach member $members {
        if {[llength [lindex $walks $member]] >= [lindex $sizes $member]} continue
        set best [nearest $pool [lindex $ends $member]]
        set flop [lindex $pool $best]
        set pool [lreplace $pool $best $best]
        lset walks $member end+1 $flop
        lset ends $member [lrange $flop 0 1]
      }
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]

  # STITCH TAILS
  foreach tail $tails length $lengths walk $walks {
    lassign $tail bterm iterm
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[llength $walk] == 0} {
      puts "scan: [$inst getName] $pin to $bterm, $length flops in the block and no tail"
      continue
    }

    set port [$block findBTerm $bterm]
    set direct [$port getNet]
    set previous [odb::dbNet_create $block scan_tail_[$inst getName]_[string map {[ _ ] {}} $pin]]
    $iterm disconnect
    $iterm connect $previous
    foreach flop $walk {
      set flop_inst [lindex $flop 2]
      [$flop_inst findITerm SI] connect $previous
      set previous [scan_net [$flop_inst findITerm QN] scan_tail_[$flop_inst getId]]
    }
    $port disconnect
    $port connect $previous
    odb::dbNet_destroy $direct
    puts "scan: [$inst getName] $pin to $bterm, $length flops in the block and [llength $walk] after it"
    lappend chain_report "[$inst getName]/$pin $bterm [expr {$length + [llength $walk]}]"
  }
}

proc port_centre {block name} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set strip_of [lsearch -all [lrepeat $chains 0] 0]
if {$scan_strips eq "rows"} {
  set flops [lsort -integer -index 1 $flops]
  set strip_of [lmap item [lsort -integer -index 1 [lmap output $chain_outputs index $strip_of {
    list $index [lindex [port_centre $block $output] 1]
  }]] {lindex $item 0}]
  set strip_of [lmap chain [lsearch -all [lrepeat $chains 0] 0] {lsearch $strip_of $chain}]
} elseif {$scan_strips ne "columns"} {
  error "scan: scan_strips is $scan_strips, not columns or rows"
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set rank [lindex $strip_of $chain]
  set strip [lrange $flops [expr {$rank * $count / $chains}] [expr {($rank + 1) * $count / $chains - 1}]]
  if {$scan_strips eq "rows"} {
    set east [expr {[lindex [port_centre $block [lindex $chain_outputs $chain]] 0] >= \
                    [lindex [port_centre $block [lindex $chain_inputs $chain]] 0] ? 1 : -1}]
    set walk [lsort -command {apply {{a b} {
      upvar 1 band band east east
      set column_a [expr {$east * [lindex $a 0] / $band}]
      set column_b [expr {$east * [lindex $b 0] / $band}]
      if {$column_a != $column_b} { return [expr {$column_a - $column_b}] }
      set turn [expr {$column_a % 2 ? -1 : 1}]
      return [expr {$turn * ([lindex $a 1] - [lindex $b 1])}]
    }}} $strip]
  } else {
    set walk [lsort -command {apply {{a b} {
      upvar 1 band band
      set row_a [expr {[lindex $a 1] / $band}]
      set row_b [expr {[lindex $b 1] / $band}]
      if {$row_a != $row_b} { return [expr {$row_a - $row_b}] }
      set turn [expr {$row_a % 2 ? -1 : 1}]
      return [expr {$turn * ([lindex $a 0] - [lindex $b 0])}]
    }}} $strip]
  }

  # STITCH
  set previous [[$block findBTerm [lindex $chain_inputs $chain]] getNet]
  foreach flop $walk {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [scan_net [$inst findITerm QN] scan_chain${chain}_[$inst getId]]
  }
  set port [$block findBTerm [lindex $chain_outputs $chain]]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  remove_unread $tied
  puts "scan: chain $chain from [lindex $chain_inputs $chain] to [lindex $chain_outputs $chain], [llength $walk] flops"
  lappend chain_report "[lindex $chain_inputs $chain] [lindex $chain_outputs $chain] [llength $walk]"
}

# CHAIN LENGTHS
# One line a chain (start, end, flops), for the level that places this block.
set stream [open [file join $::env(OUT_DIR) scan_chains.txt] w]
puts $stream [join [lsort -dictionary -index 1 $chain_report] \n]
close $stream
