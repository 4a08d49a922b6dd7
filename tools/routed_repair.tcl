# ROUTED REPAIR
# Repair on extracted parasitics of the routed layout, with the margins of the tree
# stage: slew to 90% of its limit, setup 5 ps, hold 6 ps. Rounds that leave the route
# worse are undone by the command itself.
repair_routed_timing -rounds 6 -setup_margin 5 -hold_margin 6 \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
  -design_args {-slew_margin 10}
