# SIMULATION CHECKS
# Included by the top Makefile after its LANE and CLUSTER variables.
include tools/sim.mk

SIM_CHECK_DIR = build/sim_checks
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# $(call passed,TOP,LOG,TAG): follows a run. It prints the testbench's TAG lines and
# passes only on exit 0 with a PASS line, so that a run that stops early fails.
passed = status=$$?; grep '^$(3)' $(2); \
  if [ $$status -ne 0 ] || ! grep -q '^$(3) .*: PASS' $(2); then echo "$(1): FAIL, see $(2)"; exit 1; fi

.PHONY: sim-checks xcheck-cluster xcheck-lane xcheck-bad scan-lane scan-lane-bad

sim-checks: xcheck-cluster xcheck-lane scan-lane

# RESET FROM X
XCHECK_CLUSTER = $(SIM_CHECK_DIR)/xcheck_cluster
XCHECK_LANE = $(SIM_CHECK_DIR)/xcheck_lane

xcheck-cluster:
	@mkdir -p $(XCHECK_CLUSTER)
	$(call simulate,lma_cluster_reset_x_tb,$(XCHECK_CLUSTER)/sim.log,$(CLUSTER_FILES) -f sim/reset_x/cluster.f); \
	  $(call passed,lma_cluster_reset_x_tb,$(XCHECK_CLUSTER)/sim.log,xcheck)

xcheck-lane:
	@mkdir -p $(XCHECK_LANE)
	$(call simulate,lma_lane_reset_x_tb,$(XCHECK_LANE)/sim.log,$(LANE_FILES) -f sim/reset_x/lane.f); \
	  $(call passed,lma_lane_reset_x_tb,$(XCHECK_LANE)/sim.log,xcheck)

# The check must fail on a copy of the RTL in which one valid register of each
# level keeps its old value in reset.
XCHECK_BAD = $(SIM_CHECK_DIR)/xcheck_bad

xcheck-bad:
	rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD) && cp -r rtl $(XCHECK_BAD)/rtl
	sed -i "s/pin_valid <= 1'b0;/pin_valid <= pin_valid;/" $(XCHECK_BAD)/rtl/lma_cluster_input.sv
	sed -i "s/level_q <= '0;/level_q <= level_q;/" $(XCHECK_BAD)/rtl/lma_lane_input.sv
	! cmp -s rtl/lma_cluster_input.sv $(XCHECK_BAD)/rtl/lma_cluster_input.sv
	! cmp -s rtl/lma_lane_input.sv $(XCHECK_BAD)/rtl/lma_lane_input.sv
	! ( $(call simulate,lma_cluster_reset_x_tb,$(XCHECK_BAD)/cluster.log,$(addprefix $(XCHECK_BAD)/,$(CLUSTER_FILES)) -f sim/reset_x/cluster.f); \
	    $(call passed,lma_cluster_reset_x_tb,$(XCHECK_BAD)/cluster.log,xcheck) )
	! ( $(call simulate,lma_lane_reset_x_tb,$(XCHECK_BAD)/lane.log,$(addprefix $(XCHECK_BAD)/,$(LANE_FILES)) -f sim/reset_x/lane.f); \
	    $(call passed,lma_lane_reset_x_tb,$(XCHECK_BAD)/lane.log,xcheck) )

# CONTEXT LAG
# The scoreboard asserts on every retire that the tap has not run further ahead
# than the window keeps. The assertion must fire on a copy of the RTL in which only
# groups with probes take a slot, since then slot-less advances let the tap run on.
CONTEXT_LAG_BAD = $(SIM_CHECK_DIR)/context_lag_bad

.PHONY: context-lag-bad

context-lag-bad:
	rm -rf $(CONTEXT_LAG_BAD) && mkdir -p $(CONTEXT_LAG_BAD) && cp -r rtl $(CONTEXT_LAG_BAD)/rtl
	sed -i "s/need_slot_q <= hash_advance || hash_drain;/need_slot_q <= (hash_valid != '0) || hash_drain;/" \
	  $(CONTEXT_LAG_BAD)/rtl/lma_lane_steer.sv
	! cmp -s rtl/lma_lane_steer.sv $(CONTEXT_LAG_BAD)/rtl/lma_lane_steer.sv
	$(call simulate,lma_lane_tb,$(CONTEXT_LAG_BAD)/lane.log,$(addprefix $(CONTEXT_LAG_BAD)/,$(LANE_FILES)) \
	  sim/models/fakeram_256x64.v sim/models/ICGx1_ASAP7_75t_R.v tb/lma_lane_tb.sv +test=lane_merge); \
	  status=$$?; grep -m 1 -B 1 'Scope: .*context_lag' $(CONTEXT_LAG_BAD)/lane.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'Scope: .*context_lag' $(CONTEXT_LAG_BAD)/lane.log; then \
	    echo "context-lag-bad: the assertion did not fire, see $(CONTEXT_LAG_BAD)/lane.log"; exit 1; fi

