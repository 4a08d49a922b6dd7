set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform_dir $::env(PLATFORM_DIR) }

# CORNERS
# CORNERS names the corners to load (slow, typical, fast); each gets its own libraries.
# The SRAM views are typical only and serve every corner under the SDC's derate.
set corner_libs {slow SS typical TT fast FF}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners

# VIEWS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef

set lib_dir $platform_dir/lib/NLDM
foreach corner $corners {
  set process [dict get $corner_libs $corner]
  foreach flavour {LVT RVT SLVT} {
    foreach {group release} {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

# DESIGN
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# CELL CHOICE
# As in the placement, with the hold cells freed for hold repair on the SRAM inputs.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN* SDF* ICG*}
unset_dont_use {HB*xp67_ASAP7*}
