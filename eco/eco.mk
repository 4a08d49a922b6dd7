# ECO REVISION
# Included by the top Makefile after the lane and cluster layouts. Each level's ECO
# starts from that level's routed base database and writes its own folder, so the base
# revision stays as make builds it. The cluster's ECO is timed on the ECO lane's views.
LANE_ECO_DIR = build/lane_eco
CLUSTER_ECO_DIR = build/cluster_eco
ECO_REPAIR_HOOK ?= $(wildcard tools/eco_repair.tcl)
ECO_SDC = constraints/lma_common.sdc constraints/lma_eco.sdc

LANE_ECO_SDC = $(ECO_SDC) constraints/lma_lane_func.sdc constraints/lma_lane_func_eco.sdc
LANE_ECO_ENV = DESIGN_TOP=lma_lane SDC=constraints/lma_lane_func_eco.sdc
LANE_ECO_VIEWS_DIR = $(LANE_ECO_DIR)/views
LANE_ECO_VIEWS = $(LANE_ECO_VIEWS_DIR)/lma_lane.lef $(LANE_ECO_VIEWS_DIR)/lma_lane.v \
  $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_ECO_VIEWS_DIR)/lma_lane_$(corner).lib $(LANE_ECO_VIEWS_DIR)/lma_lane_$(corner).spef)

CLUSTER_ECO_SDC = $(ECO_SDC) constraints/lma_cluster_func.sdc constraints/lma_cluster_func_eco.sdc
CLUSTER_ECO_LOAD = flow/cluster/corners.tcl flow/cluster/report.tcl flow/lane/corners.tcl flow/lane/report.tcl \
  flow/utilization.tcl $(FLOW_HOME)/platforms/asap7/setRC.tcl $(LANE_ECO_VIEWS)
CLUSTER_ECO_ENV = DESIGN_TOP=lma_cluster SDC=constraints/lma_cluster_func_eco.sdc \
  LANE_LEF=$(LANE_ECO_VIEWS_DIR)/lma_lane.lef LANE_LIB=$(LANE_ECO_VIEWS_DIR)/lma_lane_slow.lib LANE_VIEWS=$(LANE_ECO_VIEWS_DIR)
CLUSTER_ECO_VIEWS_DIR = $(CLUSTER_ECO_DIR)/views
CLUSTER_ECO_VIEWS = $(CLUSTER_ECO_VIEWS_DIR)/lma_cluster.lef $(CLUSTER_ECO_VIEWS_DIR)/lma_cluster.v \
  $(foreach corner,$(LANE_VIEW_CORNERS),$(CLUSTER_ECO_VIEWS_DIR)/lma_cluster_$(corner).lib $(CLUSTER_ECO_VIEWS_DIR)/lma_cluster_$(corner).spef)
CLUSTER_ECO_GDS_LEFS = $(LANE_GDS_LEFS) $(LANE_PLATFORM)/lef/fakeram_256x128.lef $(LANE_ECO_VIEWS_DIR)/lma_lane.lef
CLUSTER_ECO_GDS_CELLS = $(LANE_GDS_CELLS) $(LANE_ECO_DIR)/6_final.gds

.PHONY: start-db-lane start-db-cluster eco eco-lane eco-cluster gds-lane-eco gds-cluster-eco views-lane-eco views-cluster-eco \
        signoff-lane-eco signoff-cluster-eco eco-touch eco-touch-bad picture-route-cluster-eco

eco: gds-lane-eco views-lane-eco gds-cluster-eco views-cluster-eco

# START DATABASES
# The frozen check of each ECO configuration starts from the routed base database that
# the ECO opens. Sign-off's OpenROAD cannot read the layout tool's schema, so the same
# layout is written again from its DEF as OpenROAD's own database.
START_DB = openroad -exit -no_init flow/start_db.tcl

start-db-lane: route-lane
	$(REDO) --log $(LANE_DIR)/start_db.log $(LANE_DIR)/start_db.stamp $(LANE_DIR)/6_final.start.odb \
	  -- $(LANE_DIR)/6_final.def flow/start_db.tcl $(LANE_GDS_LEFS) \
	  -- LEFS="'$(LANE_GDS_LEFS)'" DEF=$(LANE_DIR)/6_final.def START_DB=$(LANE_DIR)/6_final.start.odb $(START_DB)

start-db-cluster: droute-cluster views-lane
	$(REDO) --log $(CLUSTER_DIR)/start_db.log $(CLUSTER_DIR)/start_db.stamp $(CLUSTER_DIR)/6_final.start.odb \
	  -- $(CLUSTER_DIR)/6_final.def flow/start_db.tcl $(CLUSTER_GDS_LEFS) \
	  -- LEFS="'$(CLUSTER_GDS_LEFS)'" DEF=$(CLUSTER_DIR)/6_final.def START_DB=$(CLUSTER_DIR)/6_final.start.odb $(START_DB)

