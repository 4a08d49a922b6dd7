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

# PORT SLACK
# Each port's worst setup and hold, with the reconvergence credit and without it, for
# comparing two forms of the same constraints.
if {[info exists ::env(PORT_SLACK)]} {
  set ports [concat [all_inputs -no_clocks] [all_outputs]]
  foreach credit {1 0} {
    set ::sta_crpr_enabled $credit
    foreach port $ports {
      dict lappend slacks [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
    }
  }
  set ::sta_crpr_enabled 1
  set stream [open $::env(PORT_SLACK) w]
  puts $stream "port\tdirection\tsetup\thold\tsetup_no_credit\thold_no_credit"
  foreach port $ports {
    puts $stream [join [list [get_full_name $port] [get_property $port direction] {*}[dict get $slacks [get_full_name $port]]] \t]
  }
  close $stream
}

if {[info exists ::env(RESOLVED_SDC)]} {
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
  # arrivals are summed here. Early and late are kept apart, since a reference register
  # times with both.
  set clock [all_clocks]
  if {[llength $clock] != 1} { error "one clock expected, found [llength $clock]" }
  set clock_name [get_name $clock]
  set pattern "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
  set block [ord::get_db_block]
  set registers 0
  set early_sum 0.0
  set late_sum 0.0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
    with_output_to_variable arrival {report_arrival -digits 6 $pin}
    if {![regexp $pattern $arrival -> early late]} continue
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
    incr registers
  }
  if {!$registers} { error "no register has an arrival of $clock_name" }
  set early [expr {$early_sum / $registers}]
  set late [expr {$late_sum / $registers}]
  set origin "on sign-off's extraction $::env(REFERENCE_SPEF)"
  set forms [list $::env(RESOLVED_SDC) $early $late [list \
    "Port delays count from the mean arrival of $clock_name at $registers registers," \
    [format "%.4f ps %s." [expr {($early + $late) / 2}] $origin]]]

  # A check copy counts from the register that the constraints name instead, so that it
  # must time every port exactly as they do.
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
  if {[llength $references] != 1} { error "one reference register expected, found [llength $references]" }
  regexp {\{([^\}]*)\}} [lindex $references 0] -> reference
  if {[info exists ::env(CHECK_SDC)]} {
    with_output_to_variable arrival {report_arrival -digits 6 [get_pins $reference]}
    if {![regexp $pattern $arrival -> early late]} { error "no arrival of $clock_name at $reference" }
    lappend forms $::env(CHECK_SDC) $early $late [list \
      "Port delays count from the arrival of $clock_name at $reference," \
      "the register that the constraints name, $origin."]
  }

  # PORT DELAYS AS NUMBERS
  # An input arrives the budget after the clock's arrival, and an output is required the
  # budget before its next one. Setup takes the late arrival on inputs and the early
  # one on outputs, and hold the other way round.
  foreach {file early late note} $forms {
    set lines {}
    foreach line [split $text \n] {
      if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} $line -> direction delay options rest]} {
        if {![regexp {(?:^| )-(min|max)(?: |$)} $options -> side]} { error "neither -min nor -max in: $line" }
        if {($direction eq "input") == ($side eq "max")} {
          set arrival {$clock_arrival_late}
        } else {
          set arrival {$clock_arrival_early}
        }
        if {$direction eq "input"} {
          set value "\[expr {$arrival + $delay}\]"
        } else {
          set value "\[expr {$delay - $arrival}\]"
        }
        set line "set_${direction}_delay $value $options$rest"
      }
      lappend lines $line
      if {[string match "current_design *" $line]} {
        lappend lines "" "# PORT BUDGETS" {*}[lmap comment $note { string cat "# " $comment }] \
          [format "set clock_arrival_early %.4f" $early] [format "set clock_arrival_late %.4f" $late]
      }
    }
    set stream [open $file w]
    puts -nonewline $stream [join $lines \n]
    close $stream
    puts [format "%s: %s arrives at %.4f ps early and %.4f ps late" $file $clock_name $early $late]
  }
}
