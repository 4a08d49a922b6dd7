# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021).
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CORE GRID
# Spine rails and M5/M6 straps as in the lane, then M7 straps over spine and lanes alike,
# under an M8/M9 mesh whose M9 straps are the cluster's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
# The M6 offset keeps the straps 2.9 um clear of both lane rows. At the old offset a pair
# lay just under the north lanes' port edge, and wires into the lane pins on M5 tracks under
# an M5 strap had no room left on M6 outside the lane.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 3.048
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the deck's cut spacing, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
# The lanes' supply pins are their M6 straps, which the M7 straps cross.
define_pdn_grid -name lanes -macro -cells lma_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# TABLE GRID
# The SRAMs' supply pins are M4 bars across each macro, reached by M5 straps over it.
# With a halo of 0.5 um the rails next to the metadata SRAMs got no M1 to M5 vias and were
# fed only from the channel's straps, 13 um away. At 0.3 um they get their vias.
define_pdn_grid -name table -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo {0.3 0.3 0.3 0.3}
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}

pdngen
