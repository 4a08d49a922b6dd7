# CLUSTER PARASITICS
# The cluster's finish stage keeps no SPEF while the route has faults, so the checks
# extract their own copy. EXTRACT_OPTIONS lets the tool keep a faulty route's result.
read_db $::env(DATABASE)
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -ext_model_file $rules {*}[expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : ""}]
write_spef $::env(SPEF)
