# SIMULATION CHECKS
# Included by sim/sim.mk. Both runs start from X in four states and exit non-zero
# on $error or a failed assertion.
SIM_SEED ?= 1

# $(call simulate,TOP,LOG,FILES): RTL run, all output to LOG.
simulate = $(SIM) sim --top $(1) --seed $(SIM_SEED) $(3) > $(2) 2>&1

# $(call simulate_cells,TOP,LOG,FILES): netlist run with the kit's cell models. Path
# delays and timing checks are left out, so only the models' own delays count.
simulate_cells = $(SIM) sim --top $(1) --seed $(SIM_SEED) -nospecify $(3) > $(2) 2>&1
