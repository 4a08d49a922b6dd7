# Draws the cluster from its DEF, with the lane abstract. Environment: DEF, IMAGE, LANE_LEF.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $::env(LANE_LEF)
read_def $::env(DEF)

# The supply mesh covers the whole die, so it is left out to show the placement.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
