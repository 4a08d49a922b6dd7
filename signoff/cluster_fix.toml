include = ["signoff/cluster.limits.toml", "signoff/cluster.common.toml"]
design = "designs/cluster_fix.json"
name = "cluster_fix"

# The fix revision of the cluster (release 1.2): the ECO revision with the verify
# compare fix made in metal on its spare cells, holding the ECO lanes and timed under the
# ECO constraints (10 ps hold uncertainty, 120 ps data transition). The design is the
# patched RTL and files.synth its synthesis, so equivalence proves the changed netlist
# against the patched RTL.
[files]
synth = "build/cluster_fix/synth/lma_cluster.v"
def = "build/cluster_fix/6_final.def"
gds = "build/cluster_fix/6_final.gds"

# The start is the ECO revision's routed database, written as OpenROAD's own database,
# since sign-off's OpenROAD cannot read the layout tool's schema.
[frozen]
start = "build/cluster_eco/6_final.start.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "a metal-only change: every cell and fill cell of the ECO revision stays as placed, and only wires and vias change, with the ports, pins, outline and clock tree frozen"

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
