# EQUIVALENCE
# Included at the end of the top Makefile, after its LANE and CLUSTER variables. The
# checker refuses a path through a symbolic link (build/ is one) and inputs in its own
# folder, so each check runs in the real path of its folder with its inputs in in/.
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach flavour,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
  $(firstword $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*))))

# A passing check takes seconds. A real fault can also end without an answer (exit 2),
# so the budget is kept short and only exit 0 passes.
EQUIV_BUDGET = 300

# $(call reference,TOP,FOLDER,MACROS,OPTIONS,FILES): writes FOLDER/in/rtl.v and FOLDER/findings.txt.
reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS) $(3)) $(4) \
  --findings $(2)/findings.txt -o $(2)/in/rtl.v $(5) > $(2)/reference.log 2>&1 \
  || { tail -20 $(2)/reference.log; exit 1; }

# $(call equivalence,FOLDER,TOP,NETLIST,STAGES,MACROS,OPTIONS): NETLIST lies in FOLDER/in.
equivalence = rm -f $(1)/job.yaml $(1)/report.json $(1)/difference.vcd && \
  stages=$$(cd -P $(4) && pwd) && cd -P $(1) && \
  python3 $(CURDIR)/tools/equiv_job.py job --top $(2) --golden in/rtl.v --candidate in/$(3) \
    --findings findings.txt $(addprefix --lib ,$(EQUIV_LIBS) $(5)) --clock clk --hints $$stages \
    --budget $(EQUIV_BUDGET) --threads $(NUM_CORES) $(6) -o job.yaml && \
  $(EQUIV) --config job.yaml

.PHONY: equiv-lane equiv-cluster equiv-cluster-bad

# LANE
# The placed netlist, with scan flops, stitched chains and repair buffers. The chains
# end on scan_out, which the RTL ties low, so that port is taken off both sides and
# scan_en is held low.
LANE_EQUIV = $(LANE_DIR)/equiv
LANE_MACRO_LIBS = $(EQUIV_LIB_DIR)/fakeram_256x64.lib

equiv-lane: place-lane
	@mkdir -p $(LANE_EQUIV)/in
	$(REDO) --log $(LANE_EQUIV)/netlist.log --tag '$(PNR_VERSION)' $(LANE_EQUIV)/netlist.stamp \
	  $(LANE_DIR)/3_place.v $(LANE_EQUIV)/in/lma_lane.v \
	  -- $(LANE_DIR)/3_place.odb flow/netlist.tcl \
	  -- DATABASE=$(LANE_DIR)/3_place.odb NETLIST=$(LANE_DIR)/3_place.v \
	     CHECK_NETLIST=$(LANE_EQUIV)/in/lma_lane.v REMOVE_PORTS='scan_out*' \
	     $(call layout,flow/netlist.tcl)
	$(call reference,lma_lane,$(LANE_EQUIV),$(LANE_MACRO_LIBS),--remove-port scan_out,$(LANE_FILES))
	$(call equivalence,$(LANE_EQUIV),lma_lane,lma_lane.v,$(LANE_DIR)/synth/stages,$(LANE_MACRO_LIBS),--constant scan_en=0)

# CLUSTER
# The synthesized netlist, with the four lanes as black boxes on both sides.
CLUSTER_EQUIV = $(CLUSTER_DIR)/equiv
CLUSTER_MACRO_LIBS = $(EQUIV_LIB_DIR)/fakeram_256x64.lib $(EQUIV_LIB_DIR)/fakeram_256x128.lib

equiv-cluster: synth-cluster
	@mkdir -p $(CLUSTER_EQUIV)/in
	cp $(CLUSTER_NETLIST) $(CLUSTER_EQUIV)/in/lma_cluster.v
	$(call reference,lma_cluster,$(CLUSTER_EQUIV),$(CLUSTER_MACRO_LIBS),--blackbox lma_lane,$(CLUSTER_FILES))
	$(call equivalence,$(CLUSTER_EQUIV),lma_cluster,lma_cluster.v,$(CLUSTER_DIR)/synth/stages,$(CLUSTER_MACRO_LIBS))

# The check must find a difference in a copy of the netlist whose s_axis_tready
# register loads a constant 1. The RTL takes that port low at every edge that samples
# rst_n low, so the difference shows within two frames. A run that ends with no
# answer, a crash or no trace fails.
CLUSTER_EQUIV_BAD = $(CLUSTER_DIR)/equiv_bad