# CANDIDATE LATENCY
# The cluster's latency check must fire on a copy of the RTL that hands every lookup's
# result to the report stage two cycles late, with its data intact, while the bench's
# own checks of the reports still pass.
LATENCY_BAD = $(SIM_CHECK_DIR)/latency_bad

.PHONY: latency-bad

latency-bad:
	rm -rf $(LATENCY_BAD) && mkdir -p $(LATENCY_BAD) && cp -r rtl $(LATENCY_BAD)/rtl
	sed -i -e '/^  \/\/ REPORT OUTPUT$$/i\
  logic [1:0] late_valid;\
  logic [1:0] late_match;\
  logic [1:0][63:0] late_data;\
  logic [1:0][87:0] late_rules;\
  always_ff @(posedge clk) begin\
    late_valid <= {late_valid[0], report_valid};\
    late_match <= {late_match[0], report_match};\
    late_data <= {late_data[0], report_data};\
    late_rules <= {late_rules[0], report_rules};\
  end' \
	  -e '/lma_cluster_report u_report (/,/);/ s/^    \.report_\(valid\|match\|data\|rules\)\( *\)(report_[a-z]*),$$/    .report_\1\2(late_\1[1]),/' \
	  $(LATENCY_BAD)/rtl/lma_cluster.sv
	test $$(grep -c '(late_[a-z]*\[1\])' $(LATENCY_BAD)/rtl/lma_cluster.sv) -eq 4
	$(call simulate,lma_cluster_tb,$(LATENCY_BAD)/cluster.log,$(addprefix $(LATENCY_BAD)/,$(CLUSTER_FILES)) \
	  sim/models/fakeram_256x64.v sim/models/fakeram_256x128.v sim/models/ICGx1_ASAP7_75t_R.v tb/lma_cluster_tb.sv +test=barrier+packet_latency); \
	  status=$$?; fired=$$(grep -c '$(LATENCY_BAD)/rtl/lma_cluster.sv:[0-9]*:' $(LATENCY_BAD)/cluster.log); \
	  echo "latency-bad: the latency check fired $$fired times on reports two cycles late"; \
	  if [ $$status -eq 0 ] || [ $$fired -eq 0 ]; then \
	    echo "latency-bad: the check did not fire, see $(LATENCY_BAD)/cluster.log"; exit 1; fi

# SCAN SHIFT
# The placed lane netlist with its chains stitched. The shift runs even where the
# tracer fails, and both must pass.
SCAN_LANE = $(SIM_CHECK_DIR)/scan_lane
SCAN_LANE_NETLIST = $(SCAN_LANE)/lma_lane.v
SCAN_LANE_FILES = +incdir+$(SCAN_LANE) $(SCAN_LANE)/cells.v $(SCAN_LANE_NETLIST) -f sim/scan/lane.f

scan-lane: place-lane
	$(REDO) --log $(SCAN_LANE)/netlist.log --tag '$(PNR_VERSION)' $(SCAN_LANE)/netlist.stamp $(SCAN_LANE_NETLIST) \
	  -- $(LANE_DIR)/3_place.odb flow/netlist.tcl \
	  -- DATABASE=$(LANE_DIR)/3_place.odb NETLIST=$(SCAN_LANE_NETLIST) $(call layout,flow/netlist.tcl)
	python3 sim/scan/cell_models.py $(CELL_MODEL_DIR) $(SCAN_LANE)/cells.v
	python3 sim/scan/chains.py $(SCAN_LANE_NETLIST) --header $(SCAN_LANE)/chains.svh; traced=$$?; \
	  $(call simulate_cells,lma_lane_scan_tb,$(SCAN_LANE)/sim.log,$(SCAN_LANE_FILES)); \
	  $(call passed,lma_lane_scan_tb,$(SCAN_LANE)/sim.log,scan); exit $$traced

# The check must fail on a copy of the netlist with the first SI pin in it tied low.
SCAN_LANE_BAD = $(SIM_CHECK_DIR)/scan_lane_bad

