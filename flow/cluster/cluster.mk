# CLUSTER LAYOUT
# Included by the top Makefile, after its CLUSTER variables. The four lanes are placed as
# the lane's abstract, so its LEF and slow-corner Liberty are inputs of every stage. From
# the clock tree on, each stage loads the slow and fast corners with the lane's view of each.
CLUSTER_LANE_LEF ?= $(LANE_DIR)/views/lma_lane.lef
CLUSTER_LANE_LIB ?= $(LANE_DIR)/views/lma_lane_slow.lib
CLUSTER_FUNC_SDC = constraints/lma_cluster_func.sdc
CLUSTER_VIEWS = $(CLUSTER_LANE_LEF) $(CLUSTER_LANE_LIB)
CLUSTER_ENV = DESIGN_TOP=lma_cluster SDC=$(CLUSTER_FUNC_SDC) OUT_DIR=$(CLUSTER_DIR) \
  LANE_LEF=$(CLUSTER_LANE_LEF) LANE_LIB=$(CLUSTER_LANE_LIB)

CLUSTER_LANE_VIEWS = $(LANE_DIR)/views
CLUSTER_STAGE_LOAD = flow/cluster/corners.tcl flow/cluster/report.tcl flow/lane/corners.tcl flow/lane/report.tcl \
  flow/utilization.tcl $(FLOW_HOME)/platforms/asap7/setRC.tcl $(CLUSTER_LANE_LEF) \
  $(foreach corner,slow typical fast,$(CLUSTER_LANE_VIEWS)/lma_lane_$(corner).lib)
CLUSTER_STAGE_ENV = $(CLUSTER_ENV) LANE_VIEWS=$(CLUSTER_LANE_VIEWS)
CLUSTER_ROUTE_HOOK ?= $(wildcard tools/route_rules.tcl)
CLUSTER_REPAIR_HOOK ?= $(wildcard tools/routed_repair.tcl)
CLUSTER_GDS_LEFS = $(LANE_GDS_LEFS) $(LANE_PLATFORM)/lef/fakeram_256x128.lef $(CLUSTER_LANE_LEF)
CLUSTER_GDS_CELLS = $(LANE_GDS_CELLS) $(LANE_DIR)/6_final.gds

CLUSTER_VIEWS_DIR = $(CLUSTER_DIR)/views
CLUSTER_HANDOFF_VIEWS = $(CLUSTER_VIEWS_DIR)/lma_cluster.lef $(CLUSTER_VIEWS_DIR)/lma_cluster.v \
  $(foreach corner,$(LANE_VIEW_CORNERS),$(CLUSTER_VIEWS_DIR)/lma_cluster_$(corner).lib $(CLUSTER_VIEWS_DIR)/lma_cluster_$(corner).spef)

.PHONY: floorplan-cluster place-cluster cts-cluster route-cluster droute-cluster gds-cluster \
        picture-cluster picture-route-cluster signoff-cluster views-cluster

floorplan-cluster: synth-cluster views-lane
	$(REDO) --log $(CLUSTER_DIR)/floorplan.log $(CLUSTER_DIR)/floorplan.stamp $(CLUSTER_DIR)/2_floorplan.odb $(CLUSTER_DIR)/2_floorplan.def \
	  -- $(CLUSTER_NETLIST) $(CLUSTER_VIEWS) $(LOAD) flow/cluster/floorplan.tcl flow/cluster/pdn.tcl \
	     flow/scan_swap.tcl flow/spares.tcl flow/utilization.tcl $(CLUSTER_SDC) \
	  -- $(CLUSTER_ENV) NETLIST=$(CLUSTER_NETLIST) $(call layout,flow/cluster/floorplan.tcl)

# The lane's chain lengths come from its own stitch, since its abstract does not hold them.
CLUSTER_LANE_CHAINS = $(LANE_DIR)/scan_chains.txt

place-cluster: floorplan-cluster
	$(REDO) --log $(CLUSTER_DIR)/place.log $(CLUSTER_DIR)/place.stamp $(CLUSTER_DIR)/3_place.odb $(CLUSTER_DIR)/3_place.def \
	  $(CLUSTER_DIR)/scan_chains.txt \
	  -- $(CLUSTER_DIR)/2_floorplan.odb $(CLUSTER_LANE_LIB) $(LOAD) flow/cluster/place.tcl \
	     $(SCAN) $(CLUSTER_LANE_CHAINS) flow/utilization.tcl $(CLUSTER_SDC) \
	  -- $(CLUSTER_ENV) DATABASE=$(CLUSTER_DIR)/2_floorplan.odb LANE_SCAN_CHAINS=$(CLUSTER_LANE_CHAINS) \
	     $(call layout,flow/cluster/place.tcl)

cts-cluster: place-cluster
	$(REDO) --log $(CLUSTER_DIR)/cts.log --tag '$(PNR_VERSION)' $(CLUSTER_DIR)/cts.stamp $(CLUSTER_DIR)/4_cts.odb $(CLUSTER_DIR)/4_cts.def \
	  -- $(CLUSTER_DIR)/3_place.odb $(CLUSTER_STAGE_LOAD) flow/cluster/cts.tcl flow/scan_leaves.tcl $(CLUSTER_SDC) \
	  -- $(CLUSTER_STAGE_ENV) DATABASE=$(CLUSTER_DIR)/3_place.odb $(call layout,flow/cluster/cts.tcl)