equiv-cluster-bad: synth-cluster
	@mkdir -p $(CLUSTER_EQUIV_BAD)/in
	sed "/u_input\.s_axis_tready[$$]/,/);/s/\.D([^)]*)/.D(1'b1)/" $(CLUSTER_NETLIST) > $(CLUSTER_EQUIV_BAD)/in/lma_cluster.v
	! cmp -s $(CLUSTER_NETLIST) $(CLUSTER_EQUIV_BAD)/in/lma_cluster.v
	$(call reference,lma_cluster,$(CLUSTER_EQUIV_BAD),$(CLUSTER_MACRO_LIBS),--blackbox lma_lane,$(CLUSTER_FILES))
	( $(call equivalence,$(CLUSTER_EQUIV_BAD),lma_cluster,lma_cluster.v,$(CLUSTER_DIR)/synth/stages,$(CLUSTER_MACRO_LIBS),--trace difference.vcd) ); \
	  python3 tools/equiv_job.py difference --status $$? --port s_axis_tready \
	    --report $(CLUSTER_EQUIV_BAD)/report.json --trace $(CLUSTER_EQUIV_BAD)/difference.vcd

# ECO REVISION
# Each level's ECO netlist against its base netlist, register by register and with the
# scan chains, so scan_en stays free. The cluster's lanes are compared at their pins
# through the ECO lane's Liberty view.
# $(call eco_equivalence,FOLDER,BASE,ECO,TOP,BOX_LIBS)
eco_equivalence = rm -rf $(1) && mkdir -p $(1)/in && cp $(2) $(1)/in/base.v && cp $(3) $(1)/in/eco.v && \
  $(if $(5),cp $(5) $(1)/in/ &&) cd -P $(1) && \
  $(EQUIV) in/base.v in/eco.v --top $(4) $(addprefix --lib ,$(EQUIV_LIBS) $(LANE_MACRO_LIBS)) \
    $(addprefix --lib in/,$(notdir $(5))) $(if $(filter lma_cluster,$(4)),--lib $(EQUIV_LIB_DIR)/fakeram_256x128.lib) \
    --paired --clock clk --report report.json --log eqcheck.log --threads $(NUM_CORES) --wall $(EQUIV_BUDGET)

.PHONY: equiv-eco equiv-eco-lane equiv-eco-cluster equiv-eco-lane-bad

equiv-eco: equiv-eco-lane equiv-eco-cluster

equiv-eco-lane: eco-lane
	$(call eco_equivalence,$(LANE_ECO_DIR)/equiv,$(LANE_DIR)/6_final.v,$(LANE_ECO_DIR)/6_final.v,lma_lane)

equiv-eco-cluster: eco-cluster
	$(call eco_equivalence,$(CLUSTER_ECO_DIR)/equiv,$(CLUSTER_DIR)/6_final.v,$(CLUSTER_ECO_DIR)/6_final.v,lma_cluster,$(LANE_ECO_VIEWS_DIR)/lma_lane_slow.lib)

# A copy of the ECO lane with one hold buffer drawn as an inverter must be found
# different (exit 1); no answer (exit 2) or a crash fails.
equiv-eco-lane-bad: eco-lane
	@mkdir -p $(LANE_ECO_DIR)/equiv_bad
	sed '0,/^ HB1xp67_ASAP7_75t_R /s//  INVx1_ASAP7_75t_R /' $(LANE_ECO_DIR)/6_final.v > $(LANE_ECO_DIR)/equiv_bad/eco_inverter.v
	! cmp -s $(LANE_ECO_DIR)/6_final.v $(LANE_ECO_DIR)/equiv_bad/eco_inverter.v
	( $(call eco_equivalence,$(LANE_ECO_DIR)/equiv_bad/run,$(LANE_DIR)/6_final.v,$(LANE_ECO_DIR)/equiv_bad/eco_inverter.v,lma_lane) ); \
	  status=$$?; grep -q '"verdict": *"NOT-EQUIVALENT"' $(LANE_ECO_DIR)/equiv_bad/run/report.json && test $$status -eq 1 \
	  || { echo "equiv-eco-lane-bad: the inverter was not found (exit $$status)"; exit 1; }
	@echo "equiv-eco-lane-bad: the inverted buffer was found different"

