# LAYOUT CHECKS
# Included by the top Makefile after tools/sta.mk. They read the routed layouts that the
# flow leaves in build/ and never rebuild them.
CHECKS_DIR = build/checks
CHECK_LANE_NETLIST = $(LANE_DIR)/6_final.v
CHECK_LANE_DEF = $(LANE_DIR)/6_final.def
CHECK_LANE_LEF = $(LANE_DIR)/views/lma_lane.lef
CHECK_CLUSTER_NETLIST = $(CLUSTER_DIR)/6_final.v
CHECK_CLUSTER_DEF = $(CLUSTER_DIR)/6_final.def
CHECK_CLUSTER_SPEF = $(CHECKS_DIR)/lma_cluster.spef
CHECK_CLUSTER_DB = $(CLUSTER_DIR)/6_final.odb
CHECK_LANE_VIEWS = $(LANE_DIR)/views
CHECK_LANE_IR = build/signoff/lane-final/report.json
CHECK_CLUSTER_IR = build/signoff/cluster-full/report.json
# The ECO revision runs the same checks on its own layouts, with _eco constraints.
CHECK_SDC_SUFFIX =
FLAT_SESSIONS = func_slow func_typical func_fast shift_slow shift_fast
ECO_SESSIONS = func_slow func_fast shift_fast

.PHONY: flat-timing flat-timing-bad targets targets-bad eco-projection eco-projection-bad placed-cells hold-classes scan-leaves-bad

# $(call lane_session,MODE,CORNER,EXTRA SDC): the lane alone with its own SDC.
# $(call flat_session,MODE,CORNER,CLUSTER SDC): the cluster with every lane linked flat.
lane_session = FLOW_HOME=$(FLOW_HOME) CORNER=$(2) LANE_NETLIST=$(CHECK_LANE_NETLIST) \
  LANE_SPEF=$(CHECK_LANE_VIEWS)/lma_lane_$(2).spef SDC="constraints/lma_lane_$(1)$(CHECK_SDC_SUFFIX).sdc $(3)"
flat_session = FLOW_HOME=$(FLOW_HOME) MODE=$(1) CORNER=$(2) LANE_NETLIST=$(CHECK_LANE_NETLIST) \
  LANE_SPEF=$(CHECK_LANE_VIEWS)/lma_lane_$(2).spef CLUSTER_NETLIST=$(CHECK_CLUSTER_NETLIST) \
  CLUSTER_SPEF=$(CHECK_CLUSTER_SPEF) SDC="$(3)"

# CLUSTER PARASITICS
$(CHECK_CLUSTER_SPEF): $(CHECK_CLUSTER_DB) checks/extract.tcl
	@mkdir -p $(CHECKS_DIR)
	FLOW_HOME=$(FLOW_HOME) DATABASE=$< SPEF=$@ EXTRACT_OPTIONS='$(EXTRACT_OPTIONS)' \
	  $(call timing,checks/extract.tcl) > $(CHECKS_DIR)/extract.log 2>&1 || { rm -f $@; exit 1; }

