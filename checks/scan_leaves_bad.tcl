set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow lane corners.tcl]
source [file join [file dirname [info script]] .. flow lane report.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# BROKEN CHAIN
# The middle flop by name loses its scan input, and the restitch must
# refuse the chain rather than stitch round the gap.
set flops [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  $inst getName
}]]
set flop [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
[$flop findITerm SI] disconnect
if {![catch {source [file join [file dirname [info script]] .. flow scan_leaves.tcl]} message]} {
  error "scan leaves bad: a chain broken at [$flop getName] was restitched"
}
puts "scan leaves bad: refused as it must ($message)"

# MOVED SOURCE
# A functional input moved to another flop's output must fail the source check that
# guards the restitch.
set before [leaf_sources]
set moved ""
foreach inst [$block getInsts] {
  if {[string match AND2* [[$inst getMaster] getName]]} {
    set moved [$inst findITerm A]
    break
  }
}
set other [lindex $flops 0]
$moved disconnect
$moved connect [[[$block findInst $other] findITerm QN] getNet]
if {![catch {leaf_check_sources $before [leaf_sources]} message]} {
  error "scan leaves bad: [[$moved getInst] getName]/A moved to $other passed the source check"
}
puts "scan leaves bad: moved source refused as it must ($message)"
