# SHIFT MODE
source [file join [file dirname [info script]] lma_lane_shift.sdc]

# ECO REVISION
source [file join [file dirname [info script]] lma_eco.sdc]
