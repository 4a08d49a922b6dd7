include = ["signoff/cluster.limits.toml", "signoff/cluster.common.toml"]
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

# The lane is a hardened block, placed as its abstract and timed by its own views.
[[macro]]
name = "lma_lane"
lef = "build/lane/views/lma_lane.lef"
gds = "build/lane/6_final.gds"
lib = { slow = "build/lane/views/lma_lane_slow.lib", typical = "build/lane/views/lma_lane_typical.lib", fast = "build/lane/views/lma_lane_fast.lib" }
report = "build/signoff/lane-final/report.json"
