# HAND-OFF VIEWS
# Included by the top Makefile after the layouts and the ECO. For each revision and
# level: GDS, abstract LEF, netlist, Liberty and SPEF at each corner, and an SDC for
# each mode and corner, resolved by the timing tool so that it sources nothing. The lane's
# abstract is the partition's, and the cluster's is the block's for the chip. The SPEF
# of each corner is sign-off's own extraction of it, so that the chip times the
# parasitics that were signed off; the Liberty models are those that the level above
# was built and signed off with.
HANDOFF_DIR = build/handoff
HANDOFF_MODES = func shift
HANDOFF_TIMING_CORNERS = slow fast
HANDOFF_SPEF_CORNERS = slow:SS typical:TT fast:FF

CLUSTER_FIX_DIR ?= build/cluster_fix
CLUSTER_FIX_VIEWS_DIR ?= $(CLUSTER_FIX_DIR)/views

# $(call handoff_copy,FOLDER,TOP,GDS,VIEWS_DIR,RUN)
handoff_copy = rm -rf $(1) && mkdir -p $(1)/sdc $(1)/forms && cp $(3) $(1)/$(2).gds && \
  cp $(4)/$(2).lef $(4)/$(2).v $(foreach corner,$(LANE_VIEW_CORNERS),$(4)/$(2)_$(corner).lib) $(1)/ && \
  $(foreach entry,$(HANDOFF_SPEF_CORNERS),cp build/signoff/$(5)/parasitics/$(lastword $(subst :, ,$(entry))).spef \
    $(1)/$(2)_$(firstword $(subst :, ,$(entry))).spef &&) true

# $(call handoff_sdc,FOLDER,LEVEL,TOP,LAYOUT_DIR,SDC_SUFFIX,RUN,LANE_VIEWS_DIR): the
# constraints of each mode at each corner, read on the routed layout with that corner
# alone and sign-off's parasitics of it, and written out flat. The port budgets count
# from the clock's mean arrival at the registers, which differs by corner, so each
# corner gets its own file.
handoff_sdc = for mode in $(HANDOFF_MODES); do for corner in $(LANE_VIEW_CORNERS); do \
	  process=$$(echo $(HANDOFF_SPEF_CORNERS) | tr ' ' '\n' | sed -n "s/^$$corner://p"); \
	  sdc=$(1)/sdc/$(3)_$${mode}_$${corner}.sdc; \
	  $(if $(7),LANE_VIEWS=$(7)) LEVEL=$(2) DESIGN_TOP=$(3) DATABASE=$(4)/6_final.odb CORNERS=$$corner \
	    REFERENCE_SPEF=build/signoff/$(6)/parasitics/$$process.spef SDC=constraints/lma_$(2)_$${mode}$(5).sdc \
	    RESOLVED_SDC=$$sdc $(call layout,flow/resolve_sdc.tcl) > $$sdc.log 2>&1 || { tail -20 $$sdc.log; exit 1; }; \
	  grep "^$$sdc: " $$sdc.log; \
	  ! grep -n '^ *source\|/opt/\|$(CURDIR)\|reference_pin' $$sdc || { echo "$$sdc is not resolved"; exit 1; }; \
	  rm $$sdc.log; \
	done; done

# $(call handoff_forms,FOLDER,LEVEL,TOP,SDC_SUFFIX,RUN,LANE_VIEWS_DIR): the budgets as
# numbers against the constraints themselves, each mode at the corners that the timing
# check judges. Both run in sign-off's own timer on its parasitics: the layout tool's
# timer reads a reference pin on outputs otherwise (early arrival and reconvergence
# credit for setup, where sign-off takes the late arrival and no credit). The resolved
# file, with the arrival of the constraints' reference register in place of the mean,
# must give every port the same setup and hold slack.
handoff_forms = for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_TIMING_CORNERS); do \
	  process=$$(echo $(HANDOFF_SPEF_CORNERS) | tr ' ' '\n' | sed -n "s/^$$corner://p"); \
	  forms=$(1)/forms/$${mode}_$${corner}; \
	  session="HANDOFF=$(1) DESIGN_TOP=$(3) MODE=$$mode CORNER=$$corner $(if $(6),LANE_HANDOFF=$(6)) \
	    SIGNOFF_SPEF=build/signoff/$(5)/parasitics/$$process.spef"; \
	  env $$session SDC=constraints/lma_$(2)_$${mode}$(4).sdc PORT_SLACK=$${forms}_pin.tsv SUMMARY=$${forms}_pin.txt \
	    openroad -no_init -threads $(TIMING_THREADS) -exit checks/handoff_timing.tcl > $${forms}_pin.log 2>&1 \
	    || { tail -20 $${forms}_pin.log; exit 1; }; \
	  reference=$$(awk '/^reference /{print $$2}' $${forms}_pin.log); \
	  early=$$(awk '/^reference /{print $$3}' $${forms}_pin.log); late=$$(awk '/^reference /{print $$4}' $${forms}_pin.log); \
	  test -n "$$late" || { echo "$${forms}_pin.log names no reference register"; exit 1; }; \
	  sed -e "1i \# Check copy: port delays count from the arrival of the clock at $$reference" \
	    -e "s/^set clock_arrival_early .*/set clock_arrival_early $$early/" -e "s/^set clock_arrival_late .*/set clock_arrival_late $$late/" \
	    $(1)/sdc/$(3)_$${mode}_$${corner}.sdc > $$forms.sdc; \
	  env $$session SDC=$$forms.sdc PORT_SLACK=$${forms}_number.tsv SUMMARY=$${forms}_number.txt \
	    openroad -no_init -threads $(TIMING_THREADS) -exit checks/handoff_timing.tcl > $${forms}_number.log 2>&1 \
	    || { tail -20 $${forms}_number.log; exit 1; }; \
	  python3 checks/handoff_compare.py forms $${forms}_pin.tsv $${forms}_number.tsv || exit 1; \
	  rm $${forms}_pin.log $${forms}_number.log; \
	done; done

