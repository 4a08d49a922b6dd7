+incdir+sim/scan
sim/models/fakeram_256x64.v
sim/scan/lma_lane_scan_tb.sv
