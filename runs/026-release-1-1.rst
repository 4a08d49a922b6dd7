Release 1.1: make signoff with the release bars from an empty build folder
==========================================================================

Run 33: a fresh clone of commit ``13c29da`` beside the locked limits, with an
empty ``build/``, then ``make signoff SIGNOFF_ARGS=--release``. It took 69
minutes (4,164 s) and exited 2, because two steps failed: the sign-off runs
(the two ECO configurations, below) and the hand-off timing comparison. Every
other step passed. The layouts are those of run 32: every sign-off figure
equals run 32's (lane: run 26's), and ``record`` compared them with
``runs/signoff.csv`` and passed in all four configurations::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL lane_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL cluster_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

``lane_eco`` fails only ``frozen``, which stops with "frozen.start is the final
layout itself": the lane's ECO changes nothing on the base with spares. The
row in ``signoff/pending`` holds it open without ``--release`` (run of the same
layout in the working copy: ``SIGNOFF OPEN lane_eco: 29 passed; open:
frozen``), and ``--release`` allows nothing open. ``cluster_eco`` fails only
``levels``, which reads ``lane_eco``'s report; without ``--release`` that
check is open ("listed at the block's level").

Figures compared with the README and found the same to the digit given: the
four sign-off reports (setup +40.2, +40.2, +45.0 and +44.2 ps; hold +8.6,
+3.6, +11.3 and +6.3 ps at FF; IR 0.32% and 1.19%; 30.95 and 163.00 mW; worst
data transition at SS 114.8, 114.8, 139.4 and 112.7 ps), flat timing of both
revisions (setup +22.0 and +21.8 ps at SS, hold +8.6 and +3.6 ps at FF, latest
sink 399.5 ps, skew 59.3 ps, earliest SRAM tap -28.4 ps), targets of both
revisions (lane 53.1%, SLVT 0.4% and 9.0%, hold cells 2.43% and 7.22% / 7.23%,
IR 1.51% in all), ECO touch (lane 0, cluster 113 added, 0.25%, none resized or
moved), placed cells (lane 28,644, spine 46,055), spare reach (both pass),
hold classes (1,853 and 9,467 cells classified).

Own checks that passed, with their broken inputs where they have them: flat
timing (five sessions a revision), targets, ECO projection, ECO touch and its
two broken inputs, ECO equivalence of both levels (EQUIVALENT) and its broken
input (NOT-EQUIVALENT), the floorplan and scan balance check with its grown
chain, scan shift through the 4 lane chains and the 20 cluster chains with
their broken netlists, scan shift through both ECO levels, spare reach of both
routed levels and its two broken copies, the four-state reset check of both
levels, hold classes, the pictures and the hand-off files.

Hand-off timing (``make handoff-timing``) failed 6 of 64 items; 46 passed and
12 non-binding setups are listed. Hold agrees with sign-off within -0.1 to
+1.2 ps everywhere. The misses are setup:

=====================================  ===========  ========  ======
item                                   hand-off     sign-off  diff
=====================================  ===========  ========  ======
lane func SS, sign-off's SPEF          37.7 ps      40.2 ps   -2.5
cluster func SS, sign-off's SPEF       39.7 ps      45.0 ps   -5.4
cluster func FF, hand-off SPEF         203.4 ps     196.8 ps  +6.6
(ECO revision: the same three)         37.7 / 39.9  / 201.9
=====================================  ===========  ========  ======

With sign-off's own extraction the session must give sign-off's setup at SS
within 1 ps. In the cluster the worst path is another one: ``rst_n`` into
``u_report.m_axis_tvalid``, whose input delay counts from the reference
register that the constraints place at the clock's mean arrival. The hand-off
SDC names that register as the layout tool found it, on its own extraction
(``gen_lane[3].u_candidate.gen_entry[3].stored[52]``, 414.8 ps at SS), while
sign-off finds its own on its extraction, so the budget of every port moves by
the difference. In the lane the same two worst paths are found, one with a
stage 3.6 ps slower in the hand-off session (``_27030_``, AO32x1), not traced
further. At FF the cluster's hand-off SPEF reads 6.6 ps more setup than
sign-off, with about 200 ps in hand, by the same reference register. The check
stays as it is and the misses are listed in the README.

CI (``.ci/run``) passed on a clean clone of ``13c29da`` with an empty HOME in
806 s (13 min 26 s), beside this run.
