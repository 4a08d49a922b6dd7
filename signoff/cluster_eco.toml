include = ["signoff/cluster.limits.toml", "signoff/cluster.common.toml"]
design = "design.json"
name = "cluster_eco"

# The ECO revision of the cluster: the base layout with the ECO's edits, holding the
# ECO lanes and timed under the ECO constraints (10 ps hold uncertainty, 120 ps data
# transition).
[files]
synth = "build/cluster/synth/lma_cluster.v"
def = "build/cluster_eco/6_final.def"
gds = "build/cluster_eco/6_final.gds"

[frozen]
start = "build/cluster/6_final.start.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "RTL, SRAM placement, outline, pins and clock tree are frozen for the ECO revision; only sizes and buffers may change"

[[mode]]
name = "func"
sdc = ["constraints/lma_cluster_func_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lma_cluster_shift_eco.sdc"]

# The lane is the ECO lane, placed as its abstract and timed by its own views.
[[macro]]
name = "lma_lane"
lef = "build/lane_eco/views/lma_lane.lef"
gds = "build/lane_eco/6_final.gds"
lib = { slow = "build/lane_eco/views/lma_lane_slow.lib", typical = "build/lane_eco/views/lma_lane_typical.lib", fast = "build/lane_eco/views/lma_lane_fast.lib" }
report = "build/signoff/lane-eco/report.json"
