# CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]
source [file join [file dirname [info script]] lma_common.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORTS
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