# LANE
eco-lane: route-lane
	$(REDO) --log $(LANE_ECO_DIR)/eco.log --tag '$(PNR_VERSION)' $(LANE_ECO_DIR)/eco.stamp \
	  $(LANE_ECO_DIR)/6_final.odb $(LANE_ECO_DIR)/6_final.def $(LANE_ECO_DIR)/6_final.v \
	  -- $(LANE_DIR)/6_final.odb $(LANE_STAGE_LOAD) eco/eco.tcl $(ECO_REPAIR_HOOK) $(LANE_ECO_SDC) \
	  -- $(LANE_ECO_ENV) LEVEL=lane OUT_DIR=$(LANE_ECO_DIR) DATABASE=$(LANE_DIR)/6_final.odb \
	     ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) $(call layout,eco/eco.tcl)

gds-lane-eco: eco-lane
	$(REDO) --log $(LANE_ECO_DIR)/gds.log $(LANE_ECO_DIR)/gds.stamp $(LANE_ECO_DIR)/6_final.gds \
	  -- $(LANE_ECO_DIR)/6_final.def flow/gds.py $(LANE_GDS_LEFS) $(LANE_GDS_CELLS) \
	  -- $(PYTHON_EXE) flow/gds.py $(LANE_ECO_DIR)/6_final.def $(LANE_ECO_DIR)/6_final.gds lma_lane $(LANE_GDS_LEFS) \
	     --cells $(LANE_GDS_CELLS) --empty "'fakeram_.*'"

views-lane-eco: eco-lane
	$(REDO) --log $(LANE_ECO_DIR)/views.log --tag '$(PNR_VERSION)' $(LANE_ECO_DIR)/views.stamp $(LANE_ECO_VIEWS) \
	  -- $(LANE_ECO_DIR)/6_final.odb $(LANE_STAGE_LOAD) flow/abstract.tcl $(LANE_ECO_SDC) \
	  -- '$(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_ECO_ENV) OUT_DIR=$(LANE_ECO_DIR) LEVEL=lane \
	     DATABASE=$(LANE_ECO_DIR)/6_final.odb VIEWS_DIR=$(LANE_ECO_VIEWS_DIR) CORNER=$(corner) $(call layout,flow/abstract.tcl) &&) true'

signoff-lane-eco: gds-lane-eco views-lane-eco start-db-lane
	signoff run signoff/lane_eco.toml --out build/signoff/lane-eco -j 8 $(SIGNOFF_ARGS)

# CLUSTER
eco-cluster: droute-cluster views-lane-eco
	$(REDO) --log $(CLUSTER_ECO_DIR)/eco.log --tag '$(PNR_VERSION)' $(CLUSTER_ECO_DIR)/eco.stamp \
	  $(CLUSTER_ECO_DIR)/6_final.odb $(CLUSTER_ECO_DIR)/6_final.def $(CLUSTER_ECO_DIR)/6_final.v \
	  -- $(CLUSTER_DIR)/6_final.odb $(CLUSTER_ECO_LOAD) eco/eco.tcl $(ECO_REPAIR_HOOK) $(CLUSTER_ECO_SDC) \
	  -- $(CLUSTER_ECO_ENV) LEVEL=cluster OUT_DIR=$(CLUSTER_ECO_DIR) DATABASE=$(CLUSTER_DIR)/6_final.odb \
	     ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) $(call layout,eco/eco.tcl)

gds-cluster-eco: eco-cluster gds-lane-eco
	$(REDO) --log $(CLUSTER_ECO_DIR)/gds.log $(CLUSTER_ECO_DIR)/gds.stamp $(CLUSTER_ECO_DIR)/6_final.gds \
	  -- $(CLUSTER_ECO_DIR)/6_final.def flow/gds.py $(CLUSTER_ECO_GDS_LEFS) $(CLUSTER_ECO_GDS_CELLS) \
	  -- $(PYTHON_EXE) flow/gds.py $(CLUSTER_ECO_DIR)/6_final.def $(CLUSTER_ECO_DIR)/6_final.gds lma_cluster \
	     $(CLUSTER_ECO_GDS_LEFS) --cells $(CLUSTER_ECO_GDS_CELLS) --empty "'fakeram_.*'"

views-cluster-eco: eco-cluster
	$(REDO) --log $(CLUSTER_ECO_DIR)/views.log --tag '$(PNR_VERSION)' $(CLUSTER_ECO_DIR)/views.stamp $(CLUSTER_ECO_VIEWS) \
	  -- $(CLUSTER_ECO_DIR)/6_final.odb $(CLUSTER_ECO_LOAD) flow/abstract.tcl $(CLUSTER_ECO_SDC) \
	  -- '$(foreach corner,$(LANE_VIEW_CORNERS),$(CLUSTER_ECO_ENV) OUT_DIR=$(CLUSTER_ECO_DIR) LEVEL=cluster \
	     DATABASE=$(CLUSTER_ECO_DIR)/6_final.odb VIEWS_DIR=$(CLUSTER_ECO_VIEWS_DIR) CORNER=$(corner) $(call layout,flow/abstract.tcl) &&) true'

