# The lane abstract has to be known before the netlist is linked, and flow/load.tcl links
# at once, so the technology and the lane LEF are read first. The second read of the
# technology LEF only repeats its via rules.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(LANE_LEF)
source [file join [file dirname [info script]] .. load.tcl]
read_liberty $::env(LANE_LIB)

set out_dir $::env(OUT_DIR)
set_thread_count 8
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270
set m4_pitch 0.048
set m5_pitch 0.048

proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-6) * $grid}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-6) * $grid}] }
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

# MACROS
set lanes [instances_of lma_lane]
set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

set table {}
foreach name [instances_of fakeram_*] {
  # Database names keep the netlist's escaped brackets.
  if {[regexp {gen_half\\?\[(\d)\\?\]\.gen_way\\?\[(\d)\\?\]} $name -> half way]} {
    dict set table bytes$half$way $name
  } elseif {[regexp {gen_half\\?\[(\d)\\?\]\.u_meta} $name -> half]} {
    dict set table meta$half $name
  }
}
if {[llength $lanes] != 4 || [dict size $table] != 10} {
  error "floorplan: expected 4 lanes and 10 table SRAMs, found [llength $lanes] and [dict size $table]"
}
set bytes_master [[$block findInst [dict get $table bytes00]] getMaster]
set meta_master [[$block findInst [dict get $table meta0]] getMaster]
set sram_width [microns [$bytes_master getWidth]]
set sram_height [microns [$bytes_master getHeight]]
set meta_height [microns [$meta_master getHeight]]

# OUTLINE
# The table SRAMs stand upright in five mirrored pairs, each pair's pins facing a 6 um
# channel, so the table block is 10 x 16.72 + 5 x 6 = 197.2 um wide and 84 um high.
# The spine is that height plus a band along each lane row. A band holds the spine's
# port registers for its two lanes and carries the east lane's candidates westward:
# 2 x 171 candidate wires over 13 um of M4 and M6 (270 and 200 tracks, 170 of them clear
# of the M6 straps) fill about three quarters of the band's upper horizontal tracks, and
# M2 is left to the cells. The south band also takes the SRAMs' read data, whose pins
# sit low on the channel edges, and the registers in front of the south lanes'
# configuration and input pins. At 13 um its router markers stayed within 5 um of those
# lane pins, so it was made 4 um taller. With the narrower die of the 64-byte-window lane
# the same logic sat in a band 16 um shorter, and routing bent its nets round so that 22
# pins under the half-0 pairs broke the slew limit, so the band is 4 um taller again.
set margin 1.08
set sram_channel 6.0
set north_band 13.0
set south_band 21.0
set lane_channel 10.8
set pair_width [expr {2 * $sram_width + $sram_channel}]
set table_width [expr {5 * $pair_width}]
set spine_height [expr {$sram_height + $north_band + $south_band}]

