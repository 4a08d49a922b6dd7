# TIMING SESSION
# One corner a session. Flat, the cluster netlist has the lane's own netlist linked into
# each u_laneK, with the cluster SPEF at the top and the lane SPEF under every lane.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef

set lib_dir $platform_dir/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach {group release} {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Without CLUSTER_NETLIST the lane is timed alone, as its own sign-off sees it.
read_verilog $::env(LANE_NETLIST)
set lane_spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : ""}]
set lanes {}
if {![info exists ::env(CLUSTER_NETLIST)]} {
  link_design lma_lane
  read_spef $lane_spef
} else {
  read_verilog $::env(CLUSTER_NETLIST)
  link_design -hier lma_cluster
  read_spef $::env(CLUSTER_SPEF)
}

# LANE PARASITICS
foreach lane [get_cells -filter "ref_name =~ lma_lane*" *] {
  set name [get_full_name $lane]
  lappend lanes $name
  if {![info exists ::env(SKIP_LANE_SPEF)] || $name ni $::env(SKIP_LANE_SPEF)} {
    read_spef -path $name $lane_spef
  }
}

# CONSTRAINTS
# The port budgets in the SDC follow the built tree, so it is read after the parasitics.
set ::clock_tree_built 1
foreach sdc $::env(SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
