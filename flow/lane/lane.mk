# LANE LAYOUT AFTER PLACEMENT
# Included by the top Makefile, after its LANE variables. Each stage loads the slow and
# fast corners; the views take one corner a session.
LANE_STAGE_LOAD = flow/lane/corners.tcl flow/lane/report.tcl flow/utilization.tcl $(FLOW_HOME)/platforms/asap7/setRC.tcl
LANE_ENV = DESIGN_TOP=lma_lane SDC=constraints/lma_lane_func.sdc OUT_DIR=$(LANE_DIR)
LANE_ROUTE_HOOK ?= $(wildcard tools/route_rules.tcl)
LANE_VIEWS_DIR = $(LANE_DIR)/views
LANE_VIEW_CORNERS = slow typical fast
LANE_VIEWS = $(LANE_VIEWS_DIR)/lma_lane.lef $(LANE_VIEWS_DIR)/lma_lane.v \
  $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_VIEWS_DIR)/lma_lane_$(corner).lib $(LANE_VIEWS_DIR)/lma_lane_$(corner).spef)
LANE_PLATFORM = $(FLOW_HOME)/platforms/asap7
LANE_GDS_LEFS = $(LANE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(LANE_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(LANE_PLATFORM)/lef/fakeram_256x64.lef
LANE_GDS_CELLS = $(foreach flavour,L R SL,$(LANE_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

.PHONY: cts-lane route-lane gds-lane views-lane picture-route-lane signoff-lane

cts-lane: place-lane
	$(REDO) --log $(LANE_DIR)/cts.log --tag '$(PNR_VERSION)' $(LANE_DIR)/cts.stamp $(LANE_DIR)/4_cts.odb $(LANE_DIR)/4_cts.def \
	  -- $(LANE_DIR)/3_place.odb $(LANE_STAGE_LOAD) flow/lane/cts.tcl flow/scan_leaves.tcl flow/scan_trace.tcl $(LANE_SDC) \
	  -- $(LANE_ENV) DATABASE=$(LANE_DIR)/3_place.odb $(call layout,flow/lane/cts.tcl)

route-lane: cts-lane
	$(REDO) --log $(LANE_DIR)/route.log --tag '$(PNR_VERSION)' $(LANE_DIR)/route.stamp $(LANE_DIR)/5_1_grt.odb $(LANE_DIR)/5_2_route.odb \
	  -- $(LANE_DIR)/4_cts.odb $(LANE_STAGE_LOAD) flow/lane/route.tcl flow/lane/cut_rules.lef $(LANE_ROUTE_HOOK) $(LANE_SDC) \
	  -- $(LANE_ENV) DATABASE=$(LANE_DIR)/4_cts.odb ROUTE_RULES_HOOK=$(LANE_ROUTE_HOOK) RULE_LEF=flow/lane/cut_rules.lef \
	     $(call layout,flow/lane/route.tcl)
	$(REDO) --log $(LANE_DIR)/finish.log --tag '$(PNR_VERSION)' $(LANE_DIR)/finish.stamp \
	  $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.def $(LANE_DIR)/6_final.v \
	  -- $(LANE_DIR)/5_2_route.odb $(LANE_STAGE_LOAD) flow/lane/finish.tcl $(LANE_SDC) \
	  -- $(LANE_ENV) DATABASE=$(LANE_DIR)/5_2_route.odb $(call layout,flow/lane/finish.tcl)

gds-lane: route-lane
	$(REDO) --log $(LANE_DIR)/gds.log $(LANE_DIR)/gds.stamp $(LANE_DIR)/6_final.gds \
	  -- $(LANE_DIR)/6_final.def flow/gds.py $(LANE_GDS_LEFS) $(LANE_GDS_CELLS) \
	  -- $(PYTHON_EXE) flow/gds.py $(LANE_DIR)/6_final.def $(LANE_DIR)/6_final.gds lma_lane $(LANE_GDS_LEFS) \
	     --cells $(LANE_GDS_CELLS) --empty "'fakeram_.*'"

views-lane: route-lane
	$(REDO) --log $(LANE_DIR)/views.log --tag '$(PNR_VERSION)' $(LANE_DIR)/views.stamp $(LANE_VIEWS) \
	  -- $(LANE_DIR)/6_final.odb $(LANE_STAGE_LOAD) flow/abstract.tcl $(LANE_SDC) \
	  -- '$(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_ENV) LEVEL=lane DATABASE=$(LANE_DIR)/6_final.odb VIEWS_DIR=$(LANE_VIEWS_DIR) \
	     CORNER=$(corner) $(call layout,flow/abstract.tcl) &&) true'

picture-route-lane: route-lane
	$(REDO) --log $(LANE_DIR)/picture_route.log $(LANE_DIR)/picture_route.stamp runs/lane_route.png \
	  -- $(LANE_DIR)/6_final.def flow/picture.tcl \
	  -- QT_QPA_PLATFORM=offscreen DEF=$(LANE_DIR)/6_final.def IMAGE=runs/lane_route.png \
	     openroad -exit -no_init flow/picture.tcl

signoff-lane: gds-lane views-lane
	signoff run signoff/lane.toml --out build/signoff/lane-final -j 8 $(SIGNOFF_ARGS)
