sim/models/fakeram_256x64.v
sim/models/fakeram_256x128.v
sim/models/ICGx1_ASAP7_75t_R.v
sim/reset_x/lma_cluster_reset_x_tb.sv