# $(call handoff_folder,FOLDER,LEVEL,LAYOUT_DIR,VIEWS_DIR,SDC_SUFFIX,RUN,LANE_VIEWS_DIR):
# the hand-off of one revision and level, once its sign-off run is known to be of this
# layout.
handoff_folder = python3 checks/handoff_compare.py signed build/signoff/$(6) $(3)/6_final.def && \
  $(call handoff_copy,$(1),lma_$(2),$(3)/6_final.gds,$(4),$(6)) && \
  $(call handoff_sdc,$(1),$(2),lma_$(2),$(3),$(5),$(6),$(7)) && \
  $(call handoff_forms,$(1),$(2),lma_$(2),$(5),$(6),$(7)) && \
  (cd $(1) && sha256sum *.* sdc/*.sdc > MANIFEST)

.PHONY: handoff handoff-lane handoff-cluster handoff-lane-eco handoff-cluster-eco handoff-cluster-fix handoff-timing

handoff: handoff-lane handoff-cluster handoff-lane-eco handoff-cluster-eco handoff-cluster-fix
	@$(MAKE) --no-print-directory handoff-timing

handoff-lane: gds-lane views-lane
	$(call handoff_folder,$(HANDOFF_DIR)/base/lane,lane,$(LANE_DIR),$(LANE_VIEWS_DIR),,lane-final)

handoff-cluster: gds-cluster views-cluster
	$(call handoff_folder,$(HANDOFF_DIR)/base/cluster,cluster,$(CLUSTER_DIR),$(CLUSTER_VIEWS_DIR),,cluster-full,$(LANE_VIEWS_DIR))

handoff-lane-eco: gds-lane-eco views-lane-eco
	$(call handoff_folder,$(HANDOFF_DIR)/eco/lane,lane,$(LANE_ECO_DIR),$(LANE_ECO_VIEWS_DIR),_eco,lane-eco)

handoff-cluster-eco: gds-cluster-eco views-cluster-eco
	$(call handoff_folder,$(HANDOFF_DIR)/eco/cluster,cluster,$(CLUSTER_ECO_DIR),$(CLUSTER_ECO_VIEWS_DIR),_eco,cluster-eco,$(LANE_ECO_VIEWS_DIR))

# The metal-only fix of the cluster keeps the ECO constraints and the ECO lane.
handoff-cluster-fix: gds-cluster-fix views-cluster-fix
	$(call handoff_folder,$(HANDOFF_DIR)/fix/cluster,cluster,$(CLUSTER_FIX_DIR),$(CLUSTER_FIX_VIEWS_DIR),_eco,cluster-fix,$(LANE_ECO_VIEWS_DIR))

# HAND-OFF TIMING
# A fresh session for each revision, level, mode and corner reads only the hand-off
# (and the kit). Since the hand-off's SPEF is sign-off's extraction, it must give
# sign-off's hold at every mode and corner and its functional setup at SS within 1 ps
# either way, which holds the netlist, the SPEF and the resolved SDC to what was signed
# off. Setup at the other corners and in shift mode is listed only: sign-off reads the
# kit's clock gates without their enable conditions, and a plain session does not.
# Every session runs, so one miss does not hide the others.
HANDOFF_SETS = base/lane:lane-final base/cluster:cluster-full eco/lane:lane-eco eco/cluster:cluster-eco fix/cluster:cluster-fix

# The revision of the lane hand-off that each revision's cluster is timed with.
HANDOFF_LANES = base:base eco:eco fix:eco

# The timing tool's own settings for the session. By default it times a gate's inputs
# that carry one signal as switching together, which sign-off does not (3.5 ps on one
# stage of the lane's worst setup path at SS).
HANDOFF_TIMING_HOOK ?= $(wildcard tools/handoff_timing.tcl)

# $(call handoff_session,FOLDER,RUN,MODE,CORNER,OUT,EXTRA)
handoff_session = env FLOW_HOME=$(FLOW_HOME) HANDOFF=$(1) DESIGN_TOP=lma_$${level} MODE=$(3) CORNER=$(4) \
  SUMMARY=$(1)/$(5)/$(3)_$(4).txt $$(test $$level = cluster && echo LANE_HANDOFF=$(HANDOFF_DIR)/$$lane/lane) \
  TIMING_HOOK=$(HANDOFF_TIMING_HOOK) $(6) \
  $(call timing,checks/handoff_timing.tcl) > $(1)/$(5)/$(3)_$(4).log 2>&1 || status=1; \
  grep '^handoff ' $(1)/$(5)/$(3)_$(4).log

handoff-timing:
	@status=0; for set in $(HANDOFF_SETS); do \
	  folder=$(HANDOFF_DIR)/$${set%%:*}; run=build/signoff/$${set#*:}; level=$${folder##*/}; \
	  revision=$${set%%/*}; lane=$$(echo $(HANDOFF_LANES) | tr ' ' '\n' | sed -n "s/^$$revision://p"); \
	  test -f $$folder/MANIFEST || { echo "FAIL handoff $${set%%:*}: no hand-off in $$folder"; status=1; continue; }; \
	  rm -rf $$folder/timing; mkdir -p $$folder/timing; \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_TIMING_CORNERS); do \
	    $(call handoff_session,$$folder,$$run,$${mode},$${corner},timing); \
	  done; done; \
	  python3 checks/handoff_compare.py figures $$folder/timing $$run/report.json --tolerance-ps 1 --pessimism-ps 1 \
	    --binding || status=1; \
	done; exit $$status
