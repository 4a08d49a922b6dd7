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