picture-route-cluster-eco: eco-cluster
	$(REDO) --log $(CLUSTER_ECO_DIR)/picture_route.log $(CLUSTER_ECO_DIR)/picture_route.stamp runs/cluster_eco_route.png \
	  -- $(CLUSTER_ECO_DIR)/6_final.def $(LANE_ECO_VIEWS_DIR)/lma_lane.lef flow/cluster/picture.tcl \
	  -- QT_QPA_PLATFORM=offscreen DEF=$(CLUSTER_ECO_DIR)/6_final.def IMAGE=runs/cluster_eco_route.png \
	     LANE_LEF=$(LANE_ECO_VIEWS_DIR)/lma_lane.lef openroad -exit -no_init flow/cluster/picture.tcl

signoff-cluster-eco: gds-cluster-eco views-cluster-eco start-db-cluster
	signoff run signoff/cluster_eco.toml --out build/signoff/cluster-eco -j 6 $(SIGNOFF_ARGS)

# TOUCH COUNTS
# Instances added, removed, resized and moved against the base layout, at most 4% of a
# level's instances and none moved over 10 um; SRAMs and lanes must not change at all.
ECO_TOUCH_DIR = build/checks/eco_touch
eco_touch = python3 checks/eco_touch.py $(1) $(2) $(3) --list $(ECO_TOUCH_DIR)/$(1).txt

eco-touch: eco-lane eco-cluster
	@mkdir -p $(ECO_TOUCH_DIR)
	@status=0; \
	$(call eco_touch,lane,$(LANE_DIR)/6_final.def,$(LANE_ECO_DIR)/6_final.def) || status=1; \
	$(call eco_touch,cluster,$(CLUSTER_DIR)/6_final.def,$(CLUSTER_ECO_DIR)/6_final.def) || status=1; \
	exit $$status

# A lane with one cell moved 12 um, and a cluster with one SRAM moved by a site, must
# each fail.
eco-touch-bad: eco-lane eco-cluster
	@mkdir -p $(ECO_TOUCH_DIR)/bad
	python3 tests/eco_touch_bad.py cell 12 $(LANE_ECO_DIR)/6_final.def $(ECO_TOUCH_DIR)/bad/lane_moved.def
	python3 tests/eco_touch_bad.py fakeram 0.054 $(CLUSTER_ECO_DIR)/6_final.def $(ECO_TOUCH_DIR)/bad/cluster_sram.def
	@$(call eco_touch,lane_moved,$(LANE_DIR)/6_final.def,$(ECO_TOUCH_DIR)/bad/lane_moved.def) \
	  > $(ECO_TOUCH_DIR)/bad/lane_moved.log; test $$? -ne 0
	@grep '^FAIL lane_moved: .* moved 12\.00 um, over 10\.0 um$$' $(ECO_TOUCH_DIR)/bad/lane_moved.log
	@$(call eco_touch,cluster_sram,$(CLUSTER_DIR)/6_final.def,$(ECO_TOUCH_DIR)/bad/cluster_sram.def) \
	  > $(ECO_TOUCH_DIR)/bad/cluster_sram.log; test $$? -ne 0
	@grep '^FAIL cluster_sram: .*(fakeram_256x[0-9]*) changed' $(ECO_TOUCH_DIR)/bad/cluster_sram.log
	@echo "eco-touch-bad: both broken inputs failed as they must"

# OWN CHECKS ON THE ECO REVISION
# Flat timing and the layout targets, on the ECO layouts and constraints.
ECO_CHECKS = CHECKS_DIR=build/checks_eco CHECK_SDC_SUFFIX=_eco \
  CHECK_LANE_NETLIST=$(LANE_ECO_DIR)/6_final.v CHECK_LANE_DEF=$(LANE_ECO_DIR)/6_final.def \
  CHECK_LANE_LEF=$(LANE_ECO_VIEWS_DIR)/lma_lane.lef CHECK_LANE_VIEWS=$(LANE_ECO_VIEWS_DIR) \
  CHECK_CLUSTER_NETLIST=$(CLUSTER_ECO_DIR)/6_final.v CHECK_CLUSTER_DEF=$(CLUSTER_ECO_DIR)/6_final.def \
  CHECK_CLUSTER_DB=$(CLUSTER_ECO_DIR)/6_final.odb \
  CHECK_LANE_IR=build/signoff/lane-eco/report.json CHECK_CLUSTER_IR=build/signoff/cluster-eco/report.json

.PHONY: flat-timing-eco targets-eco scan-eco

# Scan shift through every chain of both ECO levels, spares included, by the same
# simulations as the base (their broken inputs are the base's).
scan-eco: eco-cluster
	@$(MAKE) --no-print-directory scan-lane-final scan-cluster \
	  LANE_DIR=$(LANE_ECO_DIR) CLUSTER_DIR=$(CLUSTER_ECO_DIR) SIM_CHECK_DIR=build/sim_checks_eco

flat-timing-eco: eco-cluster views-lane-eco
	@$(MAKE) --no-print-directory flat-timing $(ECO_CHECKS)

targets-eco:
	@$(MAKE) --no-print-directory targets $(ECO_CHECKS)
