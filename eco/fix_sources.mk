# RELEASE 1.2 FIX SOURCES
# Included by the top Makefile next to eco/eco.mk. The RTL is frozen, so the verify
# compare fix and its model and testbench changes stand as patches in eco/fix. They
# are applied to a copy in build/fix, whose cases are then generated again by the
# patched model.
FIX_DIR = build/fix
FIX_DESIGN = designs/cluster_fix.json
FIX_PATCHES = eco/fix/rtl.patch eco/fix/model.patch eco/fix/tb.patch
FIX_INPUTS = $(wildcard rtl/*.sv tb/*.sv model/*.py) tests/test_model.py $(sort $(shell find tests/cases -type f))
FIX_FILES := $(call design_files,$(FIX_DESIGN))
FIX_BENCH_DIR = $(SIM_CHECK_DIR)/bench_fix
FIX_BENCH_BAD_DIR = $(SIM_CHECK_DIR)/bench_fix_bad
FIX_MIN_RATE = 7.2

.PHONY: fix-sources test-model-fix bench-fix bench-fix-bad

# PATCHED COPY
# A hunk that no longer applies exactly stops the copy, since fuzz could put it in the
# wrong place.
fix-sources:
	@$(REDO) --log build/fix_sources.log build/fix_sources.stamp \
	  $(FIX_DIR)/rtl/lma_cluster_verify.sv $(FIX_DIR)/tb/lma_cluster_tb.sv $(FIX_DIR)/model/lma_model.py \
	  $(FIX_DIR)/tests/test_model.py $(FIX_DIR)/tests/cases/short_ways/expect.hex \
	  -- $(FIX_PATCHES) $(FIX_INPUTS) \
	  -- 'rm -rf $(FIX_DIR) && mkdir -p $(FIX_DIR)/tests && cp -r rtl tb model $(FIX_DIR) && \
	     cp -r tests/test_model.py tests/cases $(FIX_DIR)/tests && \
	     $(foreach patch,$(FIX_PATCHES),patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FIX_DIR) < $(patch) &&) \
	     python3 $(FIX_DIR)/model/gen_cases.py'
	@diff -rq tests/cases $(FIX_DIR)/tests/cases > build/fix_cases.diff; test $$? -le 1
	@sed 's|^|fix-sources: |' build/fix_cases.diff

# MODEL TESTS
test-model-fix: fix-sources
	python3 -m pytest -q -p no:cacheprovider $(FIX_DIR)/tests/test_model.py

# CLUSTER TESTBENCH
# One run for each plusargs entry of the fix design, as sign-off runs them. The list
# must hold the short_ways case, and the workload must keep its rate on the patched RTL.
bench-fix: fix-sources
	@rm -rf $(FIX_BENCH_DIR) && mkdir -p $(FIX_BENCH_DIR)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(FIX_DESIGN) > $(FIX_BENCH_DIR)/runs.txt
	@grep -q 'test=[^ ]*short_ways' $(FIX_BENCH_DIR)/runs.txt || { echo "bench-fix: no run of short_ways in $(FIX_DESIGN)"; exit 1; }
	@status=0; run=0; \
	while read -r plusargs; do \
	  run=$$((run + 1)); log=$(FIX_BENCH_DIR)/run$$run.log; \
	  $(call simulate,lma_cluster_tb,$$log,$(FIX_FILES) $(BENCH_MODELS) $(FIX_DIR)/tb/lma_cluster_tb.sv $$plusargs); \
	  code=$$?; verdict=$$(grep '^BENCH' $$log | tail -1); \
	  echo "bench-fix: $$plusargs: $${verdict:-no verdict} (exit $$code)"; \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then status=1; fi; \
	done < $(FIX_BENCH_DIR)/runs.txt; \
	test $$run -gt 0 || status=1; \
	grep -h '^FIGURE sustained_bytes_per_cycle' $(FIX_BENCH_DIR)/run*.log; \
	cat $(FIX_BENCH_DIR)/run*.log | awk -v least=$(FIX_MIN_RATE) \
	  '$$1 == "FIGURE" && $$2 == "sustained_bytes_per_cycle" { found = 1; if ($$3 < least) low = 1 } \
	   END { if (!found || low) { print "bench-fix: workload rate missing or below " least " bytes a cycle"; exit 1 } }' \
	  || status=1; \
	exit $$status

# The short_ways case on the frozen RTL: release 1.1 reports its ways of 1 to 3 bytes,
# so the patched testbench must fail it.
bench-fix-bad: fix-sources
	@mkdir -p $(FIX_BENCH_BAD_DIR)
	$(call simulate,lma_cluster_tb,$(FIX_BENCH_BAD_DIR)/frozen_rtl.log,$(CLUSTER_FILES) $(BENCH_MODELS) \
	  $(FIX_DIR)/tb/lma_cluster_tb.sv +test=short_ways +cases=$(FIX_DIR)/tests/cases); \
	  $(call bench_refused,$(FIX_BENCH_BAD_DIR)/frozen_rtl.log,way of 1 to 3 bytes matched)
