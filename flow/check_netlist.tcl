# A netlist for the equivalence check without the ports of REMOVE_PORTS (a glob) and
# the cells of REMOVE_CELLS (a list of globs), read from a Verilog netlist rather than a database, so that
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
  # The loads of a removed cell's outputs are tied low, in both netlists alike, so that
  # no net of the copy is left without a source.
  set orphans {}
  set removed 0
  foreach inst [$block getInsts] {
    foreach pattern $::env(REMOVE_CELLS) {
      if {[string match $pattern [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend orphans [[$iterm getNet] getName] }
        }
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
  set tied 0
  foreach name [lsort -unique $orphans] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0)} { continue }
    set tie [odb::dbInst_create $block $tie_master check_tie_$tied]
    [$tie findITerm L] connect $net
    incr tied
  }
  puts "check_netlist: $removed cells removed, $tied nets that they drove tied low"
}
foreach bterm [$block getBTerms] {
  if {[string match $::env(REMOVE_PORTS) [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(CHECK_NETLIST)
