# HAND-OFF VIEWS
# Included by the top Makefile after the layouts and the ECO. For each revision and
# level: GDS, abstract LEF, netlist, Liberty and SPEF at each corner, and one SDC for
# each mode, resolved by the timing tool so that it sources nothing. The lane's
# abstract is the partition's, and the cluster's is the block's for the chip.
HANDOFF_DIR = build/handoff
HANDOFF_MODES = func shift
HANDOFF_TIMING_CORNERS = slow fast

# $(call handoff_copy,FOLDER,TOP,GDS,VIEWS_DIR)
handoff_copy = rm -rf $(1) && mkdir -p $(1)/sdc && cp $(3) $(1)/$(2).gds && \
  cp $(4)/$(2).lef $(4)/$(2).v $(foreach corner,$(LANE_VIEW_CORNERS),$(4)/$(2)_$(corner).lib $(4)/$(2)_$(corner).spef) $(1)/

# $(call handoff_sdc,FOLDER,LEVEL,TOP,DATABASE,SDC_SUFFIX,ENV): each mode's constraints,
# read on the routed layout with its slow-corner parasitics and written out flat.
handoff_sdc = for mode in $(HANDOFF_MODES); do \
	  $(6) LEVEL=$(2) DESIGN_TOP=$(3) DATABASE=$(4) SPEF=$(1)/$(3)_slow.spef \
	    SDC=constraints/lma_$(2)_$${mode}$(5).sdc RESOLVED_SDC=$(1)/sdc/$(3)_$$mode.sdc \
	    $(call layout,flow/resolve_sdc.tcl) > $(1)/sdc/$$mode.log 2>&1 || { tail -20 $(1)/sdc/$$mode.log; exit 1; }; \
	  ! grep -n '^ *source\|/opt/\|$(CURDIR)' $(1)/sdc/$(3)_$$mode.sdc || { echo "$(1): $$mode SDC is not resolved"; exit 1; }; \
	  rm $(1)/sdc/$$mode.log; \
	done && (cd $(1) && sha256sum *.* sdc/*.sdc > MANIFEST)

.PHONY: handoff handoff-lane handoff-cluster handoff-lane-eco handoff-cluster-eco handoff-timing

handoff: handoff-lane handoff-cluster handoff-lane-eco handoff-cluster-eco
	@$(MAKE) --no-print-directory handoff-timing

handoff-lane: gds-lane views-lane
	$(call handoff_copy,$(HANDOFF_DIR)/base/lane,lma_lane,$(LANE_DIR)/6_final.gds,$(LANE_VIEWS_DIR))
	$(call handoff_sdc,$(HANDOFF_DIR)/base/lane,lane,lma_lane,$(LANE_DIR)/6_final.odb,)

handoff-cluster: gds-cluster views-cluster
	$(call handoff_copy,$(HANDOFF_DIR)/base/cluster,lma_cluster,$(CLUSTER_DIR)/6_final.gds,$(CLUSTER_VIEWS_DIR))
	$(call handoff_sdc,$(HANDOFF_DIR)/base/cluster,cluster,lma_cluster,$(CLUSTER_DIR)/6_final.odb,,LANE_VIEWS=$(LANE_VIEWS_DIR))

handoff-lane-eco: gds-lane-eco views-lane-eco
	$(call handoff_copy,$(HANDOFF_DIR)/eco/lane,lma_lane,$(LANE_ECO_DIR)/6_final.gds,$(LANE_ECO_VIEWS_DIR))
	$(call handoff_sdc,$(HANDOFF_DIR)/eco/lane,lane,lma_lane,$(LANE_ECO_DIR)/6_final.odb,_eco)

handoff-cluster-eco: gds-cluster-eco views-cluster-eco
	$(call handoff_copy,$(HANDOFF_DIR)/eco/cluster,lma_cluster,$(CLUSTER_ECO_DIR)/6_final.gds,$(CLUSTER_ECO_VIEWS_DIR))
	$(call handoff_sdc,$(HANDOFF_DIR)/eco/cluster,cluster,lma_cluster,$(CLUSTER_ECO_DIR)/6_final.odb,_eco,LANE_VIEWS=$(LANE_ECO_VIEWS_DIR))

# HAND-OFF TIMING
# A fresh session for each revision, level, mode and corner reads only the hand-off
# (and the kit), and its setup and hold slack must come within 2 ps of the sign-off
# run of that configuration. Every session runs, so one miss does not hide the others.
HANDOFF_SETS = base/lane:lane-final base/cluster:cluster-full eco/lane:lane-eco eco/cluster:cluster-eco

handoff-timing:
	@status=0; for set in $(HANDOFF_SETS); do \
	  folder=$(HANDOFF_DIR)/$${set%%:*}; run=build/signoff/$${set#*:}; level=$${folder##*/}; \
	  top=lma_$$level; lane=$$(dirname $$folder)/lane; mkdir -p $$folder/timing; \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_TIMING_CORNERS); do \
	    FLOW_HOME=$(FLOW_HOME) HANDOFF=$$folder DESIGN_TOP=$$top MODE=$$mode CORNER=$$corner \
	      SUMMARY=$$folder/timing/$${mode}_$$corner.txt $$(test $$level = cluster && echo LANE_HANDOFF=$$lane) \
	      $(call timing,checks/handoff_timing.tcl) > $$folder/timing/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep '^handoff ' $$folder/timing/$${mode}_$$corner.log; \
	  done; done; \
	  python3 checks/handoff_compare.py $$folder/timing $$run/report.json || status=1; \
	done; exit $$status
