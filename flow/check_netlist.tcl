# A netlist for the equivalence check without the ports of REMOVE_PORTS and the cells
# of REMOVE_CELLS (globs), read from a Verilog netlist rather than a database, so that
# a synthesized netlist and a routed one can lose the same ports.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)

set block [ord::get_db_block]
if {[info exists ::env(REMOVE_CELLS)]} {
  foreach inst [$block getInsts] {
    if {[string match $::env(REMOVE_CELLS) [$inst getName]]} { odb::dbInst_destroy $inst }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match $::env(REMOVE_PORTS) [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(CHECK_NETLIST)
