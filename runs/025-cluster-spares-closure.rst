Cluster with spares: chains, scan ends and the scan_en tree
===========================================================

Runs 29 to 32: the cluster of stepping 1.1 rebuilt and signed off on the lane
of run 26, whose layout is the same byte for byte in every run here. Each run
is ``make`` of both revisions from the commit named, then the own checks, then
``signoff run`` on ``cluster`` and ``cluster_eco`` side by side at 6 threads
each.

Run 29 (``a70a835``): the scan chains
-------------------------------------

The own checks on the layout of runs 26 to 28 found the cluster's chains out
of balance: ``make check-floorplan-cluster`` gave 12 chains of 1,437 and 1,438
flops and 8 of 2,356 (30.5% over the average), where the record said 1,804 and
1,805. The trial timing-driven placement that finds the unit spares' places
(run 26) buffers nets, and spare_restore puts cells back but leaves the new
buffers: lanes 0 to 2's scan_out nets had a buffer each, so the stitch found
only lane 3's chain ends and hung every own flop behind those four. Sign-off
passed that layout, since it does not trace chains. The lanes' chain-end nets
are now held through the trial, and the stitch stops the flow when a lane's
chain end does not drive its port straight; on the unheld trial it stopped
with "16 block chain ends, only 4 of them straight at a scan_out port". The
chains came back at 1,804 and 1,805 flops.

Flat timing on that layout then failed (``make flat-timing``, the layout
tool's extraction): setup -19.1 ps at SS, from the last flop of own chain 0
(``u_distributor.gen_lane[0].u_unpack.in_data[1]``, at x = 31.5 um) to
``scan_out[16]`` on the east edge, 415 um away, through eight buffers (481 ps
of the 462 ps that the port budget leaves). The own chains were cut into strips
from west to east like the lane's, so three of the four ended far from their
ports.

Run 30 (``1dbe8ac``): own chains from west to east
--------------------------------------------------

The own chains are now cut into strips from south to north, in the order of
their ports, and each is walked in 8 um columns from the west edge to the
east (specification, scan). Flow: setup +22.4 ps at SS (was +7.4), flat setup
+22.4 ps, hold +8.6 ps at FF, skew 59.3 ps. The spine took 2,166 more hold
cells (9,467, 575.9 um2, against 7,301 and 441.9 um2).

Sign-off failed ``electrical`` on both revisions: 3 pins at 336.7 ps at SS
(``load_slew33731/A``, ``rebuffer27092/A``). They sit on the scan_en tree: the
routed repair works with scan_en held at 0, so that tree has no slew in its
view, and it had taken ``rebuffer26596`` from BUFx5 down to HB1xp67 under
46 um of wire. Everything else that had run passed.

Run 31 (``017b1c7``): scan_en live in the routed repair
-------------------------------------------------------

With scan_en a live input in the routed repair, as in the stages before it,
both repair rounds brought setup misses (-19.6 and -47.0 ps) and were undone.
Sign-off: the base failed slew at one pin (``rebuffer16998/A``, 164.9 ps),
which the flow's own view also showed among five. The ECO, which now times
scan_en live as well, passed every check that ran.

Run 32 (``862ba3b``): the scan_en tree held
-------------------------------------------

The routed repair is back in functional mode, and the scan_en tree's 1,087
buffers and inverters are held as the tree stage sized them. Flow: setup
+22.0 ps at SS, hold +12.6 ps at FF, no pin over the slew limit at SS with
scan_en live. Sign-off::

    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL cluster_eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

``record`` was written, not compared (``--record``). ``cluster_eco``'s only
miss is ``levels``: it reads the ECO lane's report, and that report was run
27's FAIL on the frozen check (the tool row in ``signoff/pending``). The ECO
lane is the base lane byte for byte.

=================================  =====================  =====================
cluster, sign-off unless named     release 1.0 (run 24)   with spares (run 32)
=================================  =====================  =====================
setup at SS                        +39.3 ps               +45.0 ps
hold at FF                         +12.0 ps               +11.3 ps
worst data transition at SS        124.0 ps               139.4 ps
cell area (spine)                  7,907.2 um2            7,973.3 um2
placed cells (spine, no fill)      45,855                 46,055
hold cells, share of cell area     7.26%                  7.22% (9,467 cells)
SLVT share (spine)                 7.6%                   9.0%
flat setup at SS (flow's RC)       +14.2 ps               +22.0 ps
flat hold at FF                    +9.0 ps                +8.6 ps
flat skew at SS                    50.0 ps                59.3 ps
latest sink at SS (flat)           396.5 ps               399.5 ps
SRAM taps, earliest at SS (flat)   -19.2 ps               -28.4 ps
IR drop (with the lane)            1.18% (1.46%)          1.19% (1.51%)
power                              162.26 mW              163.00 mW
scan chains                        1,795 to 1,796         1,804 to 1,805
=================================  =====================  =====================

ECO revision on that base: 113 instances added (0.25% of 46,055), none
removed, resized or moved, largest move 0 um; setup +44.2 ps, hold +6.3 ps at
FF with 10 ps, worst data transition 112.7 ps (limit 120). Flat ECO timing:
setup +21.8 ps, hold +3.6 ps at FF. Equivalence of the ECO netlist with the
base holds (``make equiv-eco``), and scan shift passes through every chain of
both ECO levels (``make scan-eco``, new). Spare reach: worst 22.5 um, each unit
module at least 91% of its best place.

The SRAM taps come closest to their plan figure (30 ps early at most), and the
spine's worst slew moved from 124 to 139 ps, still under 160.

Hold cells in the cluster (run 32)
----------------------------------

``make hold-classes`` with sign-off's FF extraction of run 32:

=============  =====  =========  ======================  ====================
class          cells  area um2   median slack w/o cells  launch / capture ps
=============  =====  =========  ======================  ====================
lane to spine  1,676  107.1      11.4 ps                 102.5 / 258.2
spine to lane  8      0.5        163.1 ps                218.5 / 122.7
scan links     5,952  354.1      9.9 ps                  215.6 / 252.5
SRAM inputs    293    19.6       10.9 ps                 216.4 / 259.7
port paths     535    35.1       33.4 ps                 218.1 / 249.2
internal       1,003  59.5       16.9 ps                 215.6 / 257.3
=============  =====  =========  ======================  ====================

Scan links keep two thirds of the hold cells, as in release 1.0 (6,519 then):
5,064 links are padded, with a median skew of 14.1 ps after pessimism removal,
against 4.6 ps on the 8,014 bare ones. The stitch still ignores clock branches.

Lane ECO
--------

``signoff run signoff/lane_eco.toml --only frozen`` with signoff 1.6d stops as
before: "frozen.start is the final layout itself". The ECO, now with scan_en
live, still finds no pin over 108 ps and no hold miss at 10 ps in the lane, so
its layout is the base's byte for byte. The row stays in ``signoff/pending``.
