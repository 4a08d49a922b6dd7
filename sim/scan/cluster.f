+incdir+sim/scan
sim/models/fakeram_256x64.v
sim/models/fakeram_256x128.v
sim/scan/lma_cluster_scan_tb.sv
