Release 1.2: make signoff with the release bars from an empty build folder
==========================================================================

Run 35: a fresh clone of commit ``75bbb5d`` beside the locked limits, with an
empty ``build/``, then ``make signoff SIGNOFF_ARGS=--release``. It took
122 minutes (7,305 s) and exited 2, because one step failed: the hand-off
timing comparison (below); every other step passed. It built both levels of both
revisions and the fix revision from the RTL, ran the two lane sign-offs side by
side and then the three cluster sign-offs side by side at 4 cores each (peak
use 38 GB of 47), then every own check and the hand-off. Every configuration
passed with the release bars, and ``record`` compared each with
``runs/signoff.csv``::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS cluster_fix: 31 passed; not applicable: antenna, rebuilt, faults

``lane_eco``'s frozen check now starts from the routed base database (written
by OpenROAD from the base DEF) and compares every kept item, 0 changes, where
in release 1.1 it stopped because the start file was the final layout itself.
``cluster_eco``'s ``levels`` check reads that report and passes.
``cluster_fix``'s frozen check keeps ports, pins, pin order, outline, clock
tree, placement and base layers against the ECO revision, with 0 cells added,
removed, resized or moved and 174 nets rerouted.

Figures compared with the README and found the same to the digit given:

=====================  =======  ========  =======  ===========  ===========
figure                 lane     lane_eco  cluster  cluster_eco  cluster_fix
=====================  =======  ========  =======  ===========  ===========
setup at SS            +40.2    +40.2     +45.0    +44.2        +44.1
hold at FF             +8.6     +3.6      +11.3    +6.3         +6.3
worst data slew, SS    114.8    114.8     139.4    112.7        112.6
IR drop                0.32%    0.32%     1.19%    1.19%        1.19%
power (mW)             30.95    30.95     163.00   163.00       163.00
=====================  =======  ========  =======  ===========  ===========

Flat timing of the three cluster revisions: setup +22.0, +21.8 and +21.6 ps
at SS, hold +8.6, +3.6 and +3.6 ps at FF, latest sink 399.5 ps, skew 59.3,
59.3 and 59.4 ps, earliest SRAM tap -28.4, -28.4 and -28.3 ps. Targets of each
revision passed. The fix's own checks: the patched model tests, every run of
the cluster testbench on the patched RTL (workload 7.53 bytes a cycle), the
``short_ways`` case refused on the frozen RTL ("BENCH FAIL way of 1 to 3
bytes matched, rule 1073"), reset from X, ``equiv-fix`` EQUIVALENT,
``equiv-fix-find`` (98 points, all in ``u_report.stage_beat``), touch with
limits of zero, scan shift through the 20 chains, and the change report, which
came out as in run 34.

The hand-off of the three revisions (``make handoff``) gives each port budget
as numbers from sign-off's extraction. Its comparison of the two forms of
budget in sign-off's own timer found every port of every revision the same
(for example ``PASS forms fix/cluster func slow: setup and hold the same at
116 inputs and 180 outputs``). ``make handoff-timing`` timed each of the five
hand-offs in a fresh session, 80 items in all: 62 passed, 15 are listed only
(setup at FF with sign-off's extraction and in shift mode, within 1.4 ps), and
3 failed::

    FAIL handoff base/cluster func fast setup: 200.1 ps, sign-off 196.8 ps (+3.4)
    FAIL handoff eco/cluster func fast setup: 200.1 ps, sign-off 196.9 ps (+3.3)
    FAIL handoff fix/cluster func fast setup: 200.1 ps, sign-off 197.2 ps (+2.9)

These sessions use the hand-off SPEF, the layout tool's extraction, which gives
the path from ``m_axis_tready`` into ``u_report.reserved[2]`` 6.2 ps less wire
delay than sign-off's own; with sign-off's extraction the same sessions read
197.3, 197.2 and 197.2 ps. With the timer's joint input switching off (the
hook in ``tools/``), functional setup at SS on sign-off's extraction now reads
40.2 ps in the lane (sign-off 40.2) and 44.6 ps in the cluster (45.0), where
release 1.1 missed both.

CI (``.ci/run``, empty HOME) passed on a clean clone of ``75bbb5d`` in 13 min
52 s.