# FLAT TIMING
# Every session runs, so that one miss does not hide the others' figures.
flat-timing: $(CHECK_CLUSTER_SPEF)
	@mkdir -p $(CHECKS_DIR)/flat
	@status=0; for session in $(FLAT_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  rm -f $(CHECKS_DIR)/flat/$$session.txt; \
	  $(call flat_session,$$mode,$$corner,constraints/lma_cluster_$${mode}$(CHECK_SDC_SUFFIX).sdc) SUMMARY=$(CHECKS_DIR)/flat/$$session.txt \
	    $(call timing,checks/flat_timing.tcl) > $(CHECKS_DIR)/flat/$$session.log 2>&1 || status=1; \
	  grep '^flat [a-z]* [a-z]*: [a-z_]*\(wns\|tns\|lane_ps\|sram_ps\|clock_\|insertion\|skew\|tap_min\|unannotated\|sinks\|FAIL\|PASS\)' $(CHECKS_DIR)/flat/$$session.log; \
	done; exit $$status

# A 600 ps clock, a lane without its SPEF and a 40 ps clock-path slew limit must each fail.
$(CHECKS_DIR)/bad/period_600.sdc: constraints/lma_cluster_func.sdc
	@mkdir -p $(@D)
	sed -e 's/^set period 909$$/set period 600/' \
	  -e 's|\[file join \[file dirname \[info script\]\] lma_common.sdc\]|$(CURDIR)/constraints/lma_common.sdc|' $< > $@

$(CHECKS_DIR)/bad/clock_slew_40.sdc: constraints/lma_cluster_func.sdc
	@mkdir -p $(@D)
	sed -e 's|\[file join \[file dirname \[info script\]\] lma_common.sdc\]|$(CURDIR)/constraints/lma_common.sdc|' $< > $@
	echo 'set_max_transition -clock_path 40 [get_clocks clk]' >> $@

flat-timing-bad: $(CHECK_CLUSTER_SPEF) $(CHECKS_DIR)/bad/period_600.sdc $(CHECKS_DIR)/bad/clock_slew_40.sdc
	@if $(call flat_session,func,slow,$(CHECKS_DIR)/bad/period_600.sdc) MODE=period_600 SUMMARY=$(CHECKS_DIR)/bad/period_600.txt \
	    $(call timing,checks/flat_timing.tcl) > $(CHECKS_DIR)/bad/period_600.log 2>&1; then \
	  echo "flat-timing-bad: a 600 ps clock passed"; exit 1; fi
	@grep 'FAIL' $(CHECKS_DIR)/bad/period_600.log
	@if $(call flat_session,func,fast,constraints/lma_cluster_func.sdc) MODE=no_lane2_spef SKIP_LANE_SPEF=u_lane2 \
	    SUMMARY=$(CHECKS_DIR)/bad/no_lane2_spef.txt $(call timing,checks/flat_timing.tcl) > $(CHECKS_DIR)/bad/no_lane2_spef.log 2>&1; then \
	  echo "flat-timing-bad: a lane without parasitics passed"; exit 1; fi
	@grep 'FAIL' $(CHECKS_DIR)/bad/no_lane2_spef.log
	@if $(call flat_session,func,slow,$(CHECKS_DIR)/bad/clock_slew_40.sdc) MODE=clock_slew_40 SUMMARY=$(CHECKS_DIR)/bad/clock_slew_40.txt \
	    $(call timing,checks/flat_timing.tcl) > $(CHECKS_DIR)/bad/clock_slew_40.log 2>&1; then \
	  echo "flat-timing-bad: a 40 ps clock-path slew limit passed"; exit 1; fi
	@grep 'FAIL.*clock pins' $(CHECKS_DIR)/bad/clock_slew_40.log
	@echo "flat-timing-bad: the three broken inputs failed as they must"

# TARGETS
# Insertion and skew come from the flat timing summaries, so flat-timing runs first.
TARGETS_ARGS = --lane-lef $(CHECK_LANE_LEF) --cluster-def $(CHECK_CLUSTER_DEF) --cluster-ir '$(CHECK_CLUSTER_IR)' \
  --flat $(foreach session,$(FLAT_SESSIONS),$(CHECKS_DIR)/flat/$(session).txt)

targets:
	python3 checks/targets.py --lane-def $(CHECK_LANE_DEF) --lane-ir '$(CHECK_LANE_IR)' $(TARGETS_ARGS)

# A lane DEF with every logic cell swapped to SLVT, and a lane report with 2% of drop.
$(CHECKS_DIR)/bad/lane_slvt.def: $(CHECK_LANE_DEF)
	@mkdir -p $(@D)
	sed -E 's/^(    - [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)[LR] /\1SL /' $< > $@

CHECK_LANE_IR_NEWEST = $(firstword $(shell ls -t $(CHECK_LANE_IR) 2>/dev/null))

$(CHECKS_DIR)/bad/lane_ir/report.json: $(CHECK_LANE_IR_NEWEST)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["figures"]["ir_drop_pct"] = 2.0; json.dump(r, open(sys.argv[2], "w"))' $< $@

targets-bad: $(CHECKS_DIR)/bad/lane_slvt.def $(CHECKS_DIR)/bad/lane_ir/report.json
	@python3 checks/targets.py --lane-def $(CHECKS_DIR)/bad/lane_slvt.def --lane-ir '$(CHECK_LANE_IR)' $(TARGETS_ARGS) \
	  > $(CHECKS_DIR)/bad/lane_slvt.log; test $$? -ne 0
	@grep '^lane .*SLVT share.*FAIL$$' $(CHECKS_DIR)/bad/lane_slvt.log
	@python3 checks/targets.py --lane-def $(CHECK_LANE_DEF) --lane-ir $(CHECKS_DIR)/bad/lane_ir/report.json $(TARGETS_ARGS) \
	  > $(CHECKS_DIR)/bad/lane_ir.log; test $$? -ne 0
	@grep '^lane .*IR drop *2\.00%.*FAIL$$' $(CHECKS_DIR)/bad/lane_ir.log
	@echo "targets-bad: both broken inputs failed as they must"

# ECO PROJECTION
# The lane is timed alone and flat, and the cluster's items come from the flat sessions.
# $(call eco_sessions,SDC,DIR,SESSIONS)
eco_sessions = mkdir -p $(2) && rm -f $(2)/*.txt && for session in $(3); do \
	  mode=$${session%_*}; corner=$${session\#*_}; \
	  $(call lane_session,$${mode},$$corner,$(1)) ECO_LIST=$(2)/lane_$$session.txt \
	    $(call timing,checks/eco_projection.tcl) > $(2)/lane_$$session.log 2>&1 || exit 1; \
	  $(call flat_session,$$mode,$$corner,constraints/lma_cluster_$$mode.sdc $(1)) ECO_LIST=$(2)/flat_$$session.txt \
	    $(call timing,checks/eco_projection.tcl) > $(2)/flat_$$session.log 2>&1 || exit 1; \
	done

eco-projection: $(CHECK_CLUSTER_SPEF)
	@$(call eco_sessions,checks/eco_revision.sdc,$(CHECKS_DIR)/eco,$(ECO_SESSIONS))
	python3 checks/eco_projection.py $(CHECKS_DIR)/eco/*.txt

# A transition limit of 60 ps must take the count over the allowance.
$(CHECKS_DIR)/bad/eco_tight.sdc: checks/eco_revision.sdc
	@mkdir -p $(@D)
	sed 's/^set_max_transition 120 /set_max_transition 60 /' $< > $@

eco-projection-bad: $(CHECK_CLUSTER_SPEF) $(CHECKS_DIR)/bad/eco_tight.sdc
	@$(call eco_sessions,$(CHECKS_DIR)/bad/eco_tight.sdc,$(CHECKS_DIR)/bad/eco,func_slow)
	@if python3 checks/eco_projection.py $(CHECKS_DIR)/bad/eco/*.txt; then \
	  echo "eco-projection-bad: a 60 ps limit passed"; exit 1; fi
	@echo "eco-projection-bad: the tight limit failed as it must"

# SCAN BALANCE
# The placed cluster's floorplan and chains, each lane chain counted at the length that
# the lane's stitch wrote. Shift time is set by the longest of the 20 chains.
CHECK_CLUSTER_PLACE_DEF = $(CLUSTER_DIR)/3_place.def
CHECK_LANE_CHAINS = $(LANE_DIR)/scan_chains.txt
floorplan_cluster = python3 checks/floorplan_targets.py cluster $(CHECK_CLUSTER_PLACE_DEF) --lef $(CHECK_LANE_LEF) \
  --settings flow/cluster/place.tcl --lane-chains $(1)

.PHONY: check-floorplan-cluster check-floorplan-cluster-bad

check-floorplan-cluster:
	$(call floorplan_cluster,$(CHECK_LANE_CHAINS))

# Lane chain 0 grown by a fifth after the cluster was stitched must fail the balance.
$(CHECKS_DIR)/bad/lane_chains_grown.txt: $(CHECK_LANE_CHAINS)
	@mkdir -p $(@D)
	awk 'NR == 1 { $$3 = int($$3 * 1.2) } { print }' $< > $@

check-floorplan-cluster-bad: check-floorplan-cluster $(CHECKS_DIR)/bad/lane_chains_grown.txt
	@$(call floorplan_cluster,$(CHECKS_DIR)/bad/lane_chains_grown.txt) > $(CHECKS_DIR)/bad/lane_chains_grown.log; test $$? -ne 0
	@grep '^FAIL scan balance' $(CHECKS_DIR)/bad/lane_chains_grown.log
	@echo "check-floorplan-cluster-bad: the grown lane chain failed as it must"

# PLACED CELLS
# Every cell of the routed levels by class, the cluster's total with its four lanes.
placed-cells:
	@mkdir -p $(CHECKS_DIR)
	python3 flow/placed_cells.py --lane-def $(CHECK_LANE_DEF) --lane-netlist $(LANE_NETLIST) \
	  --cluster-def $(CHECK_CLUSTER_DEF) --cluster-netlist $(CLUSTER_NETLIST) --lef $(CHECK_LANE_LEF) \
	  > $(CHECKS_DIR)/placed_cells.txt; status=$$?; cat $(CHECKS_DIR)/placed_cells.txt; exit $$status

# HOLD CELLS
# The path class of every hold cell, on the routed databases with sign-off's fast-corner
# extraction. It reads the sign-off runs, so it comes after them.
HOLD_DIR = $(CHECKS_DIR)/hold
hold-classes:
	@mkdir -p $(HOLD_DIR)
	FLOW_HOME=$(FLOW_HOME) LEVEL=lane DATABASE=$(LANE_DIR)/6_final.odb SDC=constraints/lma_lane_func.sdc \
	  SPEF=build/signoff/lane-final/parasitics/FF.spef LISTING=$(HOLD_DIR)/lane.txt \
	  $(call layout,checks/hold_classes.tcl) > $(HOLD_DIR)/lane.log 2>&1 || { tail -20 $(HOLD_DIR)/lane.log; exit 1; }
	FLOW_HOME=$(FLOW_HOME) LEVEL=cluster DATABASE=$(CLUSTER_DIR)/6_final.odb SDC=constraints/lma_cluster_func.sdc \
	  LANE_VIEWS=$(CHECK_LANE_VIEWS) SPEF=build/signoff/cluster-full/parasitics/FF.spef LISTING=$(HOLD_DIR)/cluster.txt \
	  $(call layout,checks/hold_classes.tcl) > $(HOLD_DIR)/cluster.log 2>&1 || { tail -20 $(HOLD_DIR)/cluster.log; exit 1; }
	@for level in lane cluster; do echo "== $$level"; sed -n '/^class /,/^total /p' $(HOLD_DIR)/$$level.log; \
	  grep -h '^scan links\|^hold classes' $(HOLD_DIR)/$$level.log; done

# SCAN RESTITCH
# The lane's tree database with a chain broken halfway must stop the restitch, and a
# functional input moved to another flop must fail its source check.
scan-leaves-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	FLOW_HOME=$(FLOW_HOME) DATABASE=$(LANE_DIR)/4_cts.odb SDC=constraints/lma_lane_func.sdc \
	  $(call layout,checks/scan_leaves_bad.tcl) > $(CHECKS_DIR)/bad/scan_leaves.log 2>&1 || { tail -5 $(CHECKS_DIR)/bad/scan_leaves.log; exit 1; }
	@grep '^scan leaves bad: refused' $(CHECKS_DIR)/bad/scan_leaves.log
	@grep '^scan leaves bad: moved source refused' $(CHECKS_DIR)/bad/scan_leaves.log
