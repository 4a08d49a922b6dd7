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
# A lane's chain ends reach the cluster's scan_out pins on the east edge over up to
# 195 um of wire, about 190 ps with its buffers, inside the cluster's 40% budget. The
# lane keeps its scan outputs to 909 - 591 - 27 = 291 ps after its mean clock arrival,
# which leaves that wire about 60 ps in hand. Scan inputs keep the cluster's 40%.
set scan_budget [expr {0.4 * $period}]
set scan_out_budget [expr {0.65 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
