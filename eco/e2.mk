# SPARE FLOP TRIAL
# Review row E2 on a copy: an RTL change that needs one register on the free-running
# clock, made in metal on the ECO revision's routed cluster with a spare flop. Not part
# of any release. Included by the top Makefile after eco/fix.mk.
E2_DIR = build/e2
E2_DESIGN = designs/cluster_e2.json
E2_FILES := $(call design_files,$(E2_DESIGN))
CLUSTER_E2_DIR = build/cluster_e2
CLUSTER_E2_NETLIST = $(CLUSTER_E2_DIR)/synth/lma_cluster.v
E2_SIGNOFF_ONLY = frozen,equiv,timing

.PHONY: e2-sources synth-cluster-e2 e2-cluster gds-cluster-e2 e2-touch scan-e2 signoff-cluster-e2

# PATCHED COPY
e2-sources:
	@$(REDO) --log build/e2_sources.log build/e2_sources.stamp $(E2_FILES) \
	  -- eco/e2/rtl.patch $(wildcard rtl/*.sv) \
	  -- 'rm -rf $(E2_DIR) && mkdir -p $(E2_DIR) && cp -r rtl $(E2_DIR) && \
	     patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(E2_DIR) < eco/e2/rtl.patch'

# REFERENCE
synth-cluster-e2: e2-sources
	@mkdir -p $(CLUSTER_E2_DIR)/synth
	$(REDO) --log $(CLUSTER_E2_DIR)/synth/synth.log --tag '$(SYNTH_VERSION)' $(CLUSTER_E2_DIR)/synth.stamp $(CLUSTER_E2_NETLIST) \
	  -- $(E2_FILES) $(SYNTH_SCRIPT) $(CLUSTER_SDC) \
	  -- $(call synthesize,lma_cluster,$(CLUSTER_E2_DIR)/synth,constraints/lma_cluster_func.sdc,lma_lane,$(E2_FILES))

# METAL-ONLY EDIT
# Four threads, so that the stage can run beside a sign-off run.
e2-cluster: eco-cluster views-lane-eco
	$(REDO) --log $(CLUSTER_E2_DIR)/e2.log --tag '$(PNR_VERSION)' $(CLUSTER_E2_DIR)/e2.stamp \
	  $(CLUSTER_E2_DIR)/6_final.odb $(CLUSTER_E2_DIR)/6_final.def $(CLUSTER_E2_DIR)/6_final.v $(CLUSTER_E2_DIR)/e2_changes.txt \
	  -- $(CLUSTER_ECO_DIR)/6_final.odb $(CLUSTER_ECO_LOAD) eco/e2.tcl flow/lane/cut_rules.lef $(CLUSTER_ROUTE_HOOK) $(CLUSTER_ECO_SDC) \
	  -- $(CLUSTER_ECO_ENV) NUM_CORES=4 LEVEL=cluster OUT_DIR=$(CLUSTER_E2_DIR) DATABASE=$(CLUSTER_ECO_DIR)/6_final.odb \
	     ROUTE_RULES_HOOK=$(CLUSTER_ROUTE_HOOK) RULE_LEF=flow/lane/cut_rules.lef $(call layout,eco/e2.tcl)

gds-cluster-e2: e2-cluster gds-lane-eco
	$(REDO) --log $(CLUSTER_E2_DIR)/gds.log $(CLUSTER_E2_DIR)/gds.stamp $(CLUSTER_E2_DIR)/6_final.gds \
	  -- $(CLUSTER_E2_DIR)/6_final.def flow/gds.py $(CLUSTER_ECO_GDS_LEFS) $(CLUSTER_ECO_GDS_CELLS) \
	  -- $(PYTHON_EXE) flow/gds.py $(CLUSTER_E2_DIR)/6_final.def $(CLUSTER_E2_DIR)/6_final.gds lma_cluster \
	     $(CLUSTER_ECO_GDS_LEFS) --cells $(CLUSTER_ECO_GDS_CELLS) --empty "'fakeram_.*'"

# OWN CHECKS
# No cell of the ECO revision may be added, removed, resized or moved, and scan shift
# must still pass through every chain, the spare flop's included.
e2-touch: e2-cluster
	@mkdir -p $(ECO_TOUCH_DIR)
	$(call eco_touch,cluster_e2,$(CLUSTER_ECO_DIR)/6_final.def,$(CLUSTER_E2_DIR)/6_final.def) --max-share 0 --max-move 0

scan-e2: e2-cluster
	@$(MAKE) --no-print-directory scan-cluster \
	  LANE_DIR=$(LANE_ECO_DIR) CLUSTER_DIR=$(CLUSTER_E2_DIR) SIM_CHECK_DIR=build/sim_checks_e2

# SIGN-OFF
# Frozen, equivalence and timing only, since the trial is not a release.
E2_SIGNOFF_OUT ?= build/signoff/e2-trial

signoff-cluster-e2: gds-cluster-e2 start-db-cluster-eco synth-cluster-e2
	signoff run signoff/cluster_e2.toml --only $(E2_SIGNOFF_ONLY) --out $(E2_SIGNOFF_OUT) -j 4
