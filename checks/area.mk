# AREA BASELINE
# Included by the top Makefile. The targets read the stage databases of CELLS_BUILD and
# write nothing there, so a released build folder can be measured in place. Results go
# to a folder of build/ named after CELLS_BUILD.
CELLS_BUILD ?= build
AREA_DIR = build/area/$(subst /,-,$(patsubst /%,%,$(abspath $(CELLS_BUILD))))
AREA_REPLAY = $(AREA_DIR)/replay
AREA_STAGES = $(AREA_DIR)/stages
CELLS_LANE = $(CELLS_BUILD)/lane
CELLS_CLUSTER = $(CELLS_BUILD)/cluster
CELLS_LANE_VIEWS = $(CELLS_LANE)/views

# Replays keep to four threads. The flow gives the same databases at any fixed count,
# and the replay checks that it ends on the stage's own database.
AREA_LANE_ENV = FLOW_HOME=$(FLOW_HOME) NUM_CORES=4 DESIGN_TOP=lma_lane SDC=constraints/lma_lane_func.sdc \
  ROUTE_RULES_HOOK=$(LANE_ROUTE_HOOK) RULE_LEF=flow/lane/cut_rules.lef
AREA_CLUSTER_ENV = FLOW_HOME=$(FLOW_HOME) NUM_CORES=4 DESIGN_TOP=lma_cluster SDC=constraints/lma_cluster_func.sdc \
  LANE_LEF=$(CELLS_LANE_VIEWS)/lma_lane.lef LANE_LIB=$(CELLS_LANE_VIEWS)/lma_lane_slow.lib \
  LANE_VIEWS=$(CELLS_LANE_VIEWS) LANE_SCAN_CHAINS=$(CELLS_LANE)/scan_chains.txt

.PHONY: cell-classes repair-trial area-hold-classes area-replay-bad

# STAGE LISTINGS
# $(call stage_list,DATABASE,LISTING)
stage_list = mkdir -p $(dir $(2)) && rm -rf $(2).steps && DATABASE=$(1) STEPS_DIR=$(2).steps \
  $(call layout,checks/repair_steps.tcl) > $(2).log 2>&1 && mv $(2).steps/00_*.txt $(2) && rm -rf $(2).steps

$(AREA_STAGES)/lane_%.txt: $(CELLS_LANE)/%.odb checks/repair_steps.tcl
	$(call stage_list,$<,$@)

$(AREA_STAGES)/cluster_%.txt: $(CELLS_CLUSTER)/%.odb checks/repair_steps.tcl
	$(call stage_list,$<,$@)

