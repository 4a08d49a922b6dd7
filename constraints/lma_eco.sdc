# CLOCK QUALITY
# The ECO revision raises hold uncertainty from 5 to 10 ps; setup keeps 27 ps.
set_clock_uncertainty -hold 10 [get_clocks clk]

# TRANSITION LIMITS
# Data transitions fall from 160 to 120 ps; the clock keeps its 70 ps.
set_max_transition 120 [current_design]
set_max_transition -clock_path 70 [get_clocks clk]
