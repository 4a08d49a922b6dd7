Cluster: spine timing with the routed lane's views
==================================================

Runs: ``make route-cluster`` at commit ``e0c4ed8`` with the routed lane's
abstract (180.09 x 120.96 um), then at commit ``b3459a9``. 8 threads.

With the real lane the die grew to 373.19 x 354.24 um (spine 110.16 um, lane
channel 10.81 um). The first run placed at -54.1 ps and reached global route,
which had no repair step yet, at -209.6 ps and -3,940 ps TNS, with overflow 0
after eight extra rounds and 3.1% of the die above 100% of what detailed
routing can fill. The failing endpoints, grouped by module:

============================================  =========  ==========
start to end                                  endpoints  worst ps
============================================  =========  ==========
``u_config`` to ``u_report`` (read-back)      47         -209.6
``u_verify`` to ``u_report`` (write select)   32         -125.6
``u_lane0`` to ``scan_out``                   3          -105.4
``u_lane2`` to ``scan_out``                   3          -47.9
``u_report.reserved`` through the decoder     1          -32.2
``u_input`` to ``u_config``                   1          -20.2
============================================  =========  ==========

The worst path carried read-back data from the decoder at the west end through
a 16-input mux to the report stage at the east end in one cycle::

    u_config.state[0]$_DFFE_PP_/QN  ...  _28761_/Y (AND4x1)  253.6 ps slew, 162.9 ps
    u_report.stage_beat[20]$_DFF_P_/D   arrival 1057.6, required 848.0, slack -209.6

Read-back has no latency bound, so its claim, data and valid are now
registered at the decoder and again next to the report stage, the decoder
sees the FIFO count through a register, and the write-stage select is the
local read-back flag. The flow repairs setup after global route in functional
mode and reroutes incrementally, and the lanes' scan-out nets are held to
M6 and M7.

=========================  ==================  ==================
                           before (e0c4ed8)    after (b3459a9)
=========================  ==================  ==================
placed WNS / TNS           -54.1 / -88 ps      -73.8 / -230.6 ps
GR before repair           -209.6 / -3,940 ps  -128.3 / -3,997 ps
GR after repair            not run             -22.8 / -22.8 ps
GR failing endpoints       87                  1
overflow                   0                   0
=========================  ==================  ==================

The placed figures moved because the lane's views were rebuilt in between
(the lane's scan-out clock to output went from 558 to 593 ps). The one
endpoint left is ``u_lane0`` to ``scan_out[2]``, whose 40% output budget
leaves 518.4 ps against an arrival of 541.2 ps. Every functional path meets.

Tried and dropped: ``repair_design`` after global route added 11,000 to
13,000 buffers on nets that cross the lanes and the table, the reroute
overflowed, and setup fell to -341.2 ps. 56 slew violations (worst 344 ps)
are left for the repair after the clock tree.
