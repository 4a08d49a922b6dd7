Release 1.5 layouts: clock-path slew at the SRAM taps
=====================================================

The common constraints hold every clock path to 70 ps of transition
(``set_max_transition -clock_path 70``). On release 1.4's cluster layouts,
read on sign-off's extraction, three pins of the tree broke it at SS and two
at TT, in all three revisions; in the base revision the worst were
``clkbuf_12_3__f_clk/A`` (83.96 ps at SS, 72.62 ps at TT) and
``sram_clkbuf_593813/A`` (83.78 and 72.40 ps). The layout tool's extraction of
the same layout read 83.4 and 83.2 ps at SS, and 75.4 ps at the third pin,
``sram_clkbuf_493812/A``.

Sign-off passed all the same: its electrical check holds pins to the 160 ps
limit alone, and its clocks check reads the registers' clock pins at TT. The
flow's stage reports listed the three pins among the slew violators from the
tree stage on, and the routed repair left them ("pins at or over limits 3").

Cause
-----

All three pins are loads of one leaf net of the tree, ``clknet_leaf_28_clk``,
driven by a ``BUFx12f``. The tree stage hangs each table SRAM on the tree net
whose arrival lands it nearest 15 ps ahead of the spine's mean at SS, and six
of the ten chose that net: their drivers (``BUFx16f``, 2.26 fF each) and wires
took it from 50 ps to 82 ps at SS on the placement estimate, 45.7 fF over
about 120 um. The choice weighed arrival alone.

Change
------

``flow/cluster/cts.tcl``, tap net loads (``96fac72``): once the taps are
chosen, a tree net whose worst load passes 60 ps at SS on the placement
estimate gives its taps to a copy of its driver on the same input, placed
among them; a copy still over the bound gives its east half to another copy,
for at most three rounds. Each copy takes the buffer size (BUFx12f, BUFx8,
BUFx6f or BUFx4f) that lands its SRAMs nearest 15 ps early within the bound,
because a copy drives less than the net it replaces and moves its SRAMs
earlier. Choosing each tap under a 55 ps bound instead, tried first, left four
of the ten SRAMs out of the 0 to 30 ps window, one 37.7 ps early.

On the rebuilt layout one copy, ``tap_clkbuf_0`` (BUFx12f), takes the six
taps at 58.5 ps estimated; ``clknet_leaf_28_clk`` keeps 50.4 ps and the
copy's input net 38.4 ps. The six SRAMs land -10.9 to -19.4 ps from the mean
at SS on the estimate. Routed, the copy's loads read 64.2 ps at SS (layout
tool's extraction), 5.7 ps over the estimate.

Check
-----

Flat timing (``checks/flat_timing.tcl``, ``efba505``) now gives, in every
session, the clock network's leaf pins, the worst slew among them and the
clock pins among the slew limit's violators, and fails on any such pin.
``make flat-timing-bad`` adds a copy of the functional constraints with the
clock-path limit at 40 ps, on which the check fails with 2,313 clock pins
over.

Run 55: the cluster laid out again at ``96fac72``
-------------------------------------------------

The lane is unchanged (DEF ``88e96a6b``, lane_eco ``d3151189``); the cluster
is laid out again from the tree stage on, with its ECO and fix revisions
(cluster ``794503e6``, cluster_eco ``6bba5e44``, cluster_fix ``47730215``).

Flat timing (``make flat-timing``, ``flat-timing-eco``, ``flat-timing-fix``),
worst clock-path slew, all pass with no pin over:

========  =========  =========  =========
revision  SS         TT         FF
========  =========  =========  =========
base      64.2 ps    55.0 ps    52.7 ps
ECO       64.3 ps    55.0 ps    52.7 ps
fix       64.3 ps    55.0 ps    52.7 ps
========  =========  =========  =========

The worst pin at SS is ``sram_clkbuf_593813/A`` on the copy's net; the tree's
own pins reach 63.5 ps (``clkbuf_leaf_0__15148_/A``, behind a clock gate).
Flat setup at SS is +6.1 ps and hold at FF +12.0 ps in the base revision;
insertion 433.7 ps, skew 50.5 ps and the earliest SRAM tap -15.2 ps at SS
(release 1.4: +5.0, +12.0, 434.0, 51.6 and -15.2 ps).

Sign-off with ``--only slack,electrical,clocks`` on the three cluster
configurations passed every item:

