include = "signoff/lane.limits.toml"
design = "designs/lane.json"
name = "lane_eco"

# The ECO revision of the lane: the base layout with the ECO's edits, timed under the
# ECO constraints (10 ps hold uncertainty, 120 ps data transition).
[files]
synth = "build/lane/synth/lma_lane.v"
def = "build/lane_eco/6_final.def"
gds = "build/lane_eco/6_final.gds"

[frozen]
start = "build/lane/6_final.start.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "RTL, SRAM placement, outline, pins and clock tree are frozen for the ECO revision; only sizes and buffers may change"

[[mode]]
name = "func"
sdc = ["constraints/lma_lane_func_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lma_lane_shift_eco.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

# SPARE CELLS
# The u_spare_* cells need no [[allow]] entry: their gate outputs are open, so the
# structure check finds no constant output, and an entry that matches no finding fails.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after the first placement"

# PARTITION BUDGETS
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