scan-lane-bad: scan-lane
	@mkdir -p $(SCAN_LANE_BAD)
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_LANE_NETLIST) > $(SCAN_LANE_BAD)/lma_lane.v
	! cmp -s $(SCAN_LANE_NETLIST) $(SCAN_LANE_BAD)/lma_lane.v
	! python3 sim/scan/chains.py $(SCAN_LANE_BAD)/lma_lane.v --header $(SCAN_LANE_BAD)/chains.svh
	! ( $(call simulate_cells,lma_lane_scan_tb,$(SCAN_LANE_BAD)/sim.log,+incdir+$(SCAN_LANE_BAD) $(SCAN_LANE)/cells.v $(SCAN_LANE_BAD)/lma_lane.v -f sim/scan/lane.f); \
	    $(call passed,lma_lane_scan_tb,$(SCAN_LANE_BAD)/sim.log,scan) )

# FINAL NETLISTS
# The routed netlists are copied at the start of every run, because the layout can
# rewrite them meanwhile, and never made here, because the layout is slow. The copy
# drops every instance without connections (filler, decap and tap cells), since the
# cell models have none of them.
final_copy = if [ ! -f $(1) ]; then echo "$@: $(1) is missing, so the check cannot run"; exit 1; fi; \
  mkdir -p $(dir $(2)) && sed -E '/^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ *\( *\); *$$/d' $(1) > $(2) && \
  if ! grep -q '^endmodule' $(2); then echo "$@: $(1) ends early"; exit 1; fi; \
  echo "$@: $(1) copied to $(2) without $$(( $$(wc -l < $(1)) - $$(wc -l < $(2)) )) unconnected instances"

# $(call refused,TARGET,LOG,TAG): follows a run on a broken netlist. It passes only on
# a non-zero exit with the run's own FAIL line, so that a run that cannot start does
# not count as a fault found.
refused = status=$$?; grep -E '^$(3)' $(2); \
  if [ $$status -eq 0 ] || ! grep -Eq '^$(3)( [a-z_]+)?: FAIL' $(2); then echo "$(1): the broken netlist was not refused, see $(2)"; exit 1; fi

# $(call scan_refused,TOP,DIR,TRACER_ARGUMENTS,FILES): both the tracer and the shift
# must fail.
define scan_refused
	python3 sim/scan/chains.py $(3) --header $(2)/chains.svh > $(2)/chains.log 2>&1; \
	  $(call refused,$@,$(2)/chains.log,chains)
	$(call simulate_cells,$(1),$(2)/sim.log,+incdir+$(2) $(4)); \
	  $(call refused,$@,$(2)/sim.log,scan)
endef

.PHONY: scan-lane-final scan-lane-final-bad scan-cluster scan-cluster-bad

# The routed lane, with the lane's testbench.
SCAN_LANE_FINAL = $(SIM_CHECK_DIR)/scan_lane_final
SCAN_LANE_FINAL_BAD = $(SIM_CHECK_DIR)/scan_lane_final_bad

scan-lane-final:
	@$(call final_copy,$(LANE_DIR)/6_final.v,$(SCAN_LANE_FINAL)/lma_lane.v)
	python3 sim/scan/cell_models.py $(CELL_MODEL_DIR) $(SCAN_LANE_FINAL)/cells.v
	python3 sim/scan/chains.py $(SCAN_LANE_FINAL)/lma_lane.v --header $(SCAN_LANE_FINAL)/chains.svh; traced=$$?; \
	  $(call simulate_cells,lma_lane_scan_tb,$(SCAN_LANE_FINAL)/sim.log,+incdir+$(SCAN_LANE_FINAL) $(SCAN_LANE_FINAL)/cells.v $(SCAN_LANE_FINAL)/lma_lane.v -f sim/scan/lane.f); \
	  $(call passed,lma_lane_scan_tb,$(SCAN_LANE_FINAL)/sim.log,scan); exit $$traced

# The copy has the first SI pin in it tied low.
scan-lane-final-bad: scan-lane-final
	@mkdir -p $(SCAN_LANE_FINAL_BAD)
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_LANE_FINAL)/lma_lane.v > $(SCAN_LANE_FINAL_BAD)/lma_lane.v
	! cmp -s $(SCAN_LANE_FINAL)/lma_lane.v $(SCAN_LANE_FINAL_BAD)/lma_lane.v
	$(call scan_refused,lma_lane_scan_tb,$(SCAN_LANE_FINAL_BAD),$(SCAN_LANE_FINAL_BAD)/lma_lane.v,\
	  $(SCAN_LANE_FINAL)/cells.v $(SCAN_LANE_FINAL_BAD)/lma_lane.v -f sim/scan/lane.f)

