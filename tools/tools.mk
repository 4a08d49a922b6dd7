# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,BLACKBOXES,FILES): BLACKBOXES is a comma list or -.
SYNTH ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)
synthesize = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5)

# PLACE AND ROUTE
# $(call layout,SCRIPT): runs an OpenROAD-command script to its end.
PNR ?= laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | head -1)
layout = $(PNR) -exit $(1)

# SIMULATION AND EQUIVALENCE
SIM ?= poppy
EQUIV ?= eqcheck
