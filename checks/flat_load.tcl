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

# PORT BUDGET REFERENCE
# The budgets count from the mean clock arrival at the cluster's own registers, as the
# cluster's sign-off times them with the lanes as views. Flat, the SDC's helper takes
# the lanes' flops into the mean too, and since the lanes' clock pins have their own
# drivers that reference lies about 20 ps later at SS. The SDC is read again with the
# spine register nearest the spine's mean as the reference pin.
proc flat_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}
if {[llength $lanes]} {
  set spine {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match u_lane* [get_full_name $pin]] || [string match fakeram* [get_property [$pin instance] ref_name]]} continue
    set time [flat_arrival $pin]
    if {$time ne ""} { lappend spine [list [get_full_name $pin] $time] }
  }
  if {![llength $spine]} { error "flat: no spine register has a clock arrival" }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $spine {lindex $item 1}]] / double([llength $spine])}]
  set reference [lindex [lsort -real -index 1 [lmap item $spine {list [lindex $item 0] [expr {abs([lindex $item 1] - $mean)}]}]] 0 0]
  set pattern [string map {[ \\[ ] \\]} $reference]
  puts [format "flat: port budgets from %s, spine mean %.1f ps over %d registers" $reference $mean [llength $spine]]
  # Every file beside each mode's SDC is copied, since a mode's file sources others from
  # its folder, and the helper's call is replaced in each.
  set copies [file join /tmp flat_sdc_[pid]]
  foreach sdc $::env(SDC) {
    file mkdir [file join $copies [llength [glob -nocomplain -directory $copies *]]]
    set folder [lindex [lsort -dictionary [glob -directory $copies *]] end]
    foreach path [glob [file join [file dirname $sdc] *.sdc]] {
      set stream [open $path]
      set text [read $stream]
      close $stream
      regsub -all {\[at_mean_arrival clk\]} $text "\[list -clock clk -reference_pin \[get_pins {$pattern}\]\]" text
      set stream [open [file join $folder [file tail $path]] w]
      puts -nonewline $stream $text
      close $stream
    }
    read_sdc [file join $folder [file tail $sdc]]
  }
  file delete -force $copies
  set_propagated_clock [all_clocks]
}