route-cluster: cts-cluster
	$(REDO) --log $(CLUSTER_DIR)/route.log --tag '$(PNR_VERSION)' $(CLUSTER_DIR)/route.stamp \
	  $(CLUSTER_DIR)/5_1_grt.odb $(CLUSTER_DIR)/5_1_grt.def $(CLUSTER_DIR)/5_1_grt.guide \
	  -- $(CLUSTER_DIR)/4_cts.odb $(CLUSTER_STAGE_LOAD) flow/cluster/route.tcl $(CLUSTER_SDC) \
	  -- $(CLUSTER_STAGE_ENV) DATABASE=$(CLUSTER_DIR)/4_cts.odb $(call layout,flow/cluster/route.tcl)

droute-cluster: route-cluster
	$(REDO) --log $(CLUSTER_DIR)/droute.log --tag '$(PNR_VERSION)' $(CLUSTER_DIR)/droute.stamp $(CLUSTER_DIR)/5_2_route.odb \
	  -- $(CLUSTER_DIR)/5_1_grt.odb $(CLUSTER_DIR)/5_1_grt.guide $(CLUSTER_STAGE_LOAD) flow/cluster/droute.tcl \
	     flow/lane/cut_rules.lef $(CLUSTER_ROUTE_HOOK) $(CLUSTER_REPAIR_HOOK) $(CLUSTER_SDC) \
	  -- $(CLUSTER_STAGE_ENV) DATABASE=$(CLUSTER_DIR)/5_1_grt.odb ROUTE_RULES_HOOK=$(CLUSTER_ROUTE_HOOK) \
	     ROUTED_REPAIR_HOOK=$(CLUSTER_REPAIR_HOOK) \
	     RULE_LEF=flow/lane/cut_rules.lef $(call layout,flow/cluster/droute.tcl)
	$(REDO) --log $(CLUSTER_DIR)/finish.log --tag '$(PNR_VERSION)' $(CLUSTER_DIR)/finish.stamp \
	  $(CLUSTER_DIR)/6_final.odb $(CLUSTER_DIR)/6_final.def $(CLUSTER_DIR)/6_final.v \
	  -- $(CLUSTER_DIR)/5_2_route.odb $(CLUSTER_STAGE_LOAD) flow/cluster/finish.tcl $(CLUSTER_SDC) \
	  -- $(CLUSTER_STAGE_ENV) DATABASE=$(CLUSTER_DIR)/5_2_route.odb $(call layout,flow/cluster/finish.tcl)

# The lane's own GDS stands in for its abstract, with the kit's cells.
gds-cluster: droute-cluster
	$(REDO) --log $(CLUSTER_DIR)/gds.log $(CLUSTER_DIR)/gds.stamp $(CLUSTER_DIR)/6_final.gds \
	  -- $(CLUSTER_DIR)/6_final.def flow/gds.py $(CLUSTER_GDS_LEFS) $(CLUSTER_GDS_CELLS) \
	  -- $(PYTHON_EXE) flow/gds.py $(CLUSTER_DIR)/6_final.def $(CLUSTER_DIR)/6_final.gds lma_cluster $(CLUSTER_GDS_LEFS) \
	     --cells $(CLUSTER_GDS_CELLS) --empty "'fakeram_.*'"

# Extraction refuses a route with shorts in it, so the views wait for a clean route.
views-cluster: droute-cluster
	$(REDO) --log $(CLUSTER_DIR)/views.log --tag '$(PNR_VERSION)' $(CLUSTER_DIR)/views.stamp $(CLUSTER_HANDOFF_VIEWS) \
	  -- $(CLUSTER_DIR)/6_final.odb $(CLUSTER_STAGE_LOAD) flow/abstract.tcl $(CLUSTER_SDC) \
	  -- '$(foreach corner,$(LANE_VIEW_CORNERS),$(CLUSTER_STAGE_ENV) LEVEL=cluster DATABASE=$(CLUSTER_DIR)/6_final.odb \
	     VIEWS_DIR=$(CLUSTER_VIEWS_DIR) CORNER=$(corner) $(call layout,flow/abstract.tcl) &&) true'

picture-cluster: place-cluster
	$(REDO) --log $(CLUSTER_DIR)/picture.log $(CLUSTER_DIR)/picture.stamp runs/cluster_place.png \
	  -- $(CLUSTER_DIR)/3_place.def $(CLUSTER_LANE_LEF) flow/cluster/picture.tcl \
	  -- QT_QPA_PLATFORM=offscreen DEF=$(CLUSTER_DIR)/3_place.def IMAGE=runs/cluster_place.png \
	     LANE_LEF=$(CLUSTER_LANE_LEF) openroad -exit -no_init flow/cluster/picture.tcl

picture-route-cluster: droute-cluster
	$(REDO) --log $(CLUSTER_DIR)/picture_route.log $(CLUSTER_DIR)/picture_route.stamp runs/cluster_route.png \
	  -- $(CLUSTER_DIR)/6_final.def $(CLUSTER_LANE_LEF) flow/cluster/picture.tcl \
	  -- QT_QPA_PLATFORM=offscreen DEF=$(CLUSTER_DIR)/6_final.def IMAGE=runs/cluster_route.png \
	     LANE_LEF=$(CLUSTER_LANE_LEF) openroad -exit -no_init flow/cluster/picture.tcl

signoff-cluster: gds-cluster
	signoff run signoff/cluster.toml --out build/signoff/cluster-full -j 6 $(SIGNOFF_ARGS)
