Area recovery: placement repair, scan restitch and lane clock drivers
=====================================================================

Run 38 is the new implementation of both levels for release 1.3, on the same
RTL, outlines, SRAM placement and pins as release 1.2, with the ECO revision
and the fix made again on it by their scripts. The layouts were built in the
working copy from commit ``e1f54a8`` on, and each configuration was signed off
there with ``--record``. The baseline is run 36 (``029-area-baseline.rst``),
which measured the release 1.2 layouts of run 35.

Causes and changes
------------------

Timing-driven placement kept its own repair. It buffers the nets of a
half-spread placement, and those buffers stayed: 3,363 of the lane's 4,415
repair buffers and 6,888 of the spine's 9,281 (run 36). The spares' trial
placement, whose cell positions are put back, also left its netlist changes.
Both placements now leave the netlist alone
(``-keep_resize_below_overflow 0``), and the repairs after placement buffer
the final placement. In the lane, repair_design then adds about 2,000 buffers
where the placer had left about 3,400. In the spine the count is about the
same either way, and a trial that kept the placer's repair in the spine's
real placement (scratch layout) gave 9,685 repair buffers and 4,731 hold cells
against 8,434 and 2,604, for 4 ps more flow setup. It was not taken.

The lane's global-route setup repair made a full pass whenever the worst
slack was under its aim, and one such pass added 1,057 buffers for 2 ps at
13.5 ps of slack. It now changes only the cells of paths that miss
(``-few_cells``).

The scan stitch runs before the tree and walks the flops by place, so chains
crossed from one leaf buffer to another at nearly every band turn. Once the
tree stands, each stretch of own flops is now ordered by clock leaf
(``flow/scan_leaves.tcl``, specification, Scan). Chains keep their members,
ends and lengths, so the balance, the ports, the lanes' tails and the spares'
places in the chains are unchanged.

The lanes' candidate registers launched about 15 ps before the spine's entry
registers captured at FF, because the tree builder balances a lane's clock pin
by its view's latency. Each lane's clock pin now has two BUFx12f drivers after
the tree: about 19 ps later at FF and 32 ps at SS (specification, Clocking).

Failed on the way
-----------------

* The first restitch moved a chain end at the first pin on its way, which in
  the spine was sometimes a buffer that also drove the last flop's functional
  loads. Sign-off's equivalence found 94 registers whose next state differed
  from synthesis, in all three cluster configurations. The end now moves at
  the first pin below which the way serves the end alone, and the restitch
  compares the source of every other input before and after it
  (``make scan-leaves-bad`` shows that check refusing a moved input).
* The tree stages did not list the restitch script among their inputs, so
  that fix did not rebuild the layouts at first. They list it now.
* The release 1.2 fix mapping broke the ECO limits on the new layout (table
  below), and four mappings were tried in scratch folders before the one now
  in ``eco/fix.tcl`` (specification, fix revision).

=========================================  ==============  ==============  ===================
fix stage on the release 1.3 ECO revision  spare buffers   nets > 108 ps    worst setup (flow)
=========================================  ==============  ==============  ===================
release 1.2 mapping                        9               12              -107.8 ps
same, one module a way                     17              16              -53.1 ps
OAI22 at QN polarity, split modules        10              5               -14.8 ps
OAI22 at QN polarity, one module a way,    10              3               -14.2 ps
strong taps first
same, wire to the compare gate at a        7               4               -14.2 ps
quarter
same, a slow register output's old loads   7               0               -14.2 ps
moved to its spare buffer
=========================================  ==============  ==============  ===================

The -14.2 ps of the last four rows is the ECO revision's own worst path in the
flow, from ``scan_en``, which the flow times live and sign-off holds at 0. The
nets over 108 ps are counted on the global route's estimate after buffering.

Signed off in run 38, the fourth row's layout failed only ``electrical``: 13
pins over 120 ps at SS, worst ``u_spare_g44_buf/A`` at 129.6 ps; on the fifth
row's layout the flow's extraction still showed 6 pins at 128.6 ps, all on one
net. That net is the QN of ``u_verify.gen_half[1].meta_held[46]``, an SDFHx1
that drove four loads at 85.9 ps before the edit; its buffer tree offers at
QN polarity only a hold cell, which the taps pass over. The spare buffer's
input and wire took it over the limit. In the last row the four register
outputs still over 108 ps with their buffer on them (``_01058_``, ``_01072_``,
``_01075_``, ``_01092_``, 66 to 92 ps before the edit) give their 11 old loads
to that buffer, so that each drives the buffer alone; every path through them
had over 130 ps of setup slack at SS. Run 39 (commit ``c21a7de``, working
copy, ``--only electrical,slack,frozen,equiv``) signed that layout's checks::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    slew/func/SS: 0 pins over; worst _32827_/B2 0.1084 ns (at most 0.12)
    figures: period_ns=0.909 setup_slack_ns=0.017864 hold_slack_ns=0.007993

