source [file join [file dirname [info script]] .. lane corners.tcl]

# LANE VIEWS
# One timing view a corner, each written in a session of its own.
foreach corner $corners {
  read_liberty -corner $corner $::env(LANE_VIEWS)/lma_lane_$corner.lib
}
read_sdc $::env(SDC)
set_thread_count 8

source [file join [file dirname [info script]] .. lane report.tcl]
source [file join [file dirname [info script]] report.tcl]
