include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES = 8

REDO = python3 flow/redo.py
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

LANE_DIR = build/lane
LANE_FILES := $(call design_files,designs/lane.json)
LANE_SDC = constraints/lma_common.sdc constraints/lma_lane_func.sdc
LANE_NETLIST = $(LANE_DIR)/synth/lma_lane.v

CLUSTER_DIR = build/cluster
CLUSTER_FILES := $(call design_files,design.json)
CLUSTER_SDC = constraints/lma_common.sdc constraints/lma_cluster_func.sdc
CLUSTER_NETLIST = $(CLUSTER_DIR)/synth/lma_cluster.v

LOAD = flow/load.tcl $(FLOW_HOME)/platforms/asap7/setRC.tcl
SCAN = flow/scan_swap.tcl flow/scan_stitch.tcl flow/spares.tcl

.PHONY: all synth floorplan place lane cluster ci test-model signoff-ci-lane signoff-ci-cluster check-floorplan-lane check-floorplan-bad \
        synth-lane floorplan-lane place-lane picture-lane cells-lane early-lane \
        synth-cluster floorplan-cluster place-cluster cells-cluster early-cluster

all: lane
lane: place-lane
cluster: place-cluster
synth: synth-lane synth-cluster
floorplan: floorplan-lane floorplan-cluster
place: place-lane place-cluster

# LANE
synth-lane:
	@mkdir -p $(LANE_DIR)/synth
	$(REDO) --log $(LANE_DIR)/synth/synth.log --tag '$(SYNTH_VERSION)' $(LANE_DIR)/synth.stamp $(LANE_NETLIST) \
	  -- $(LANE_FILES) $(SYNTH_SCRIPT) $(LANE_SDC) \
	  -- $(call synthesize,lma_lane,$(LANE_DIR)/synth,constraints/lma_lane_func.sdc,-,$(LANE_FILES))

floorplan-lane: synth-lane
	$(REDO) --log $(LANE_DIR)/floorplan.log --tag '$(PNR_VERSION)' $(LANE_DIR)/floorplan.stamp $(LANE_DIR)/2_floorplan.odb $(LANE_DIR)/2_floorplan.def \
	  -- $(LANE_NETLIST) $(LOAD) flow/lane/floorplan.tcl flow/lane/pdn.tcl $(SCAN) $(LANE_SDC) \
	  -- DESIGN_TOP=lma_lane NETLIST=$(LANE_NETLIST) SDC=constraints/lma_lane_func.sdc OUT_DIR=$(LANE_DIR) \
	     $(call layout,flow/lane/floorplan.tcl)

place-lane: floorplan-lane
	$(REDO) --log $(LANE_DIR)/place.log --tag '$(PNR_VERSION)' $(LANE_DIR)/place.stamp $(LANE_DIR)/3_place.odb $(LANE_DIR)/3_place.def \
	  $(LANE_DIR)/scan_chains.txt \
	  -- $(LANE_DIR)/2_floorplan.odb $(LOAD) flow/lane/place.tcl $(SCAN) $(LANE_SDC) \
	  -- DESIGN_TOP=lma_lane DATABASE=$(LANE_DIR)/2_floorplan.odb SDC=constraints/lma_lane_func.sdc OUT_DIR=$(LANE_DIR) \
	     $(call layout,flow/lane/place.tcl)

picture-lane: place-lane
	$(REDO) --log $(LANE_DIR)/picture.log $(LANE_DIR)/picture.stamp runs/lane_place.png \
	  -- $(LANE_DIR)/3_place.def flow/picture.tcl \
	  -- QT_QPA_PLATFORM=offscreen DEF=$(LANE_DIR)/3_place.def IMAGE=runs/lane_place.png \
	     openroad -exit -no_init flow/picture.tcl

cells-lane: place-lane
	python3 flow/cell_report.py $(LANE_NETLIST)
	python3 flow/cell_report.py $(LANE_DIR)/3_place.def

early-lane: place-lane
	signoff run signoff/lane.toml --early $(LANE_DIR)/3_place.def

include flow/lane/lane.mk

# CLUSTER
# The lane is a hardened block here, so synthesis keeps it as a black box.
synth-cluster:
	@mkdir -p $(CLUSTER_DIR)/synth
	$(REDO) --log $(CLUSTER_DIR)/synth/synth.log --tag '$(SYNTH_VERSION)' $(CLUSTER_DIR)/synth.stamp $(CLUSTER_NETLIST) \
	  -- $(CLUSTER_FILES) $(SYNTH_SCRIPT) $(CLUSTER_SDC) \
	  -- $(call synthesize,lma_cluster,$(CLUSTER_DIR)/synth,constraints/lma_cluster_func.sdc,lma_lane,$(CLUSTER_FILES))

# The cluster's layout steps are in their own include once they are written.
ifneq ($(wildcard flow/cluster/cluster.mk),)
include flow/cluster/cluster.mk
else
floorplan-cluster place-cluster: synth-cluster
	@echo "$@: flow/cluster/cluster.mk is not written yet"; exit 1