with 0 cells added, removed, resized or moved and 146 nets rerouted.

Before and after
----------------

Placed cells and areas are ``make placed-cells``; hold cells by class are
``make hold-classes`` on sign-off's FF extraction; sign-off figures are those
of the configurations' runs.

============================================  ======================  ======================
figure                                        release 1.2 (run 35)    release 1.3 (run 38)
============================================  ======================  ======================
lane placed cells                             28,644                  25,662
lane repair buffers                           4,415                   2,293
lane hold cells                               1,853                   630
lane hold cells on scan links                 1,079                   56
lane cell area                                4,607.5 um2             4,494.1 um2
lane routed utilization                       53.1%                   52.5%
spine placed cells                            46,055                  38,220
spine repair buffers                          9,281                   8,434
spine hold cells                              9,467                   2,604
spine hold cells on scan links                5,952                   884
spine hold cells, lane to spine               1,676                   140
spine cell area                               7,973.3 um2             7,457.6 um2
whole cluster placed cells                    160,631                 140,868
whole cluster repair buffers                  26,941                  17,606
whole cluster hold cells                      16,879                  5,124
============================================  ======================  ======================

Spine hold cells by class (sign-off's FF extraction):

==============  =========  =========
class           1.2        1.3
==============  =========  =========
lane to spine   1,676      140
spine to lane   8          34
scan links      5,952      884
SRAM inputs     293        172
port paths      535        453
internal        1,003      921
==============  =========  =========

The lane's scan-link hold cells fell by 95%. Of the spine's 884, 548 links
are padded, with a median skew after pessimism removal of 18.1 ps, against
0.5 ps on the 12,530 bare links; these are the links between leaves.

Report lines::

    scan leaves: 4 stretches, 5750 flops, leaf changes along the chains 3697 before, 304 after
    scan leaves: 20 stretches, 13098 flops, leaf changes along the chains 9295 before, 1406 after
    lane clock: u_lane0 2 drivers, +18.5 ps at FF, +31.3 ps at SS
    hold classes: PASS (2604 cells classified)

Repair buffers by step (run 44)
-------------------------------

Run 44 is ``make -j2 cell-classes`` at commit ``dbb7e55`` on the working
copy's build of these layouts (the same DEFs as runs 40 and 43, by checksum).
Every stage replay ended on the stage's own database, and every DEF component
was classified; it took 4 min 54 s. Repair buffers of the final layouts by the
step that inserted them, cells and um2, with release 1.2 (run 36) beside:

==========================================  ==============  ===============  ==============  ===============
step                                        lane, 1.3       lane, 1.2        spine, 1.3      spine, 1.2
==========================================  ==============  ===============  ==============  ===============
trial timing-driven placement (spares)      0               977, 61.6        0               17, 1.5
timing-driven placement                     0               2,386, 239.2     0               6,871, 653.3
port buffering                              242, 17.7       246, 18.0        164, 12.5       58, 4.3
design repair after placement               1,902, 262.9    14, 1.6          5,249, 529.7    1,048, 108.9
setup repair after placement                2, 0.1          345, 28.6        1,630, 150.3    438, 40.9
design repair after the clock tree          123, 9.5        2, 0.2           172, 15.9       14, 1.4
setup repair after the clock tree           0               362, 29.5        1,097, 102.6    733, 79.5
global route repair                         24, 1.7         83, 7.4          0               0
routed repair                               no such step    no such step     122, 10.4       102, 8.6
total                                       2,293, 292.0    4,415, 386.0     8,434, 821.2    9,281, 898.4
==========================================  ==============  ===============  ==============  ===============

By cause, from the name and the step: in the lane 2,051 for slew and 242
port buffers; in the spine 5,545 for slew, 2,722 for setup, 164 port buffers
and 3 for wire length. With the placer's own repair gone, design repair after
placement buffers what the placer used to (1,902 in the lane against 3,363 of
the placer's, 5,249 in the spine against 6,888), by slew alone.

By the net they sit on, lane and spine: scan_en 229 and 910 (518 and 985 in
1.2), lane to spine -- and 497 (603), SRAM address 65 and 82, SRAM write data
369 and 1,435 (579 and 1,308), ports 293 and 242, scan links 60 and 196 (28
and 79), reset 4 and 6, clock-gate enables 4 and 29, other 1,269 and 4,989.

Not checked
-----------

* The count of buffers that sign-off's extraction would not need was measured
  on the release 1.2 lane only (run 36).
* Results move by some 10 to 20 ps of flow setup and hundreds of cells from
  one small netlist change to the next (the lane's flow setup read +39.2,
  +22.0 and +27.8 ps on three builds in this run); the figures above are
  those of the layouts signed off.
