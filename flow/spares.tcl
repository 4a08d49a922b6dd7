# A spare module is two rows of cells. Every gate input is held by the module's own tie
# cells and every gate output is left open. The flop is a plain flop here, so that the
# scan swap takes it like any other, with its clock pin on the free-running clock. Its
# slot is as wide as the scan flop that replaces it.
set spare_rows {
  {flop DFFHQNx1 xor XOR2x1 aoi AOI22x1 tielo TIELOx1}
  {oai OAI22x1 buf BUFx4f nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1 inv0 INVx2 inv1 INVx2 tiehi TIEHIx1}
}
set spare_ties {
  inv0 {A lo} inv1 {A lo} nand0 {A hi B hi} nand1 {A hi B hi} nor0 {A lo B lo} nor1 {A lo B lo}
  aoi {A1 lo A2 lo B1 lo B2 lo} oai {A1 hi A2 hi B1 hi B2 hi} xor {A lo B lo} buf {A lo} flop {D lo}
}

# FREE ROW SPACE
# Row index -> free x intervals, in database units. Only fixed cells, macros and
# blockages take space; placed logic may still move.
proc spare_free_rows {} {
  global spare_free spare_row_y spare_row_orient spare_row_height spare_site
  set block [ord::get_db_block]
  set spare_free [dict create]
  set spare_row_y [dict create]
  set spare_row_orient [dict create]
  set core_y [[$block getCoreArea] yMin]
  set spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set spare_site [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $core_y) / $spare_row_height}]
    dict lappend spare_free $index [list [$box xMin] [$box xMax]]
    dict set spare_row_y $index [$box yMin]
    dict set spare_row_orient $index [$row getOrient]
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![$inst isBlock] && [$inst getPlacementStatus] ne "FIRM"} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] { lappend boxes [$blockage getBBox] }
  foreach box $boxes { spare_take $box }
  dict for {index intervals} $spare_free {
    dict set spare_free $index [lsort -integer -index 0 $intervals]
  }
}