# FIX REVISION
# The patched synthesis against a routed cluster netlist, with scan_en held low and the
# scan outputs taken off both sides (the synthesis has no chains). Against the fix
# netlist it must pass; against the ECO netlist it must fail, and pass again once the
# registers whose next state the fix changes are cut from both sides, which shows that
# the edit is needed there and nowhere else. Registers are matched by behaviour (mode
# settled), since the routed copy holds the spare flops, which the synthesis has no
# partner for: their D is tied low and only the next flop's scan input reads them.
# Sign-off's equivalence pairs them itself.
# $(call fix_equivalence,FOLDER,ROUTED_NETLIST[,CUT_CELLS])
# CUT_CELLS: globs of cells removed from both netlists, their outputs' loads tied low.
fix_equivalence = rm -rf $(1) && mkdir -p $(1)/in && \
  NETLIST=$(CLUSTER_FIX_NETLIST) CHECK_NETLIST=$(1)/in/golden.v DESIGN_TOP=lma_cluster REMOVE_PORTS='scan_out*' \
    $(if $(3),REMOVE_CELLS='$(3)') EXTRA_LEFS=$(LANE_ECO_VIEWS_DIR)/lma_lane.lef $(call layout,flow/check_netlist.tcl) > $(1)/golden.log 2>&1 && \
  NETLIST=$(2) CHECK_NETLIST=$(1)/in/candidate.v DESIGN_TOP=lma_cluster REMOVE_PORTS='scan_out*' \
    $(if $(3),REMOVE_CELLS='$(3)') EXTRA_LEFS=$(LANE_ECO_VIEWS_DIR)/lma_lane.lef $(call layout,flow/check_netlist.tcl) > $(1)/candidate.log 2>&1 && \
  $(if $(3),cut_golden=$$(sed -n 's/^check_netlist: //p' $(1)/golden.log) && cut_candidate=$$(sed -n 's/^check_netlist: //p' $(1)/candidate.log) && \
    echo "golden $$cut_golden; candidate $$cut_candidate" > $(1)/cut.txt && \
    { test "$$cut_golden" = "$$cut_candidate" && test -n "$$cut_golden" || { echo "the two netlists lost different cells: $$(cat $(1)/cut.txt)"; exit 5; }; } &&) \
  cp $(LANE_ECO_VIEWS_DIR)/lma_lane_slow.lib $(1)/in/ && \
  { echo "input_paths: [in/golden.v, in/candidate.v]"; \
    echo "verilog_design1_top: lma_cluster"; echo "verilog_design2_top: lma_cluster"; \
    echo "liberty_files: [$(foreach lib,$(EQUIV_LIBS) $(CLUSTER_MACRO_LIBS),'$(lib)', )'in/lma_lane_slow.lib']"; \
    echo "mode: settled"; echo "clock: [clk]"; echo "constants: {scan_en: 0}"; \
    echo "budget_wall_s: $(EQUIV_BUDGET)"; echo "threads: $(NUM_CORES)"; \
    echo "report_json: 'report.json'"; echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml && \
  cd -P $(1) && $(EQUIV) --config job.yaml

.PHONY: equiv-fix equiv-fix-find equiv-fix-find-bad

equiv-fix: fix-cluster synth-cluster-fix views-lane-eco
	$(call fix_equivalence,$(CLUSTER_FIX_DIR)/equiv,$(CLUSTER_FIX_DIR)/6_final.v)

# The registers that take the compare's match (rtl/lma_cluster_report.sv): the staged
# beat, and the push and drop flags. The ECO netlist must differ from the patched
# synthesis (exit 1), and equal it (exit 0) with these registers cut from both. The
# equivalence tool's own list of differing points is best effort (it names some of
# them, or none), so the check does not read it.
FIX_FIND_CUT = u_report.stage_beat* u_report.stage_push* u_report.stage_drop*
# The broken input: the flags left in, so the cut netlists still differ (exit 1).
FIX_FIND_CUT_BAD = u_report.stage_beat*
equiv-fix-find: eco-cluster synth-cluster-fix views-lane-eco
	( { $(call fix_equivalence,$(CLUSTER_FIX_DIR)/equiv_find,$(CLUSTER_ECO_DIR)/6_final.v); } > /dev/null 2>&1 ); \
	  status=$$?; test $$status -eq 1 || { echo "equiv-fix-find: FAIL, the ECO netlist gave exit $$status, not a difference"; exit 1; }
	( { $(call fix_equivalence,$(CLUSTER_FIX_DIR)/equiv_find_cut,$(CLUSTER_ECO_DIR)/6_final.v,$(FIX_FIND_CUT)); } > $(CLUSTER_FIX_DIR)/equiv_find_cut.log 2>&1 ); \
	  status=$$?; test $$status -eq 0 || { tail -3 $(CLUSTER_FIX_DIR)/equiv_find_cut.log; echo "equiv-fix-find: FAIL, with $(FIX_FIND_CUT) cut the ECO netlist gave exit $$status, not equivalence"; exit 1; }
	@echo "equiv-fix-find: the ECO netlist differs from the patched synthesis, and equals it with $(FIX_FIND_CUT) cut from both ($$(cat $(CLUSTER_FIX_DIR)/equiv_find_cut/cut.txt))"

equiv-fix-find-bad: eco-cluster synth-cluster-fix views-lane-eco
	( { $(call fix_equivalence,$(CLUSTER_FIX_DIR)/equiv_find_bad,$(CLUSTER_ECO_DIR)/6_final.v,$(FIX_FIND_CUT_BAD)); } > $(CLUSTER_FIX_DIR)/equiv_find_bad.log 2>&1 ); \
	  status=$$?; test $$status -eq 1 || { tail -3 $(CLUSTER_FIX_DIR)/equiv_find_bad.log; echo "equiv-fix-find-bad: FAIL, with $(FIX_FIND_CUT_BAD) alone cut the ECO netlist gave exit $$status, not a difference"; exit 1; }
	@echo "equiv-fix-find-bad: with $(FIX_FIND_CUT_BAD) alone cut, the ECO netlist still differs, as it must"