# Lane pins land on M5 tracks, so every lane origin sits on the 0.048 um grid.
set west_x [snap_up $margin $m5_pitch]
set east_x [snap_up [expr {$west_x + $lane_width + $lane_channel}] $m5_pitch]
if {$east_x - $west_x - $lane_width > 12.0} { error "floorplan: the lane channel is over 12 um" }
set core_width [snap_up [expr {$east_x + $lane_width - $margin}] $site_width]
set core_height [snap_up [expr {2 * $lane_height + $spine_height}] $row_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set spine_bottom [expr {$margin + $lane_height}]
set spine_top [expr {$core_top - $lane_height}]
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
set table_centre [expr {$spine_bottom + $south_band + $sram_height / 2}]
puts [format "outline: die %.2f x %.2f um, spine %.2f um high, lane channel %.2f um" \
  $die_width $die_height [expr {$spine_top - $spine_bottom}] [expr {$east_x - $west_x - $lane_width}]]

# LANES
# The port edge is the lane's own south edge. The north row faces the spine as drawn and
# the south row is mirrored about the x axis.
set lane_places [list \
  [list $west_x [expr {$core_top - $lane_height}] R0] \
  [list $east_x [expr {$core_top - $lane_height}] R0] \
  [list $west_x $margin MX] \
  [list $east_x $margin MX]]
foreach name $lanes place $lane_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# TABLE
# West to east in the order of the compare: the two way pairs of half 0, the metadata
# pair, then the way pairs of half 1. The block is flush with the east edge of the core
# and sits on the south band; the metadata SRAMs are centred in their slot.
set pairs [list \
  [list bytes00 bytes01] [list bytes02 bytes03] [list meta0 meta1] \
  [list bytes10 bytes11] [list bytes12 bytes13]]
set table_x [snap_down [expr {$core_right - $table_width}] $site_width]
set table_y [snap_down [expr {$table_centre - $sram_height / 2}] $m4_pitch]
set x $table_x
foreach pair $pairs {
  lassign $pair west east
  set height [expr {[string match meta* $west] ? $meta_height : $sram_height}]
  set y [snap_down [expr {$table_centre - $height / 2}] $m4_pitch]
  # Pins are on the left edge, so the west SRAM of a pair is mirrored to face east.
  place_macro -macro_name [dict get $table $west] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [dict get $table $east] -location [list [expr {$x + $sram_width + $sram_channel}] $y] -exact
  set x [expr {$x + $pair_width}]
}
foreach name [concat $lanes [dict values $table]] { [$block findInst $name] setPlacementStatus FIRM }
puts [format "table: x %.2f to %.2f um, y %.2f to %.2f um, bands %.2f and %.2f um" \
  $table_x [expr {$table_x + $table_width}] $table_y [expr {$table_y + $sram_height}] \
  [expr {$table_y - $spine_bottom}] [expr {$spine_top - $table_y - $sram_height}]]

# ROWS AND TAPS
# A halo of half the lane channel cuts the rows out of that channel and out of the SRAM
# pin channels, so that neither holds cells or a row too short for a tap.
set halo [expr {$lane_channel / 2}]
tapcell -distance 30 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y [expr {2 * $row_height}]

# PINS
# Evenly spread over the given stretches of a west or east edge, in the given order.
proc spread_pins {names edge layer stretches} {
  set total 0.0
  foreach stretch $stretches { set total [expr {$total + [lindex $stretch 1] - [lindex $stretch 0]}] }
  set pitch [expr {$total / [llength $names]}]
  set pitch [expr {floor($pitch / 0.048) * 0.048}]
  set x [expr {$edge eq "west" ? 0.0 : [microns [[[ord::get_db_block] getDieArea] xMax]]}]
  set stretch 0
  set y [expr {[lindex $stretches 0 0] + $pitch / 2}]
  foreach name $names {
    if {$y > [lindex $stretches $stretch 1]} {
      incr stretch
      set y [expr {[lindex $stretches $stretch 0] + $pitch / 2}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}
proc pin_names {patterns} {
  set names {}
  set all [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {$term getName}]]
  foreach pattern $patterns {
    foreach name $all { if {[string match $pattern $name]} { lappend names $name } }
  }
  return $names
}

# The west edge takes the input stream and the scan inputs over the spine, with clk on the
# centre line. The east edge takes the report stream and the scan outputs in the two
# bands, since the table SRAMs block M4 between them.
set keep_out 1.0
set edge_margin 2.0
spread_pins [pin_names {scan_in* scan_en rst_n s_axis_t* s_axis_lane_ready*}] west M4 [list \
  [list [expr {$spine_bottom + $edge_margin}] [expr {$spine_centre - $keep_out}]] \
  [list [expr {$spine_centre + $keep_out}] [expr {$spine_top - $edge_margin}]]]
place_pin -pin_name clk -layer M4 -location [list 0 $spine_centre] -force_to_die_boundary
spread_pins [pin_names {scan_out* m_axis_tuser* m_axis_tdata* m_axis_tlast m_axis_tvalid m_axis_tready}] east M4 [list \
  [list [expr {$spine_bottom + $edge_margin}] [expr {$table_y - $keep_out}]] \
  [list [expr {$table_y + $sram_height + $keep_out}] [expr {$spine_top - $edge_margin}]]]

# POWER
source [file join [file dirname [info script]] pdn.tcl]

# SPARE CELLS
source [file join [file dirname [info script]] .. spares.tcl]
spare_free_rows
spare_grid 22.0 23.5

# SCAN FLOPS
source [file join [file dirname [info script]] .. scan_swap.tcl]
spare_hold

source [file join [file dirname [info script]] .. utilization.tcl]
write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
