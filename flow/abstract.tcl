# One corner a session: with several loaded, every timing view would take the slow
# corner's clock-to-output, which hides hold misses at the level above.
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set top $::env(DESIGN_TOP)
file mkdir $views_dir/sdc

# VIEW CONSTRAINTS
# The timing model would count the driving cell on the clock port into every arc, so the
# views are written from a copy of the constraints without set_driving_cell. Every file
# beside the mode's SDC is copied, since a mode's file sources others from its folder.
foreach path [glob [file join [file dirname $::env(SDC)] *.sdc]] {
  set stream [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read $stream] \n] {^\s*set_driving_cell\s}]
  close $stream
  set stream [open $views_dir/sdc/[file tail $path] w]
  puts -nonewline $stream [join $lines \n]
  close $stream
}
set ::env(SDC) $views_dir/sdc/[file tail $::env(SDC)]
set ::env(CORNERS) $corner

set ::clock_tree_built 1
source [file join [file dirname [info script]] $::env(LEVEL) corners.tcl]

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${top}_$corner.spef
read_spef $views_dir/${top}_$corner.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
report_checks -path_delay max -format end -digits 1
report_checks -path_delay min -format end -digits 1
write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib

# LAYOUT VIEW AND NETLIST
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  write_verilog $views_dir/$top.v
}
