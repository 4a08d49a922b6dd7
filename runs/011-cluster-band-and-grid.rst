Cluster: the south band and the supply mesh
===========================================

Run: ``make droute-cluster`` then ``signoff run --only routing,slack,electrical``
and ``--only ir`` on the working tree at commit ``f2a4f9b`` with the changes
of the next commit in ``flow/cluster/place.tcl`` and ``pdn.tcl``. 8 threads.

Run 9 left 5,223 router markers. In its global-route database the band under
the half-0 pairs (x 174.9 to 259.8 um, y 122.0 to 135.1 um) held 3,361 cells,
2,035 of them repair cells (hold, rebuffer and load-slew buffers), because
placement, the legalizer and every later repair saw the whole band as free.
Nearly all markers were M2 and M4 shorts there. The 63 shorts at the north
lanes' port edge came from an M6 supply pair 0.3 um under that edge, which
left pins on M5 tracks under an M5 strap no room on M6. The VSS peak was a
rail beside the metadata SRAMs with no M1 to M5 via over 15 um, because the
table grid's 0.5 um halo kept pdngen from placing them.

Changes: every other row of the band is blocked in the stretches between taps
(a density cap was tried first: the legalizer took it as a full blockage and
emptied the band, and the router reached 91,806 markers before the run was
stopped); the M6 straps move 1.5 um so both lane rows keep 2.9 um; the M7
pitch halves to 5.4 um and M8/M9 to 10.8 um; the table grid's halo is 0.3 um.

===========================  ====================  ====================
                             run 9                 this run
===========================  ====================  ====================
router markers               5,223                 308
shorts                       1,336                 86
lane-edge M5/M6 shorts       63                    0
setup, func SS, registers    -62.6 ps              +12.6 ps
output setup, scan_out       -39.4 ps (5 pins)     -32.4 ps (4 pins)
hold, FF                     +4.4 ps               +8.3 ps
slew pins over SS/TT/FF      63 / 21 / 8           23 / 11 / 9
IR drop VDD                  3.21%                 1.53%
IR drop VSS                  4.33%                 1.62%
===========================  ====================  ====================

The setup gain on the registers also contains the RTL change of commit
``f2a4f9b`` (the report output register is loaded by enable). The 308
markers left lie in the lower part of the same band (x 170 to 220 um, y 120
to 130 um), and both IR peaks now sit inside the north lanes, fed by the M7
straps over them. Not run here: DRC and the rest of sign-off. The final
extraction of the flow still stops on the remaining shorts.
