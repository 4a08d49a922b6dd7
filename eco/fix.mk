# FIX REVISION
# Included by the top Makefile after eco/eco.mk and eco/fix_sources.mk. Release 1.2's
# verify compare fix as a metal-only change on the ECO revision's routed cluster: the
# patched RTL is synthesized as the reference, the edit rewires spare cells, and the
# result is checked against that synthesis. The lane stays the ECO lane.
CLUSTER_FIX_DIR = build/cluster_fix
CLUSTER_FIX_FILES = $(call design_files,designs/cluster_fix.json)
CLUSTER_FIX_NETLIST = $(CLUSTER_FIX_DIR)/synth/lma_cluster.v
CLUSTER_FIX_VIEWS_DIR = $(CLUSTER_FIX_DIR)/views
CLUSTER_FIX_VIEWS = $(CLUSTER_FIX_VIEWS_DIR)/lma_cluster.lef $(CLUSTER_FIX_VIEWS_DIR)/lma_cluster.v \
  $(foreach corner,$(LANE_VIEW_CORNERS),$(CLUSTER_FIX_VIEWS_DIR)/lma_cluster_$(corner).lib $(CLUSTER_FIX_VIEWS_DIR)/lma_cluster_$(corner).spef)

.PHONY: synth-cluster-fix start-db-cluster-eco fix-cluster gds-cluster-fix views-cluster-fix signoff-cluster-fix \
        picture-route-cluster-fix picture-fix-nets fix-report

# REFERENCE
synth-cluster-fix: fix-sources
	@mkdir -p $(CLUSTER_FIX_DIR)/synth
	$(REDO) --log $(CLUSTER_FIX_DIR)/synth/synth.log --tag '$(SYNTH_VERSION)' $(CLUSTER_FIX_DIR)/synth.stamp $(CLUSTER_FIX_NETLIST) \
	  -- $(CLUSTER_FIX_FILES) $(SYNTH_SCRIPT) $(CLUSTER_SDC) \
	  -- $(call synthesize,lma_cluster,$(CLUSTER_FIX_DIR)/synth,constraints/lma_cluster_func.sdc,lma_lane,$(CLUSTER_FIX_FILES))

# START DATABASE
# The frozen check of the fix starts from the ECO revision's routed database.
start-db-cluster-eco: eco-cluster gds-lane-eco
	$(REDO) --log $(CLUSTER_ECO_DIR)/start_db.log $(CLUSTER_ECO_DIR)/start_db.stamp $(CLUSTER_ECO_DIR)/6_final.start.odb \
	  -- $(CLUSTER_ECO_DIR)/6_final.def flow/start_db.tcl $(CLUSTER_ECO_GDS_LEFS) \
	  -- LEFS="'$(CLUSTER_ECO_GDS_LEFS)'" DEF=$(CLUSTER_ECO_DIR)/6_final.def START_DB=$(CLUSTER_ECO_DIR)/6_final.start.odb $(START_DB)

# METAL-ONLY EDIT
fix-cluster: eco-cluster views-lane-eco
	$(REDO) --log $(CLUSTER_FIX_DIR)/fix.log --tag '$(PNR_VERSION)' $(CLUSTER_FIX_DIR)/fix.stamp \
	  $(CLUSTER_FIX_DIR)/6_final.odb $(CLUSTER_FIX_DIR)/6_final.def $(CLUSTER_FIX_DIR)/6_final.v $(CLUSTER_FIX_DIR)/fix_changes.txt \
	  -- $(CLUSTER_ECO_DIR)/6_final.odb $(CLUSTER_ECO_LOAD) eco/fix.tcl flow/lane/cut_rules.lef $(CLUSTER_ROUTE_HOOK) $(CLUSTER_ECO_SDC) \
	  -- $(CLUSTER_ECO_ENV) LEVEL=cluster OUT_DIR=$(CLUSTER_FIX_DIR) DATABASE=$(CLUSTER_ECO_DIR)/6_final.odb \
	     ROUTE_RULES_HOOK=$(CLUSTER_ROUTE_HOOK) RULE_LEF=flow/lane/cut_rules.lef $(call layout,eco/fix.tcl)

gds-cluster-fix: fix-cluster gds-lane-eco
	$(REDO) --log $(CLUSTER_FIX_DIR)/gds.log $(CLUSTER_FIX_DIR)/gds.stamp $(CLUSTER_FIX_DIR)/6_final.gds \
	  -- $(CLUSTER_FIX_DIR)/6_final.def flow/gds.py $(CLUSTER_ECO_GDS_LEFS) $(CLUSTER_ECO_GDS_CELLS) \
	  -- $(PYTHON_EXE) flow/gds.py $(CLUSTER_FIX_DIR)/6_final.def $(CLUSTER_FIX_DIR)/6_final.gds lma_cluster \
	     $(CLUSTER_ECO_GDS_LEFS) --cells $(CLUSTER_ECO_GDS_CELLS) --empty "'fakeram_.*'"

