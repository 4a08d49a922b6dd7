# ARGUMENTS
# TOP OUT_DIR SDC BLACKBOXES FILES.., where BLACKBOXES is a comma list of modules or -.
lassign $argv top out_dir sdc blackboxes
set sources [lrange $argv 4 end]
file mkdir $out_dir

# LIBRARIES
# Slow corner, LVT first as the base flavour, then RVT and SLVT. The macros come last
# because the first library sets the time unit (ps).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# CELL CHOICE
# DFFHQx4 has no scan twin, scan flops are swapped in after the floorplan, and the
# fractional drive strengths are barred as on the platform. Clock gates are only
# those that the RTL instantiates, since clock gating is not turned on.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN* SDF*}

# REGISTERS
# Registers keep their names and polarity so that sign-off's RTL comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set box_options {}
if {$blackboxes ne "-"} {
  foreach module [split $blackboxes ,] { lappend box_options -blackbox $module }
}
read_rtl -top $top {*}$box_options {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# Clock gates are instantiated through the wrapper and stay as written, also those
# whose enable is constant.
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} { set_dont_touch $gates }

# SYNTHESIS
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_estimate > $out_dir/estimate.txt
report_results
