include = "signoff/cluster.limits.toml"
design = "design.json"

[files]
synth = "build/cluster/synth/lma_cluster.v"
def = "build/cluster/6_final.def"
gds = "build/cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lma_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lma_cluster_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after the first placement"

# The lane is a hardened block. Its LEF, GDS and timing views come from the lane's
# own build once it is routed; until then sign-off takes its ports from the RTL.
[[macro]]
name = "lma_lane"