proc spare_take {box} {
  global spare_free spare_row_height
  set core_y [[[ord::get_db_block] getCoreArea] yMin]
  set first [expr {([$box yMin] - $core_y) / $spare_row_height}]
  set last [expr {([$box yMax] - $core_y - 1) / $spare_row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    if {![dict exists $spare_free $index]} continue
    set kept {}
    foreach interval [dict get $spare_free $index] {
      lassign $interval low high
      if {[$box xMax] <= $low || [$box xMin] >= $high} {
        lappend kept $interval
        continue
      }
      if {[$box xMin] > $low} { lappend kept [list $low [$box xMin]] }
      if {[$box xMax] < $high} { lappend kept [list [$box xMax] $high] }
    }
    dict set spare_free $index $kept
  }
}

proc spare_slot_width {cell} {
  if {$cell eq "DFFHQNx1"} { set cell SDFHx1 }
  return [[[ord::get_db] findMaster ${cell}_ASAP7_75t_L] getWidth]
}

proc spare_width {} {
  global spare_rows
  set db [ord::get_db]
  set widest 0
  foreach row $spare_rows {
    set width 0
    foreach {role cell} $row { incr width [spare_slot_width $cell] }
    set widest [expr {max($widest, $width)}]
  }
  return $widest
}

# The free two-row slot whose centre lies nearest a point, as {row x}.
proc spare_slot {x y} {
  global spare_free spare_row_y spare_row_height spare_site
  set width [spare_width]
  set best {}
  set best_distance -1
  foreach index [lsort -integer [dict keys $spare_free]] {
    if {![dict exists $spare_free [expr {$index + 1}]]} continue
    set centre_y [expr {[dict get $spare_row_y $index] + $spare_row_height}]
    set distance_y [expr {abs($centre_y - $y)}]
    if {$best_distance >= 0 && $distance_y >= $best_distance} continue
    foreach lower [dict get $spare_free $index] {
      foreach upper [dict get $spare_free [expr {$index + 1}]] {
        set low [expr {max([lindex $lower 0], [lindex $upper 0])}]
        set high [expr {min([lindex $lower 1], [lindex $upper 1])}]
        set low [expr {int(ceil(double($low) / $spare_site)) * $spare_site}]
        if {$high - $low < $width} continue
        set left [expr {round(($x - $width / 2.0) / $spare_site) * $spare_site}]
        set left [expr {min(max($left, $low), ($high - $width) / $spare_site * $spare_site)}]
        set distance [expr {$distance_y + abs($left + $width / 2.0 - $x)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best [list $index $left]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq {}} { error "spares: no free slot for a module near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])" }
  return $best
}

# MODULE
# Builds module NAME with its centre as near (x, y) as the free rows allow, and fixes it.
# Returns the centre.
proc spare_module {name x y} {
  global spare_rows spare_ties spare_row_y spare_row_orient spare_row_height
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [spare_slot $x $y] index left
  set ties [dict create]
  foreach level {lo hi} { dict set ties $level [odb::dbNet_create $block u_spare_${name}_$level] }
  set clock [[$block findBTerm clk] getNet]
  set width 0
  foreach row $spare_rows offset {0 1} {
    set row_index [expr {$index + $offset}]
    set x_at $left
    foreach {role cell} $row {
      set master [$db findMaster ${cell}_ASAP7_75t_L]
      set inst [odb::dbInst_create $block $master u_spare_${name}_$role]
      $inst setOrient [dict get $spare_row_orient $row_index]
      $inst setLocation $x_at [dict get $spare_row_y $row_index]
      $inst setPlacementStatus LOCKED
      set x_at [expr {$x_at + [spare_slot_width $cell]}]
      switch $role {
        tielo { [$inst findITerm L] connect [dict get $ties lo] }
        tiehi { [$inst findITerm H] connect [dict get $ties hi] }
        default {
          foreach {pin level} [dict get $spare_ties $role] { [$inst findITerm $pin] connect [dict get $ties $level] }
        }
      }
      if {$role eq "flop"} { [$inst findITerm CLK] connect $clock }
    }
    set width [expr {max($width, $x_at - $left)}]
  }
  set box [odb::Rect]
  $box init $left [dict get $spare_row_y $index] [expr {$left + $width}] [expr {[dict get $spare_row_y $index] + 2 * $spare_row_height}]
  spare_take $box
  return [list [expr {$left + $width / 2}] [expr {[dict get $spare_row_y $index] + $spare_row_height}]]
}

# The optimizers leave the spare gates, tie cells and tie nets alone. The flop stays
# free, because the tree builder refuses a sink it may not touch.
proc spare_hold {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match u_spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  foreach net [$block getNets] {
    if {[regexp {^u_spare_.*_(lo|hi)$} [$net getName]]} { $net setDoNotTouch 1 }
  }
}

# GRID
# Module centres on a checkerboard of pitch P cover the plane within P, Manhattan. The
# pitch is the 25 um reach less the room for a module's move to a free slot and for the
# sampling below. Of the lattice offsets tried, the one that needs fewest modules on the
# rows is taken. Row points that are still out of reach afterwards get a module of
# their own.
proc spare_grid {pitch_um reach_um} {
  global spare_free spare_row_y spare_row_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round($pitch_um * $dbu)}]
  set reach [expr {round($reach_um * $dbu)}]
  set core [$block getCoreArea]

  set best {}
  foreach offset_x {0 0.25 0.5 0.75} {
    foreach offset_y {0 0.25 0.5 0.75} {
      set points {}
      for {set m -1} {[$core xMin] + ($m + $offset_x) * $pitch <= [$core xMax] + $pitch} {incr m} {
        for {set n -1} {[$core yMin] + ($n + $offset_y) * $pitch <= [$core yMax] + $pitch} {incr n} {
          if {($m + $n) % 2} continue
          set x [expr {round([$core xMin] + ($m + $offset_x) * $pitch)}]
          set y [expr {round([$core yMin] + ($n + $offset_y) * $pitch)}]
          if {[spare_row_distance $x $y $pitch] <= $pitch} { lappend points [list $x $y] }
        }
      }
      if {$best eq {} || [llength $points] < [llength $best]} { set best $points }
    }
  }

  set samples [spare_samples]
  set centres {}
  set count 0
  foreach point $best {
    lappend centres [spare_module [format g%02d $count] {*}$point]
    incr count
  }
  foreach sample $samples {
    set covered 0
    foreach centre $centres {
      if {abs([lindex $centre 0] - [lindex $sample 0]) + abs([lindex $centre 1] - [lindex $sample 1]) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend centres [spare_module [format g%02d $count] {*}$sample]
      incr count
    }
  }
  puts "spares: $count grid modules ([llength $best] on the lattice) at a pitch of $pitch_um um"
  return $centres
}

# Distance from a point to the nearest free row space, up to LIMIT.
proc spare_row_distance {x y limit} {
  global spare_free spare_row_y spare_row_height
  set nearest [expr {$limit + 1}]
  dict for {index intervals} $spare_free {
    set row_y [expr {[dict get $spare_row_y $index] + $spare_row_height / 2}]
    set distance_y [expr {abs($row_y - $y)}]
    if {$distance_y >= $nearest} continue
    foreach interval $intervals {
      lassign $interval low high
      set distance [expr {$distance_y + max(0, $low - $x, $x - $high)}]
      if {$distance < $nearest} { set nearest $distance }
    }
  }
  return $nearest
}

# Points of the free row space, every fourth row and about a micron apart, before the
# modules take their slots.
proc spare_samples {} {
  global spare_free spare_row_y spare_row_height
  set step [expr {4 * $spare_row_height}]
  set samples {}
  dict for {index intervals} $spare_free {
    if {$index % 4 != 2} continue
    set y [expr {[dict get $spare_row_y $index] + $spare_row_height / 2}]
    foreach interval $intervals {
      lassign $interval low high
      for {set x $low} {$x < $high} {incr x $step} { lappend samples [list $x $y] }
      lappend samples [list $high $y]
    }
  }
  return $samples
}

# UNITS
# UNITS is a list of tag and register-name prefixes, split by |. A unit's module goes
# where its reach takes in the most of the unit's registers. For a compact unit that is its centre; the
# verify compare and the configuration decoder lie in two groups on either side of the
# table, and their mean lies over the SRAMs.
proc spare_unit_centres {units reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set centres [dict create]
  foreach {tag prefix} $units {
    set points {}
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      set member 0
      foreach part [split $prefix |] {
        if {[string first $part $name] == 0} { set member 1 }
      }
      if {!$member} continue
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] == 0} { error "spares: no register of unit $tag ($prefix)" }
    set step [expr {max(1, [llength $points] / 300)}]
    set best {}
    set best_count -1
    for {set index 0} {$index < [llength $points]} {incr index $step} {
      lassign [lindex $points $index] x y
      set count 0
      foreach point $points {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} { incr count }
      }
      if {$count > $best_count} {
        set best [list $x $y]
        set best_count $count
      }
    }
    dict set centres $tag [list {*}$best [llength $points] $best_count]
  }
  return $centres
}

# One module at each unit's point.
proc spare_units {centres} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  spare_free_rows
  dict for {tag centre} $centres {
    lassign $centre x y count near
    set placed [spare_module $tag $x $y]
    puts [format "spares: unit %s, %d of %d registers within reach of (%.1f, %.1f) um, module at (%.1f, %.1f) um" \
      $tag $near $count [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {[lindex $placed 0] / double($dbu)}] [expr {[lindex $placed 1] / double($dbu)}]]
  }
}

# Movable cells' locations, to undo a trial placement. Timing-driven placement may
# remove buffers, so cells are kept by name.
proc spare_positions {} {
  set positions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend positions [$inst getName] [$inst getLocation] }
  }
  return $positions
}

proc spare_restore {positions} {
  set block [ord::get_db_block]
  foreach {name location} $positions {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setLocation {*}$location }
  }
}
