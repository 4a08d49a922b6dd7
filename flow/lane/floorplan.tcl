source [file join [file dirname [info script]] .. load.tcl]
set out_dir $::env(OUT_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# OUTLINE
# The core is sized for 53% utilization on the routed database, about 1.5 wide to 1
# high, and is never narrower than the row of banks. Standard cells grow after
# synthesis: the scan flops are counted exactly, and repair and the clock tree are
# allowed 15% (placement alone added 12% on the first full lane).
set scan_growth 0.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
set utilization 0.53
set repair_growth 1.15
set aspect 1.5
set final_cells [expr {($cell_area + $scan_growth) * $repair_growth}]
set core_area [expr {($final_cells + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect)}]

set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  $inst getName
}]]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set channel 6.0
set pair_width [expr {2 * $bank_width + $channel}]
set bank_row_width [expr {[llength $banks] / 2 * $pair_width}]
set core_width [expr {max($core_width, $bank_row_width + 2.0)}]

set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: cells %.1f um2 synthesized, %.1f um2 expected, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $final_cells $macro_area $core_width $core_height]

# BANKS
# Four mirrored pairs flush with the north edge of the core. Each pair's pin edges face a
# shared channel: the west bank is mirrored so that its pins, on the left edge of the
# macro, turn east.
set core_top [expr {$margin + $core_height}]
# Bank pins sit on the M4 track grid (0.048 um) once the bottom edge does.
set bank_y [expr {floor(($core_top - $bank_height) / 0.048) * 0.048}]
set row_start [expr {$margin + ($core_width - $bank_row_width) / 2}]
set channels {}
foreach {west east} $banks {
  set x [expr {$row_start + [llength $channels] * $pair_width}]
  place_macro -macro_name $west -location [list $x $bank_y] -orientation MY
  place_macro -macro_name $east -location [list [expr {$x + $bank_width + $channel}] $bank_y]
  lappend channels [list [expr {$x + $bank_width}] $bank_y [expr {$x + $bank_width + $channel}] $core_top]
}
foreach name $banks { [$block findInst $name] setPlacementStatus FIRM }

# ROWS AND TAPS
# A 3 um halo cuts the rows out of the channels. The strips beside the bank row lose
# their rows too, since their cells could reach the logic only around the macros.
set halo [expr {$channel / 2}]
cut_rows -halo_width_x $halo -halo_width_y [expr {2 * $row_height}]
set row_end [expr {$row_start + $bank_row_width}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [expr {[$box xMin] / double($dbu)}]
  set high [expr {[$box xMax] / double($dbu)}]
  if {[$box yMin] / double($dbu) >= $bank_y - $row_height && ($high <= $row_start || $low >= $row_end)} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance 30 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# The channels carry the banks' pins and hold no cells.
foreach box $channels { create_blockage -region $box }

# PINS
# Every signal pin is on the south edge, which faces the spine, grouped west to east as
# the input stream, the candidates and the table access, with clk at the centre.
proc pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {$term getName}]] {
      if {[string match $pattern $bterm]} { lappend names $bterm }
    }
  }
  return $names
}
set ordered [pin_names {rst_n scan_en scan_in* in_* cand_* cfg_* scan_out*}]
set pin_count [llength $ordered]
if {$pin_count + 1 != [llength [$block getBTerms]]} {
  error "pins: [expr {[llength [$block getBTerms]] - 1 - $pin_count}] ports are in no group"
}
set centre [expr {$die_width / 2}]
set keep_out 1.0
set edge_start [expr {$margin + 1.0}]
set pitch [expr {($core_width - 2.0 - 2 * $keep_out) / ($pin_count - 1)}]
set pitch [expr {floor($pitch / 0.048) * 0.048}]
set x $edge_start
foreach name $ordered {
  if {$x > $centre - $keep_out && $x < $centre + $keep_out} { set x [expr {$x + 2 * $keep_out}] }
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
place_pin -pin_name clk -layer M5 -location [list $centre 0] -force_to_die_boundary

# POWER
source [file join [file dirname [info script]] pdn.tcl]

# SPARE CELLS
source [file join [file dirname [info script]] .. spares.tcl]
spare_free_rows
spare_grid 22.0 23.5

# SCAN FLOPS
source [file join [file dirname [info script]] .. scan_swap.tcl]
spare_hold

write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
