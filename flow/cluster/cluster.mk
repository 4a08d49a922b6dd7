# CLUSTER LAYOUT
# Included by the top Makefile, after its CLUSTER variables. The four lanes are placed as
# the lane's abstract, so its LEF and slow-corner Liberty are inputs of every stage.
CLUSTER_LANE_LEF ?= $(LANE_DIR)/views/lma_lane.lef
CLUSTER_LANE_LIB ?= $(LANE_DIR)/views/lma_lane_slow.lib
CLUSTER_FUNC_SDC = constraints/lma_cluster_func.sdc
CLUSTER_VIEWS = $(CLUSTER_LANE_LEF) $(CLUSTER_LANE_LIB)
CLUSTER_ENV = DESIGN_TOP=lma_cluster SDC=$(CLUSTER_FUNC_SDC) OUT_DIR=$(CLUSTER_DIR) \
  LANE_LEF=$(CLUSTER_LANE_LEF) LANE_LIB=$(CLUSTER_LANE_LIB)

.PHONY: floorplan-cluster place-cluster route-cluster picture-cluster

floorplan-cluster: synth-cluster
	$(REDO) --log $(CLUSTER_DIR)/floorplan.log $(CLUSTER_DIR)/floorplan.stamp $(CLUSTER_DIR)/2_floorplan.odb $(CLUSTER_DIR)/2_floorplan.def \
	  -- $(CLUSTER_NETLIST) $(CLUSTER_VIEWS) $(LOAD) flow/cluster/floorplan.tcl flow/cluster/pdn.tcl \
	     flow/scan_swap.tcl flow/utilization.tcl $(CLUSTER_SDC) \
	  -- $(CLUSTER_ENV) NETLIST=$(CLUSTER_NETLIST) $(call layout,flow/cluster/floorplan.tcl)

place-cluster: floorplan-cluster
	$(REDO) --log $(CLUSTER_DIR)/place.log $(CLUSTER_DIR)/place.stamp $(CLUSTER_DIR)/3_place.odb $(CLUSTER_DIR)/3_place.def \
	  -- $(CLUSTER_DIR)/2_floorplan.odb $(CLUSTER_LANE_LIB) $(LOAD) flow/cluster/place.tcl \
	     flow/scan_stitch.tcl flow/utilization.tcl $(CLUSTER_SDC) \
	  -- $(CLUSTER_ENV) DATABASE=$(CLUSTER_DIR)/2_floorplan.odb $(call layout,flow/cluster/place.tcl)

route-cluster: place-cluster
	$(REDO) --log $(CLUSTER_DIR)/route.log $(CLUSTER_DIR)/route.stamp $(CLUSTER_DIR)/5_1_grt.odb $(CLUSTER_DIR)/5_1_grt.def \
	  -- $(CLUSTER_DIR)/3_place.odb $(CLUSTER_LANE_LIB) $(LOAD) flow/cluster/route.tcl $(CLUSTER_SDC) \
	  -- $(CLUSTER_ENV) DATABASE=$(CLUSTER_DIR)/3_place.odb $(call layout,flow/cluster/route.tcl)

picture-cluster: place-cluster
	$(REDO) --log $(CLUSTER_DIR)/picture.log $(CLUSTER_DIR)/picture.stamp runs/cluster_place.png \
	  -- $(CLUSTER_DIR)/3_place.def $(CLUSTER_LANE_LEF) flow/cluster/picture.tcl \
	  -- QT_QPA_PLATFORM=offscreen DEF=$(CLUSTER_DIR)/3_place.def IMAGE=runs/cluster_place.png \
	     LANE_LEF=$(CLUSTER_LANE_LEF) openroad -exit -no_init flow/cluster/picture.tcl
