set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform_dir $::env(PLATFORM_DIR) }

# VIEWS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef

set lib_dir $platform_dir/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# DESIGN
# From the netlist (NETLIST, DESIGN_TOP) or from a saved stage (DATABASE).
if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_TOP)
}
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# CELL CHOICE
# Repair keeps to the cells that synthesis was allowed, and never adds scan flops or gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN* SDF* ICG*}
