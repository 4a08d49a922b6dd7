# FUNCTIONAL MODE
source [file join [file dirname [info script]] lma_lane_func.sdc]

# ECO REVISION
source [file join [file dirname [info script]] lma_eco.sdc]
