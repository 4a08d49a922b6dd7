# ECO REVISION
# Targets of the next stepping, read over a level's own constraints.
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 120 [current_design]
