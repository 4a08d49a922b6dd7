# CLOCK
set period 909
create_clock -name clk -period $period [get_ports clk]
source [file join [file dirname [info script]] lma_common.sdc]

# TEST MODE
# Functional mode holds the scan multiplexers and the clock gates' test pins off.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# INPUT STREAM AND RESET
set west_inputs [get_ports -filter "direction == input" {s_axis_* rst_n}]
set_input_delay {*}$outside -max 320 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 320 [get_ports -filter "direction == output" s_axis_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" s_axis_*]

# REPORT STREAM
set_input_delay {*}$outside -max 450 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 450 [get_ports -filter "direction == output" m_axis_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" m_axis_*]

# SCAN PORTS
set scan_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
