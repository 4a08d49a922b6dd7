# TIMING AND EXTRACTION FOR THE CHECKS
# $(call timing,SCRIPT): one session of OpenROAD commands. Two threads keep it light
# beside a sign-off run.
TIMING_THREADS ?= 2
timing = $(PNR) -threads $(TIMING_THREADS) -exit $(1)

# The layout tool keeps no parasitics of a route that still has shorts unless told to.
EXTRACT_OPTIONS = -allow_connection_faults