# The routed cluster with the routed lane in each of its four lane instances. The
# tracer takes each lane chain from the lane's own netlist.
SCAN_CLUSTER = $(SIM_CHECK_DIR)/scan_cluster
SCAN_CLUSTER_BAD = $(SIM_CHECK_DIR)/scan_cluster_bad

scan-cluster:
	@$(call final_copy,$(CLUSTER_DIR)/6_final.v,$(SCAN_CLUSTER)/lma_cluster.v)
	@$(call final_copy,$(LANE_DIR)/6_final.v,$(SCAN_CLUSTER)/lma_lane.v)
	python3 sim/scan/cell_models.py $(CELL_MODEL_DIR) $(SCAN_CLUSTER)/cells.v
	python3 sim/scan/chains.py $(SCAN_CLUSTER)/lma_cluster.v --block $(SCAN_CLUSTER)/lma_lane.v --header $(SCAN_CLUSTER)/chains.svh; traced=$$?; \
	  $(call simulate_cells,lma_cluster_scan_tb,$(SCAN_CLUSTER)/sim.log,+incdir+$(SCAN_CLUSTER) $(SCAN_CLUSTER)/cells.v \
	    $(SCAN_CLUSTER)/lma_cluster.v $(SCAN_CLUSTER)/lma_lane.v -f sim/scan/cluster.f); \
	  $(call passed,lma_cluster_scan_tb,$(SCAN_CLUSTER)/sim.log,scan); exit $$traced

# Four broken copies: the first SI pin of the cluster tied low, scan_in[3] of
# u_lane0 (chain 3) tied low, u_lane0's scan_out[3] cut from the cluster flops behind
# it, and the first SI pin of the lane tied low, which breaks one chain in each of
# the four lanes.
scan-cluster-bad: scan-cluster
	@mkdir -p $(SCAN_CLUSTER_BAD)/flop $(SCAN_CLUSTER_BAD)/entry $(SCAN_CLUSTER_BAD)/link $(SCAN_CLUSTER_BAD)/lane
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_CLUSTER)/lma_cluster.v > $(SCAN_CLUSTER_BAD)/flop/lma_cluster.v
	sed "0,/\.scan_in({[^,]*,/s//.scan_in({1'b0,/" $(SCAN_CLUSTER)/lma_cluster.v > $(SCAN_CLUSTER_BAD)/entry/lma_cluster.v
	sed "0,/\.scan_out({[^,]*,/s//.scan_out({scan_link_cut,/" $(SCAN_CLUSTER)/lma_cluster.v > $(SCAN_CLUSTER_BAD)/link/lma_cluster.v
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_CLUSTER)/lma_lane.v > $(SCAN_CLUSTER_BAD)/lane/lma_lane.v
	! cmp -s $(SCAN_CLUSTER)/lma_cluster.v $(SCAN_CLUSTER_BAD)/flop/lma_cluster.v
	! cmp -s $(SCAN_CLUSTER)/lma_cluster.v $(SCAN_CLUSTER_BAD)/entry/lma_cluster.v
	! cmp -s $(SCAN_CLUSTER)/lma_cluster.v $(SCAN_CLUSTER_BAD)/link/lma_cluster.v
	! cmp -s $(SCAN_CLUSTER)/lma_lane.v $(SCAN_CLUSTER_BAD)/lane/lma_lane.v
	$(call scan_refused,lma_cluster_scan_tb,$(SCAN_CLUSTER_BAD)/flop,\
	  $(SCAN_CLUSTER_BAD)/flop/lma_cluster.v --block $(SCAN_CLUSTER)/lma_lane.v,\
	  $(SCAN_CLUSTER)/cells.v $(SCAN_CLUSTER_BAD)/flop/lma_cluster.v $(SCAN_CLUSTER)/lma_lane.v -f sim/scan/cluster.f)
	$(call scan_refused,lma_cluster_scan_tb,$(SCAN_CLUSTER_BAD)/entry,\
	  $(SCAN_CLUSTER_BAD)/entry/lma_cluster.v --block $(SCAN_CLUSTER)/lma_lane.v,\
	  $(SCAN_CLUSTER)/cells.v $(SCAN_CLUSTER_BAD)/entry/lma_cluster.v $(SCAN_CLUSTER)/lma_lane.v -f sim/scan/cluster.f)
	$(call scan_refused,lma_cluster_scan_tb,$(SCAN_CLUSTER_BAD)/link,\
	  $(SCAN_CLUSTER_BAD)/link/lma_cluster.v --block $(SCAN_CLUSTER)/lma_lane.v,\
	  $(SCAN_CLUSTER)/cells.v $(SCAN_CLUSTER_BAD)/link/lma_cluster.v $(SCAN_CLUSTER)/lma_lane.v -f sim/scan/cluster.f)
	$(call scan_refused,lma_cluster_scan_tb,$(SCAN_CLUSTER_BAD)/lane,\
	  $(SCAN_CLUSTER)/lma_cluster.v --block $(SCAN_CLUSTER_BAD)/lane/lma_lane.v,\
	  $(SCAN_CLUSTER)/cells.v $(SCAN_CLUSTER)/lma_cluster.v $(SCAN_CLUSTER_BAD)/lane/lma_lane.v -f sim/scan/cluster.f)

