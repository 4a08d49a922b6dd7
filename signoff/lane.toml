include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/synth/lma_lane.v"
def = "build/lane/6_final.def"
gds = "build/lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lma_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lma_lane_shift.sdc"]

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
