# Draws the spine around the verify compare with the nets that the fix added or
# moved highlighted. Environment: DEF, IMAGE, LANE_LEF, CHANGES.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $::env(LANE_LEF)
read_def $::env(DEF)

# CHANGED NETS
set stream [open $::env(CHANGES)]
set names {}
foreach line [split [read $stream] \n] {
  if {[regexp {^net (\S+)$} $line -> name] && ![string match u_spare_*_lo $name] && ![string match u_spare_*_hi $name]} {
    lappend names $name
  }
}
close $stream
foreach name $names {
  gui::highlight_net $name 0
}

# The compare gates and every spare module that the fix used lie in this window.
save_image -area {170 110 275 165} -resolution 0.05 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(IMAGE)