# CONFIGURATION PACKET CONTIGUITY
# A data beat inside a configuration packet must trip the cluster's input assertion.
CONTIGUITY_DIR = $(SIM_CHECK_DIR)/contiguity

.PHONY: contiguity-bad
contiguity-bad:
	@mkdir -p $(CONTIGUITY_DIR)
	$(call simulate,lma_cluster_contiguity_tb,$(CONTIGUITY_DIR)/sim.log,$(CLUSTER_FILES) -f sim/reset_x/cluster.f sim/contiguity/lma_cluster_contiguity_tb.sv); \
	  status=$$?; grep -n 'lma_cluster_config' $(CONTIGUITY_DIR)/sim.log | head -3; \
	  if [ $$status -eq 0 ] || ! grep -q 'lma_cluster_config.sv' $(CONTIGUITY_DIR)/sim.log; then \
	    echo "contiguity-bad: the broken packet was not refused, see $(CONTIGUITY_DIR)/sim.log"; exit 1; fi; \
	  echo "contiguity-bad: refused, as it must be"

# TESTBENCH CHECKS ON BROKEN INPUTS
# $(call bench_refused,LOG,TEXT): follows a testbench run that must fail. It passes only
# on a BENCH FAIL line that holds TEXT, so that a run that cannot start does not count.
bench_refused = grep '^BENCH' $(1); \
  if ! grep -q '^BENCH FAIL .*$(2)' $(1); then echo "$@: the broken input was not refused, see $(1)"; exit 1; fi

BENCH_BAD = $(SIM_CHECK_DIR)/bench_bad
BENCH_MODELS = sim/models/fakeram_256x64.v sim/models/fakeram_256x128.v sim/models/ICGx1_ASAP7_75t_R.v

.PHONY: bench-bad bench-promise-bad bench-held-bad

bench-bad: bench-promise-bad bench-held-bad

# The 4-beat promise check must fail on a copy of the RTL whose ready bits promise one
# beat more than the beat FIFOs hold.
bench-promise-bad:
	rm -rf $(BENCH_BAD)/promise && mkdir -p $(BENCH_BAD)/promise && cp -r rtl $(BENCH_BAD)/promise/rtl
	sed -i "s/LANE_READY_SLACK = 4;/LANE_READY_SLACK = 3;/" $(BENCH_BAD)/promise/rtl/lma_pkg.sv
	! cmp -s rtl/lma_pkg.sv $(BENCH_BAD)/promise/rtl/lma_pkg.sv
	$(call simulate,lma_cluster_tb,$(BENCH_BAD)/promise/sim.log,$(addprefix $(BENCH_BAD)/promise/,$(CLUSTER_FILES)) $(BENCH_MODELS) tb/lma_cluster_tb.sv +test=overrun); \
	  $(call bench_refused,$(BENCH_BAD)/promise/sim.log,lane_ready promised)

# The held cases must fail where the hold never stops a lane: the lane_hold case has
# exactly 8 candidates, and multimatch too few reports to fill the report path.
bench-held-bad:
	@mkdir -p $(BENCH_BAD)/held
	$(call simulate,lma_lane_tb,$(BENCH_BAD)/held/lane.log,$(LANE_FILES) $(BENCH_MODELS) tb/lma_lane_tb.sv +test=held:lane_hold); \
	  $(call bench_refused,$(BENCH_BAD)/held/lane.log,never stopped)
	$(call simulate,lma_cluster_tb,$(BENCH_BAD)/held/cluster.log,$(CLUSTER_FILES) $(BENCH_MODELS) tb/lma_cluster_tb.sv +test=held:multimatch); \
	  $(call bench_refused,$(BENCH_BAD)/held/cluster.log,no lane stopped)
