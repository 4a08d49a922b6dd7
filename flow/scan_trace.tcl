set block [ord::get_db_block]

# The scan input or output port that a net reaches, through buffers and inverters.
proc scan_next {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_next [$output getNet]]
        }
      }
    }
  }
  return $found
}

# CHAIN CHECK
# Every chain must lead from its scan_in port through scan flops, buffers and inverters
# to a scan_out port.
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  if {![string match scan_in* $bterm]} continue
  set net [[$block findBTerm $bterm] getNet]
  set length 0
  set end ""
  while {$end eq ""} {
    set next [scan_next $net]
    if {[llength $next] != 1} { error "scan: the chain from $bterm breaks after $length flops" }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
    } else {
      incr length
      set net [[$object findITerm QN] getNet]
      if {$length > [llength [$block getInsts]]} { error "scan: the chain from $bterm loops" }
    }
  }
  puts "scan: $bterm to $end through $length flops"
}
