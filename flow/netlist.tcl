read_db $::env(DATABASE)
set block [ord::get_db_block]

# PHYSICAL CELLS
# Tap, filler and end cells have no signal pins and no timing view, so they are
# left out of every netlist written here.
foreach inst [$block getInsts] {
  set signals [lmap mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mterm
  }]
  if {[llength $signals] == 0} { odb::dbInst_destroy $inst }
}
write_verilog $::env(NETLIST)

# CHECK COPY
# The copy for the equivalence check drops the ports of REMOVE_PORTS (a glob), which
# the RTL does not drive in the same way, such as the stitched scan outputs. The
# database is not written back.
if {[info exists ::env(CHECK_NETLIST)]} {
  foreach bterm [$block getBTerms] {
    if {[string match $::env(REMOVE_PORTS) [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
  }
  write_verilog $::env(CHECK_NETLIST)
}
