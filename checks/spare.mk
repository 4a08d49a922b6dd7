# SPARE REACH
# Included by the top Makefile, which sets LANE_DIR and CLUSTER_DIR.
SPARE_DIR = build/checks/spare
SPARE_LANE_UNITS = --unit steer=u_steer. --unit scoreboard=u_scoreboard. \
  $(foreach bank,0 1 2 3 4 5 6 7,--unit 'queue$(bank)=gen_bank[$(bank)].u_queue.')
SPARE_CLUSTER_UNITS = --unit arbiter=u_arbiter. --unit 'verify=u_verify.gen_half[0].meta_held|u_verify.gen_half[1].meta_held' \
  --unit report=u_report. --unit config=u_config.

.PHONY: spare-reach-lane spare-reach-lane-final spare-reach-cluster spare-reach-bad

spare-reach-lane: place-lane
	python3 checks/spare_reach.py $(LANE_DIR)/3_place.def $(SPARE_LANE_UNITS)

spare-reach-lane-final: route-lane
	python3 checks/spare_reach.py $(LANE_DIR)/6_final.def $(SPARE_LANE_UNITS)

spare-reach-cluster: droute-cluster
	python3 checks/spare_reach.py $(CLUSTER_DIR)/6_final.def $(SPARE_CLUSTER_UNITS)

# A grid module whose removal leaves logic out of reach, and one spare gate input
# left open, must each fail with the line that the copy's .expect file holds.
spare-reach-bad: place-lane
	python3 tests/spare_reach_bad.py $(LANE_DIR)/3_place.def $(SPARE_DIR)
	@for copy in no_module open_input; do \
	  if python3 checks/spare_reach.py $(SPARE_DIR)/$$copy.def $(SPARE_LANE_UNITS) > $(SPARE_DIR)/$$copy.log; then \
	    echo "spare-reach-bad: $$copy passed"; exit 1; fi; \
	  grep -xF -f $(SPARE_DIR)/$$copy.expect $(SPARE_DIR)/$$copy.log || { \
	    echo "spare-reach-bad: $$copy failed without its expected line, see $(SPARE_DIR)/$$copy.log"; exit 1; }; \
	done
	@echo "spare-reach-bad: both broken copies failed as they must"
