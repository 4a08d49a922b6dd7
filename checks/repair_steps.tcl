# REPLAY WITH SNAPSHOTS
# The stage script runs unchanged. Each command that can change the netlist is wrapped,
# and after it the instances and their masters are listed in STEPS_DIR, numbered in
# order. The first wrapped call lists the stage's input before it runs.
set steps_dir $::env(STEPS_DIR)
file mkdir $steps_dir
set step_count 0

proc snapshot {label} {
  set block [ord::get_db_block]
  set name [format "%02d_%s" $::step_count [regsub -all {[^A-Za-z0-9_.]+} $label _]]
  set stream [open [file join $::steps_dir $name.txt] w]
  foreach inst [$block getInsts] {
    puts $stream "[$inst getName] [[$inst getMaster] getName]"
  }
  close $stream
  puts "repair steps: snapshot $name, [llength [$block getInsts]] instances"
  incr ::step_count
}

# TRIAL_OPTIONS go to the stage's first timing-driven placement, the trial that finds
# the spare units' centres, to try it with other settings.
set trial_options [expr {[info exists ::env(TRIAL_OPTIONS)] ? $::env(TRIAL_OPTIONS) : ""}]
set trial_seen 0

foreach command {global_placement buffer_ports repair_design repair_timing detailed_placement
                 clock_tree_synthesis global_route repair_routed_timing detailed_route filler_placement write_db} {
  rename $command ::snapshot_original_$command
  proc $command {args} [string map [list COMMAND $command] {
    if {$::step_count == 0} { snapshot start }
    if {"COMMAND" eq "global_placement" && "-timing_driven" in $args && !$::trial_seen} {
      set ::trial_seen 1
      lappend args {*}$::trial_options
    }
    set result [uplevel 1 [list ::snapshot_original_COMMAND {*}$args]]
    if {"COMMAND" eq "write_db"} {
      snapshot "write_db [file rootname [file tail [lindex $args end]]]"
    } else {
      snapshot "COMMAND [lsearch -all -inline -glob $args -*]"
    }
    return $result
  }]
}

# Runs here keep to four threads, whatever the stage script asks for.
rename set_thread_count ::snapshot_original_set_thread_count
proc set_thread_count {count} { ::snapshot_original_set_thread_count [expr {min($count, 4)}] }

# A stage database alone is listed as it stands.
if {![info exists ::env(STAGE_SCRIPT)]} {
  read_db $::env(DATABASE)
  snapshot [file rootname [file tail $::env(DATABASE)]]
} else {
  source $::env(STAGE_SCRIPT)
}
