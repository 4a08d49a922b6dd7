# CLOCK QUALITY
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# TRANSITION LIMITS
set_max_transition 160 [current_design]
set_max_transition -clock_path 70 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% at every corner, on
# their clock-to-output arcs and on the setup and hold checks of their inputs.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x*]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