endif

# ECO REVISION
include eco/eco.mk
include eco/fix_sources.mk

# FIX REVISION
include eco/fix.mk

# REVIEW ROW E2 TRIAL (not part of the release)
include eco/e2.mk

cells-cluster: synth-cluster
	python3 flow/cell_report.py $(CLUSTER_NETLIST)

early-cluster: synth-cluster
	signoff run signoff/cluster.toml --early $(CLUSTER_NETLIST)

# OWN CHECKS
check-floorplan-lane: place-lane
	python3 checks/floorplan_targets.py lane $(LANE_DIR)/3_place.def --settings flow/lane/place.tcl

# The check must refuse a placed lane with a pin off the spine edge and a bank turned round.
check-floorplan-bad: place-lane
	python3 tests/floorplan_bad.py $(LANE_DIR)/3_place.def $(LANE_DIR)/3_place_bad.def
	! python3 checks/floorplan_targets.py lane $(LANE_DIR)/3_place_bad.def --settings flow/lane/place.tcl

test-model:
	python3 -m pytest -q tests/test_model.py

# CONTINUOUS INTEGRATION
signoff-ci-lane:
	signoff run signoff/lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-lane

signoff-ci-cluster:
	signoff run signoff/cluster.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-cluster

ci: test-model signoff-ci-lane signoff-ci-cluster place-lane early-lane early-cluster \
    check-floorplan-lane check-floorplan-bad spare-reach-lane spare-reach-bad equiv-lane equiv-cluster-bad sim-checks xcheck-bad scan-lane-bad contiguity-bad \
    context-lag-bad latency-bad bench-bad test-model-fix bench-fix bench-fix-bad

# EQUIVALENCE
include tools/equiv.mk

# OWN SIMULATIONS
include sim/sim.mk

# OWN TIMING AND TARGET CHECKS
include tools/sta.mk
include checks/checks.mk
include checks/spare.mk
include checks/area.mk

# HAND-OFF VIEWS
include flow/handoff.mk

# SIGN-OFF
# Both levels of both revisions from the checkout to GDS, the sign-off command on each
# configuration, the own checks on the routed layouts and the hand-off views. Every step
# runs even where one before it fails, and the target fails if any did. The two lane
# runs go side by side once every layout is built, and then the three cluster runs, which
# read the lanes' reports. SIGNOFF_ARGS=--release applies the release bars.
SIGNOFF_ARGS ?=
SIGNOFF_LANE_RUNS = lane:lane-final:6 lane_eco:lane-eco:6
SIGNOFF_CLUSTER_RUNS = cluster:cluster-full:4 cluster_eco:cluster-eco:4 cluster_fix:cluster-fix:4
SIGNOFF_STEPS = signoff-runs \
  flat-timing targets flat-timing-eco targets-eco eco-projection eco-touch eco-touch-bad \
  equiv-eco equiv-eco-lane-bad check-floorplan-cluster-bad scan-lane-final-bad scan-cluster-bad scan-leaves-bad scan-eco \
  spare-reach-lane-final spare-reach-cluster spare-reach-bad sim-checks placed-cells hold-classes \
  test-model-fix bench-fix bench-fix-bad xcheck-fix equiv-fix equiv-fix-find equiv-fix-find-bad fix-touch fix-report \
  flat-timing-fix targets-fix scan-fix \
  picture-route-lane picture-route-cluster picture-route-cluster-eco picture-route-cluster-fix picture-fix-nets handoff

# $(call signoff_batch,RUNS): NAME:OUT:CORES entries run side by side; fails if any fails.
signoff_batch = mkdir -p build/signoff; pids=; \
	for run in $(1); do \
	  name=$${run%%:*}; rest=$${run\#*:}; out=$${rest%%:*}; cores=$${rest\#*:}; \
	  signoff run signoff/$$name.toml --out build/signoff/$$out -j $$cores $(SIGNOFF_ARGS) > build/signoff/$$out.log 2>&1 & \
	  pids="$$pids $$!:$$out"; \
	done; status=0; \
	for entry in $$pids; do \
	  wait $${entry%%:*} || status=1; \
	  echo "$${entry\#*:}: $$(grep '^SIGNOFF' build/signoff/$${entry\#*:}.log || echo 'no verdict')"; \
	done; test $$status -eq 0

.PHONY: signoff signoff-runs

signoff-runs: gds-lane views-lane gds-lane-eco views-lane-eco start-db-lane gds-cluster views-cluster gds-cluster-eco views-cluster-eco start-db-cluster \
  synth-cluster-fix gds-cluster-fix views-cluster-fix start-db-cluster-eco
	@status=0; { $(call signoff_batch,$(SIGNOFF_LANE_RUNS)); } || status=1; \
	{ $(call signoff_batch,$(SIGNOFF_CLUSTER_RUNS)); } || status=1; exit $$status

signoff:
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; exit $$status
