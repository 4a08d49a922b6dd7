# REPAIR BUFFER NETS
# Every buffer and inverter that repair inserted is listed with the driver that its
# chain of inserted cells starts from and the pins that the chain ends at.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set inserted_name {^(input|output|rebuffer|split|wire|load_slew|max_length|max_cap|clone_|hold)\d+$}

proc transparent {inst} {
  expr {[regexp $::inserted_name [$inst getName]] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return [$term getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { return [$term getNet] }
  }
  return NULL
}

# Root driver of a net, through inserted cells
proc root {net} {
  while {1} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} { return "port:[$term getName]:[$net getName]" }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term; break }
    }
    if {$driver eq ""} { return "none::[$net getName]" }
    set inst [$driver getInst]
    if {![transparent $inst]} {
      set master [[$inst getMaster] getName]
      return "cell:$master/[[$driver getMTerm] getName]:[$net getName]:[$inst getName]"
    }
    set net [input_net $inst]
    if {$net eq "NULL"} { return "none::" }
  }
}

# Sink pins of a net, through inserted cells, as counts by kind
proc leaf_kind {term} {
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  set pin [[$term getMTerm] getName]
  if {$master eq "lma_lane"} {
    if {[string match scan_in* $pin]} { return lane_scan_in }
    return lane_input
  }
  if {[string match fakeram* $master]} {
    switch -glob -- $pin {
      addr_in* { return sram_address }
      wd_in* { return sram_data }
      default { return sram_control }
    }
  }
  if {[string match ICG* $master] && $pin eq "ENA"} { return clock_gate_enable }
  if {$pin eq "SI"} { return scan_input }
  return cell
}

array set leaf_memo {}
proc leaves {net} {
  set key [$net getName]
  if {[info exists ::leaf_memo($key)]} { return $::leaf_memo($key) }
  set counts [dict create]
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} { dict incr counts port }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[transparent $inst]} {
      set next [output_net $inst]
      if {$next eq "NULL"} continue
      dict for {kind count} [leaves $next] { dict incr counts $kind $count }
    } else {
      dict incr counts [leaf_kind $term]
    }
  }
  set ::leaf_memo($key) $counts
  return $counts
}

set stream [open $::env(LISTING) w]
set listed 0
foreach inst [$block getInsts] {
  if {![transparent $inst]} continue
  set in [input_net $inst]
  set out [output_net $inst]
  if {$in eq "NULL" || $out eq "NULL"} {
    puts $stream "[$inst getName] [[$inst getMaster] getName] none:: -"
    continue
  }
  set counts [leaves $out]
  set sinks [join [lmap {kind count} $counts { list "$kind=$count" }] ,]
  puts $stream "[$inst getName] [[$inst getMaster] getName] [string map {" " _} [root $in]] [expr {$sinks eq "" ? "-" : $sinks}]"
  incr listed
}
close $stream
puts "repair nets: $listed inserted buffers and inverters listed"