# REPLAYS
# $(call replay,FOLDER,INPUT DATABASE,STAGE SCRIPT,ENVIRONMENT,STAGE LISTING): the stage's
# last snapshot must list the same cells and masters as the stage database.
replay = rm -rf $(1) && mkdir -p $(1) && \
  $(4) DATABASE=$(2) OUT_DIR=$(1) STEPS_DIR=$(1)/steps STAGE_SCRIPT=$(3) \
    $(call layout,checks/repair_steps.tcl) > $(1)/replay.log 2>&1 || { tail -20 $(1)/replay.log; exit 1; }; \
  sort $(5) > $(1)/stage.sorted && sort $$(ls $(1)/steps/*.txt | tail -1) > $(1)/replay.sorted && \
  if cmp -s $(1)/stage.sorted $(1)/replay.sorted; then echo "replay $(1): ends on the stage database"; \
  else echo "replay $(1): FAIL, ends away from $(5)"; exit 1; fi

AREA_REPLAY_DEPS = checks/repair_steps.tcl $(LOAD) $(SCAN) flow/utilization.tcl

$(AREA_REPLAY)/lane_place.done: $(AREA_STAGES)/lane_3_place.txt $(AREA_REPLAY_DEPS) flow/lane/place.tcl
	$(call replay,$(basename $@),$(CELLS_LANE)/2_floorplan.odb,flow/lane/place.tcl,$(AREA_LANE_ENV),$<)
	touch $@

$(AREA_REPLAY)/lane_cts.done: $(AREA_STAGES)/lane_4_cts.txt $(AREA_REPLAY_DEPS) flow/lane/cts.tcl
	$(call replay,$(basename $@),$(CELLS_LANE)/3_place.odb,flow/lane/cts.tcl,$(AREA_LANE_ENV),$<)
	touch $@

$(AREA_REPLAY)/lane_route.done: $(AREA_STAGES)/lane_5_2_route.txt $(AREA_REPLAY_DEPS) flow/lane/route.tcl
	$(call replay,$(basename $@),$(CELLS_LANE)/4_cts.odb,flow/lane/route.tcl,$(AREA_LANE_ENV),$<)
	touch $@

$(AREA_REPLAY)/cluster_place.done: $(AREA_STAGES)/cluster_3_place.txt $(AREA_REPLAY_DEPS) flow/cluster/place.tcl
	$(call replay,$(basename $@),$(CELLS_CLUSTER)/2_floorplan.odb,flow/cluster/place.tcl,$(AREA_CLUSTER_ENV),$<)
	touch $@

$(AREA_REPLAY)/cluster_cts.done: $(AREA_STAGES)/cluster_4_cts.txt $(AREA_REPLAY_DEPS) flow/cluster/cts.tcl
	$(call replay,$(basename $@),$(CELLS_CLUSTER)/3_place.odb,flow/cluster/cts.tcl,$(AREA_CLUSTER_ENV),$<)
	touch $@

$(AREA_REPLAY)/cluster_route.done: $(AREA_STAGES)/cluster_5_1_grt.txt $(AREA_REPLAY_DEPS) flow/cluster/route.tcl
	$(call replay,$(basename $@),$(CELLS_CLUSTER)/4_cts.odb,flow/cluster/route.tcl,$(AREA_CLUSTER_ENV),$<)
	touch $@

# A replay from the wrong stage database must fail its comparison.
area-replay-bad: $(AREA_STAGES)/lane_4_cts.txt
	@if ( $(call replay,$(AREA_DIR)/bad/lane_place,$(CELLS_LANE)/2_floorplan.odb,flow/lane/place.tcl,$(AREA_LANE_ENV),$<) ); then \
	  echo "area-replay-bad: a placement replay matched the clock tree stage"; exit 1; fi
	@echo "area-replay-bad: the replay failed on the wrong stage database, as it must"

# BUFFER NETS
$(AREA_DIR)/lane_nets.txt: $(CELLS_LANE)/6_final.odb checks/repair_nets.tcl
	@mkdir -p $(@D)
	DATABASE=$< LISTING=$@ $(call layout,checks/repair_nets.tcl) > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

$(AREA_DIR)/cluster_nets.txt: $(CELLS_CLUSTER)/6_final.odb checks/repair_nets.tcl
	@mkdir -p $(@D)
	DATABASE=$< LISTING=$@ $(call layout,checks/repair_nets.tcl) > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

# CELL CLASSES
# The placed cell classes of both levels and of the whole cluster, then each level's
# repair buffers by step, cause and net.
AREA_LANE_STEPS = place=$(AREA_REPLAY)/lane_place/steps cts=$(AREA_REPLAY)/lane_cts/steps \
  route=$(AREA_REPLAY)/lane_route/steps 'finish: fill=$(AREA_STAGES)/lane_6_final.txt'
AREA_CLUSTER_STEPS = place=$(AREA_REPLAY)/cluster_place/steps cts=$(AREA_REPLAY)/cluster_cts/steps \
  route=$(AREA_REPLAY)/cluster_route/steps 'droute: routed repair=$(AREA_STAGES)/cluster_5_2_route.txt' \
  'finish: fill=$(AREA_STAGES)/cluster_6_final.txt'

cell-classes: $(foreach stage,place cts route,$(AREA_REPLAY)/lane_$(stage).done $(AREA_REPLAY)/cluster_$(stage).done) \
    $(AREA_STAGES)/lane_6_final.txt $(AREA_STAGES)/cluster_5_2_route.txt $(AREA_STAGES)/cluster_6_final.txt \
    $(AREA_DIR)/lane_nets.txt $(AREA_DIR)/cluster_nets.txt
	python3 flow/placed_cells.py --lane-def $(CELLS_LANE)/6_final.def --lane-netlist $(CELLS_LANE)/synth/lma_lane.v \
	  --cluster-def $(CELLS_CLUSTER)/6_final.def --cluster-netlist $(CELLS_CLUSTER)/synth/lma_cluster.v \
	  --lef $(CELLS_LANE_VIEWS)/lma_lane.lef > $(AREA_DIR)/placed_cells.txt
	python3 checks/repair_sources.py lane --final-def $(CELLS_LANE)/6_final.def \
	  --netlist $(CELLS_LANE)/synth/lma_lane.v --steps $(AREA_LANE_STEPS) --nets $(AREA_DIR)/lane_nets.txt \
	  > $(AREA_DIR)/lane.txt
	python3 checks/repair_sources.py spine --final-def $(CELLS_CLUSTER)/6_final.def \
	  --netlist $(CELLS_CLUSTER)/synth/lma_cluster.v --lef $(CELLS_LANE_VIEWS)/lma_lane.lef \
	  --steps $(AREA_CLUSTER_STEPS) --nets $(AREA_DIR)/cluster_nets.txt > $(AREA_DIR)/spine.txt
	@cat $(AREA_DIR)/placed_cells.txt $(AREA_DIR)/lane.txt $(AREA_DIR)/spine.txt

# BUFFER TRIAL
# Each level's final database with its repair buffers removed and the placement's
# repairs run again, at the flow's wire estimate and at 0.906 of its capacitance (the
# flow's extraction reads 9.4% more than sign-off's). A run with nothing removed shows
# what the repairs add to the layout as it stands.
AREA_TRIALS = none:1.0 all:1.0 all:0.906
repair-trial:
	@mkdir -p $(AREA_DIR)/trial
	@status=0; for level in lane cluster; do for trial in $(AREA_TRIALS); do \
	  remove=$${trial%:*}; scale=$${trial#*:}; \
	  if [ $$level = lane ]; then env="$(AREA_LANE_ENV)"; else env="$(AREA_CLUSTER_ENV)"; fi; \
	  env $$env LEVEL=$$level DATABASE=$(CELLS_BUILD)/$$level/6_final.odb REMOVE=$$remove WIRE_SCALE=$$scale \
	    $(call layout,checks/buffer_trial.tcl) > $(AREA_DIR)/trial/$${level}_$${remove}_$$scale.log 2>&1 || status=1; \
	  echo "== $$level, remove $$remove, wire capacitance x$$scale"; \
	  grep '^buffer trial' $(AREA_DIR)/trial/$${level}_$${remove}_$$scale.log || status=1; \
	done; done; exit $$status

# HOLD CELLS
# The hold class check on CELLS_BUILD, with that folder's sign-off extraction.
area-hold-classes:
	@mkdir -p $(AREA_DIR)/hold
	FLOW_HOME=$(FLOW_HOME) LEVEL=lane DATABASE=$(CELLS_LANE)/6_final.odb SDC=constraints/lma_lane_func.sdc \
	  SPEF=$(CELLS_BUILD)/signoff/lane-final/parasitics/FF.spef LISTING=$(AREA_DIR)/hold/lane.txt \
	  $(call layout,checks/hold_classes.tcl) > $(AREA_DIR)/hold/lane.log 2>&1 || { tail -20 $(AREA_DIR)/hold/lane.log; exit 1; }
	FLOW_HOME=$(FLOW_HOME) LEVEL=cluster DATABASE=$(CELLS_CLUSTER)/6_final.odb SDC=constraints/lma_cluster_func.sdc \
	  LANE_VIEWS=$(CELLS_LANE_VIEWS) SPEF=$(CELLS_BUILD)/signoff/cluster-full/parasitics/FF.spef \
	  LISTING=$(AREA_DIR)/hold/cluster.txt \
	  $(call layout,checks/hold_classes.tcl) > $(AREA_DIR)/hold/cluster.log 2>&1 || { tail -20 $(AREA_DIR)/hold/cluster.log; exit 1; }
	@for level in lane cluster; do echo "== $$level"; sed -n '/^class /,/^total /p' $(AREA_DIR)/hold/$$level.log; \
	  grep -h '^scan links\|^hold classes' $(AREA_DIR)/hold/$$level.log; done