=============  ============  ===========  ==============================
configuration  setup SS, ps  hold FF, ps  release 1.4 (setup / hold)
=============  ============  ===========  ==============================
cluster        +15.5         +13.5        +24.3 / +11.7
cluster_eco    +15.6         +8.5         +24.3 / +6.2
cluster_fix    +15.3         +8.5         +24.9 / +8.1
=============  ============  ===========  ==============================

The worst setup path is the one of release 1.4, ``m_axis_tready`` into the
report stage; it lost 8.8 ps.

Run 56: release run of ``efba505``
----------------------------------

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of ``efba505``
beside the locked limits, with an empty ``build/``; CI ran beside it for its
first 20 minutes. It took 189 min 28 s and exited 0. It rebuilt run 55's
layouts, with equal DEF checksums at all five (lane ``88e96a6b``, lane_eco
``d3151189``, cluster ``794503e6``, cluster_eco ``6bba5e44``, cluster_fix
``47730215``), and every configuration compared its figures with run 53's
record::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS cluster_fix: 31 passed; not applicable: antenna, rebuilt, faults

=============  ============  ===========  =================  ==========  =======
configuration  setup SS, ps  hold FF, ps  data slew SS, ps   power, mW   IR drop
=============  ============  ===========  =================  ==========  =======
lane           +57.1         +12.7        133.5              31.00       0.28%
lane_eco       +57.1         +7.7         113.1              31.00       0.28%
cluster        +15.5         +13.5        125.6              163.4       1.19%
cluster_eco    +15.6         +8.5         108.6              163.4       1.19%
cluster_fix    +15.3         +8.5         108.6              163.4       1.19%
=============  ============  ===========  =================  ==========  =======

``record`` passed 15 of 15 items at the lanes and 18 of 18 at the clusters.
``frozen`` counts 208 cells added to the lane, 83 to the cluster and none in
the fix, which reroutes 155 nets. The own steps:

* Flat timing, base / ECO / fix: setup at SS +6.1 / +7.9 / +6.1 ps, hold at
  FF +12.0 / +7.0 / +7.0 ps; into the SRAMs setup at SS +47.2 ps and hold at
  FF +17.4 / +12.4 / +12.4 ps; clock-path slew as in run 55, none over.
* Targets of all three revisions pass: SLVT lane 4.1%, cluster 8.8%; IR drop
  1.47% in all.
* ECO touch: lane 208 added (0.80%), cluster 83 (0.21%), fix 0.
* ``equiv-eco`` (both levels) and ``equiv-fix`` EQUIVALENT;
  ``equiv-fix-find`` passes (156 cells cut from each copy) and its broken cut
  still differs.
* Spare reach passes at both levels. The fix uses 32 gates and 7 spare
  buffers of 9 modules; each buffer drives one load that the edit added
  (``runs/cluster_fix_changes.rst``).
* Hold classes: 1,185 spine hold cells on scan links (1,218 in release 1.4),
  3,305 in all; 820 links padded, median skew 17.5 ps after pessimism
  removal; 84 on the lane's scan links.
* Hand-off: 25 PASS, 15 NOTE, 0 FAIL of 40 items; the largest checked
  difference is 0.6 ps (ECO cluster, functional setup at SS).
* Placed cells printed three FAIL lines: the copy ``tap_clkbuf_0`` matched no
  class. The step still passed, because its recipe piped the script through
  ``tee`` and lost its status. ``494852a`` counts the tree stage's copies as
  clock tree (cluster: 131,473 components, all classified; 926 tree cells in
  the spine, 142,216 placed cells in the whole cluster, 17,515 repair
  buffers), and ``47121d7`` ends the step with the script's status; on a copy
  of the routed cluster DEF with ``tap_clkbuf_0`` renamed the step now fails
  (exit 2).

CI (``.ci/run``, empty HOME) passed on a clean clone of ``efba505`` in
19 min 33 s, beside this run.

Run 57: release run of release 1.5
----------------------------------

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of ``494852a``,
which differs from ``efba505`` only in the placed-cells class list, started
as run 56 ended its sign-offs, with CI beside it twice. It rebuilt the same
layouts (equal DEF checksums at all five) and gave::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its three cluster sign-offs had passed every group they had finished (26 to 27
of about 30 each) and its own steps had not begun when this record was
written; they are not counted. Release 1.5's sign-off verdicts are run 56's.
CI passed on clean clones of ``494852a`` in 19 min 15 s and of ``500ea8c``
(the placed-cells step's status and the pictures) in 18 min 44 s, both beside
this run.
