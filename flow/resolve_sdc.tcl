# One mode and corner a session, read on sign-off's own extraction of the same layout.
# The constraints count the port budgets from the register nearest the mean clock
# arrival, which sign-off's helper finds again on whatever extraction is read. Written
# out as numbers from sign-off's extraction, the budgets need no helper and stay the
# same on any SPEF.
set ::clock_tree_built 1
source [file join [file dirname [info script]] $::env(LEVEL) corners.tcl]
read_spef $::env(REFERENCE_SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(RESOLVED_SDC)

set stream [open $::env(RESOLVED_SDC)]
set text [read $stream]
close $stream

# The writer names the slow library of the driving cell, which a fast-corner session
# does not have, so the cell is left to be found by name.
regsub -all -line {^(set_driving_cell .*?)-library \S+ } $text {\1} text

# CLOCK ARRIVAL
# Registers of the clock's rising edge with macros left out, as sign-off counts them.
# The layout tool's mean_clock_arrival counts the SRAM clock pins as well, so the
# arrivals are summed here, early and late apart.
set clock [all_clocks]
if {[llength $clock] != 1} { error "one clock expected, found [llength $clock]" }
set clock_name [get_name $clock]
set block [ord::get_db_block]
set registers 0
set early_sum 0.0
set late_sum 0.0
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
  with_output_to_variable arrival [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} continue
  set early_sum [expr {$early_sum + $early}]
  set late_sum [expr {$late_sum + $late}]
  incr registers
}
if {!$registers} { error "no register has an arrival of $clock_name" }
set early [expr {$early_sum / $registers}]
set late [expr {$late_sum / $registers}]

# PORT DELAYS AS NUMBERS
# Sign-off reads a reference pin's late arrival for -max delays and its early one for
# -min, on inputs and outputs alike, with no reconvergence credit. An input then
# arrives the budget after that arrival, and an output is required the budget before
# the next one.
set lines {}
set references 0
foreach line [split $text \n] {
  if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} $line -> direction delay options rest]} {
    if {![regexp {(?:^| )-(min|max)(?: |$)} $options -> side]} { error "neither -min nor -max in: $line" }
    set arrival [expr {$side eq "max" ? {$clock_arrival_late} : {$clock_arrival_early}}]
    if {$direction eq "input"} {
      set line "set_input_delay \[expr {$arrival + $delay}\] $options$rest"
    } else {
      set line "set_output_delay \[expr {$delay - $arrival}\] $options$rest"
    }
    incr references
  }
  lappend lines $line
  if {[string match "current_design *" $line]} {
    lappend lines "" "# PORT BUDGETS" \
      "# Port delays count from the mean arrival of $clock_name at $registers registers," \
      [format "# %.4f ps on sign-off's extraction %s." [expr {($early + $late) / 2}] $::env(REFERENCE_SPEF)] \
      [format "set clock_arrival_early %.4f" $early] [format "set clock_arrival_late %.4f" $late]
  }
}
if {!$references} { error "no port delay with a reference pin in $::env(SDC)" }

set stream [open $::env(RESOLVED_SDC) w]
puts -nonewline $stream [join $lines \n]
close $stream
puts [format "%s: %s arrives at %.4f ps early and %.4f ps late, %d port delays" $::env(RESOLVED_SDC) $clock_name \
  $early $late $references]
