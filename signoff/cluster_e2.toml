include = ["signoff/cluster.limits.toml", "signoff/cluster.common.toml"]
design = "designs/cluster_e2.json"
name = "cluster_e2"

# Review row E2's trial, not a release: the ECO revision with one register added in
# metal on a spare flop. The design is the RTL with eco/e2/rtl.patch and files.synth its
# synthesis, so equivalence proves the spare flop against the patched RTL's register.
[files]
synth = "build/cluster_e2/synth/lma_cluster.v"
def = "build/cluster_e2/6_final.def"
gds = "build/cluster_e2/6_final.gds"

# The start is the ECO revision's routed database, written as OpenROAD's own database,
# since sign-off's OpenROAD cannot read the layout tool's schema.
[frozen]
start = "build/cluster_eco/6_final.start.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "a metal-only change: the spare flop and inverter are rewired where they stand, every cell and fill cell of the ECO revision stays as placed, and only wires and vias change, with the ports, pins, outline and clock tree frozen"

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
