# ECO REPAIR
# The layout tool's routed repair on extracted parasitics: slew to 90% of the limit,
# setup only where it would fail. The hold margin sits just under zero, since with any
# margin at all the tool pads every endpoint that meets hold narrowly (over a thousand
# in the lane), which alone would spend the ECO's allowance. Cells are not moved for
# setup, and rounds that leave things worse are undone.
repair_routed_timing -rounds 4 -setup_margin 0 -hold_margin -0.5 \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
  -design_args {-slew_margin 10} -repair_args {-skip_cell_moves}
