# TIMING SESSION
# Inputs from the environment: NETLIST, DESIGN_TOP, SPEF, SDC, LANE_LEF, LANE_LIB and
# OUT_DIR, with ENDPOINTS and SLEW_PINS for pins whose slack and transition are wanted.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# VIEWS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $::env(LANE_LEF)

suppress_message STA 1212
set lib_dir $platform_dir/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach {group release} {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_$release
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $::env(LANE_LIB)

# DESIGN
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_cmd_units -time ps -capacitance fF -resistance kohm

# The SDC's arrival helper reads clock latencies, so the SPEF goes in ahead of it
# as well as after it.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF)

# Outputs left open (a full adder's spare CON) carry no net, so only drivers with loads count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    puts "rc_paths: no parasitics for $name"
    incr bare
  }
}
if {$bare} {
  puts "rc_paths: FAIL $bare loaded drivers without parasitics"
  exit 1
}

# WORST PATH
set fields {slew cap net input_pin}
report_checks -path_delay max -format full_clock_expanded -fields $fields -digits 2 > $out_dir/worst_setup.rpt
set worst [lindex [find_timing_paths -path_delay max] 0]
if {$worst eq ""} {
  puts "rc_paths: FAIL no setup path"
  exit 1
}
puts [format "worst setup %.2f ps at %s" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]

# WORST ENDPOINTS
set count [expr {[info exists ::env(ENDPOINT_COUNT)] ? $::env(ENDPOINT_COUNT) : 200}]
set stream [open $out_dir/endpoints.tsv w]
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
  puts $stream "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
}
close $stream

# NAMED ENDPOINTS
set endpoints [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : ""}]
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} { set pin [get_ports -quiet $endpoint] }
  if {$pin eq ""} {
    puts "rc_paths: FAIL no pin $endpoint"
    exit 1
  }
  set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
  puts [format "endpoint %s setup %.2f ps" $endpoint [get_property $path slack]]
  report_checks -path_delay max -to $pin -format full_clock_expanded -fields $fields -digits 2 \
    > $out_dir/setup_[string map {/ _ [ _ ] _ $ _} $endpoint].rpt
}

# TRANSITIONS
set slew_pins [expr {[info exists ::env(SLEW_PINS)] ? $::env(SLEW_PINS) : ""}]
foreach name $slew_pins {
  set pin [get_ports -quiet $name]
  if {$pin eq ""} { set pin [get_pins -quiet $name] }
  if {$pin eq ""} {
    puts "rc_paths: FAIL no pin $name"
    exit 1
  }
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  puts [format "transition %s rise %.2f fall %.2f ps" $name $rise $fall]
  set net [expr {[get_ports -quiet $name] ne "" ? [get_nets $name] : [get_nets -of_objects $pin]}]
  report_net -digits 4 [get_full_name $net] > $out_dir/net_[string map {/ _ [ _ ] _} $name].rpt
}
report_check_types -max_slew > $out_dir/max_slew.rpt