views-cluster-fix: fix-cluster
	$(REDO) --log $(CLUSTER_FIX_DIR)/views.log --tag '$(PNR_VERSION)' $(CLUSTER_FIX_DIR)/views.stamp $(CLUSTER_FIX_VIEWS) \
	  -- $(CLUSTER_FIX_DIR)/6_final.odb $(CLUSTER_ECO_LOAD) flow/abstract.tcl $(CLUSTER_ECO_SDC) \
	  -- '$(foreach corner,$(LANE_VIEW_CORNERS),$(CLUSTER_ECO_ENV) OUT_DIR=$(CLUSTER_FIX_DIR) LEVEL=cluster \
	     DATABASE=$(CLUSTER_FIX_DIR)/6_final.odb VIEWS_DIR=$(CLUSTER_FIX_VIEWS_DIR) CORNER=$(corner) $(call layout,flow/abstract.tcl) &&) true'

signoff-cluster-fix: gds-cluster-fix views-cluster-fix start-db-cluster-eco synth-cluster-fix
	signoff run signoff/cluster_fix.toml --out build/signoff/cluster-fix -j 6 $(SIGNOFF_ARGS)

picture-route-cluster-fix: fix-cluster
	$(REDO) --log $(CLUSTER_FIX_DIR)/picture_route.log $(CLUSTER_FIX_DIR)/picture_route.stamp runs/cluster_fix_route.png \
	  -- $(CLUSTER_FIX_DIR)/6_final.def $(LANE_ECO_VIEWS_DIR)/lma_lane.lef flow/cluster/picture.tcl \
	  -- QT_QPA_PLATFORM=offscreen DEF=$(CLUSTER_FIX_DIR)/6_final.def IMAGE=runs/cluster_fix_route.png \
	     LANE_LEF=$(LANE_ECO_VIEWS_DIR)/lma_lane.lef openroad -exit -no_init flow/cluster/picture.tcl

# The window around the verify compare, with the changed nets highlighted; the
# highlight needs the viewer's own session, run without a display.
picture-fix-nets: fix-cluster
	$(REDO) --log $(CLUSTER_FIX_DIR)/picture_nets.log $(CLUSTER_FIX_DIR)/picture_nets.stamp runs/cluster_fix_nets.png \
	  -- $(CLUSTER_FIX_DIR)/6_final.def $(CLUSTER_FIX_DIR)/fix_changes.txt $(LANE_ECO_VIEWS_DIR)/lma_lane.lef eco/fix_picture.tcl \
	  -- QT_QPA_PLATFORM=offscreen DEF=$(CLUSTER_FIX_DIR)/6_final.def IMAGE=runs/cluster_fix_nets.png \
	     LANE_LEF=$(LANE_ECO_VIEWS_DIR)/lma_lane.lef CHANGES=$(CLUSTER_FIX_DIR)/fix_changes.txt \
	     openroad -gui -exit -no_init eco/fix_picture.tcl

# CHANGE REPORT
# Generated into runs/ from the two layouts; the file says so.
FIX_RUN ?= the fix stage at this commit

fix-report: fix-cluster gds-cluster-fix
	python3 eco/fix_report.py $(CLUSTER_ECO_DIR)/6_final.def $(CLUSTER_FIX_DIR)/6_final.def $(CLUSTER_FIX_DIR)/fix_changes.txt \
	  --lef $(LANE_ECO_VIEWS_DIR)/lma_lane.lef --run '$(FIX_RUN)' -o runs/cluster_fix_changes.rst

# OWN CHECKS ON THE FIX REVISION
# Flat timing and the layout targets with the ECO constraints, scan shift through every
# chain, and the reset from X on the patched RTL, by the same steps as the ECO revision.
FIX_CHECKS = $(ECO_CHECKS) CHECKS_DIR=build/checks_fix \
  CHECK_CLUSTER_NETLIST=$(CLUSTER_FIX_DIR)/6_final.v CHECK_CLUSTER_DEF=$(CLUSTER_FIX_DIR)/6_final.def \
  CHECK_CLUSTER_DB=$(CLUSTER_FIX_DIR)/6_final.odb CHECK_CLUSTER_IR=build/signoff/cluster-fix/report.json

.PHONY: flat-timing-fix targets-fix scan-fix xcheck-fix fix-touch

# No cell of the ECO revision may be added, removed, resized or moved: limits of zero.
fix-touch: fix-cluster
	@mkdir -p $(ECO_TOUCH_DIR)
	$(call eco_touch,cluster_fix,$(CLUSTER_ECO_DIR)/6_final.def,$(CLUSTER_FIX_DIR)/6_final.def) --max-share 0 --max-move 0

flat-timing-fix: fix-cluster views-lane-eco
	@$(MAKE) --no-print-directory flat-timing $(FIX_CHECKS)

targets-fix:
	@$(MAKE) --no-print-directory targets $(FIX_CHECKS)

scan-fix: fix-cluster
	@$(MAKE) --no-print-directory scan-cluster \
	  LANE_DIR=$(LANE_ECO_DIR) CLUSTER_DIR=$(CLUSTER_FIX_DIR) SIM_CHECK_DIR=build/sim_checks_fix

xcheck-fix: fix-sources
	@$(MAKE) --no-print-directory xcheck-cluster CLUSTER_FILES='$(FIX_FILES)' SIM_CHECK_DIR=build/sim_checks_fix
