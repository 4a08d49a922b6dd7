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
# is walked from south to north in 8 um bands, turning at each band.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

proc scan_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set walk [lsort -command {apply {{a b} {
    upvar 1 band band
    set row_a [expr {[lindex $a 1] / $band}]
    set row_b [expr {[lindex $b 1] / $band}]
    if {$row_a != $row_b} { return [expr {$row_a - $row_b}] }
    set turn [expr {$row_a % 2 ? -1 : 1}]
    return [expr {$turn * ([lindex $a 0] - [lindex $b 0])}]
  }}} $strip]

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
}
