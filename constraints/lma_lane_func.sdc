# CLOCK
set period 909
create_clock -name clk -period $period [get_ports clk]
source [file join [file dirname [info script]] lma_common.sdc]

# TEST MODE
# Functional mode holds the scan multiplexers and the clock gates' test pins off.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PARTITION PORTS
# Every lane port is registered inside the lane and again at the spine, so each crossing
# is one flop-to-flop path. The spine side is given 400 ps of the cycle, which leaves
# 909 - 400 - 27 = 482 ps inside the lane, more than half the period.
set partition_inputs [get_ports -filter "direction == input" {rst_n in_* cand_* cfg_*}]
set partition_outputs [get_ports -filter "direction == output" {in_* cand_* cfg_*}]
set_input_delay {*}$outside -max 400 $partition_inputs
set_input_delay {*}$outside -min 0 $partition_inputs
set_output_delay {*}$outside -max 400 $partition_outputs
set_output_delay {*}$outside -min 0 $partition_outputs

# SCAN PORTS
# Each chain end enters a cluster flop placed next to the lane's scan_out pin, so
# the scan ports keep the partition's 40% on both sides.
set scan_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
