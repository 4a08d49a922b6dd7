# One mode a session. The port budgets name a register at the mean clock arrival of the
# routed tree, so the constraints are read again once the parasitics are in, and then
# written out flat, with that register named, for a session that has nothing else.
set ::clock_tree_built 1
source [file join [file dirname [info script]] $::env(LEVEL) corners.tcl]
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(RESOLVED_SDC)

# The writer names the slow library of the driving cell, which a fast-corner session
# does not have, so the cell is left to be found by name.
set stream [open $::env(RESOLVED_SDC)]
set text [read $stream]
close $stream
regsub -all -line {^(set_driving_cell .*?)-library \S+ } $text {\1} text
set stream [open $::env(RESOLVED_SDC) w]
puts -nonewline $stream $text
close $stream
