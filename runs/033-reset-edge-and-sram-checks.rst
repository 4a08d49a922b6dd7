Release 1.4 layouts: reset-edge beat, checks in shift, SRAM check derate
========================================================================

Three faults of the RTL and one eased margin of the constraints were mended
together, so that the layouts are made again and signed off once.

* A configuration data beat that moved at the edge that first samples
  ``rst_n`` low was applied: the input slice loaded ``pin_valid`` at that
  edge, and the decoder took the beat and issued its write in the two edges
  before the registered reset reached it. The load is now gated with
  ``port_enable`` (``64ff363``). No other path lets a beat of that edge act:
  every beat reaches the decoder and the distributor through ``pin_valid``.
* The cluster's latency assertion fired when a configuration header was taken
  19 to 28 cycles after a matching segment, because its consequent included
  the decoder's busy flag. The premise now asks for no packet in progress when
  the candidate arrives, and the consequent checks the candidate path alone
  (``b4c1c2d``), as the specification defines the bound.
* Every assertion of both levels rested only in reset. A scan shift loads the
  registers that function keeps frozen, so ``head_tap_copy`` fired during a
  shift. Each module with assertions now keeps a flag, set by ``scan_en`` and
  cleared by its reset, whose only loads are the assertions (``40ed9eb``).
  Synthesis removes it: the lane and cluster netlists are byte-identical to
  those of ``39a7a63``, which has the input slice's mend alone.
* The common constraints derated the SRAMs' delays by 10% but not their setup
  and hold checks, so the inputs were held to the view's 50 ps. A check derate
  of 1.10 early and late now gives 55 ps in every mode and revision
  (``39a7a63``).

Tests
-----

Each test fails on the RTL before its mend and passes after it, with the
simulator's own command (``make``'s ``simulate``) on a scratch copy of
``rtl/``:

.. list-table::
   :header-rows: 1

   * - test (run)
     - before
     - after
   * - ``reset_config`` (``reset_beat+reset_config``)
     - ``BENCH FAIL mismatch on the expected beats of reset_config opcode 5``, the new word read back; each of the four opcodes fails alone
     - pass
   * - ``packet_latency`` (``barrier+packet_latency``)
     - the latency assertion fails 288 times, for headers 19 to 28 cycles after the segment
     - pass; on a copy that delays every report by two cycles the assertion fails 197 times while the bench passes
   * - ``scan_shift`` (``reset_random+scan_shift``)
     - ``head_tap_copy`` fails 43 times
     - pass, seeds 1 to 8
   * - ``lane_scan`` (``lane_reset+lane_scan``)
     - ``buffer_overflow`` fails 16 times, ``credit_range`` 205, ``head_tap_copy`` 5
     - pass

The new cases join existing runs, so each bench keeps its twelve and eight
runs; ``designs/cluster_fix.json`` mirrors the cluster's, and the fix's bench
patch took new context only. Sign-off's design, bench, coverage and mutants
checks passed on both levels with ``--only`` (mutants: two survivors in the
cluster and one in the lane, the ones the README lists). The broken copy that
delays reports is now ``make latency-bad``, part of ``make ci``: with every
lookup's result handed to the report stage two cycles late, the check fired
201 times in ``barrier+packet_latency`` while the bench passed.

Layouts
-------

Every layout run from here on is of the new RTL and constraints at 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it showed
   * - 49
     - ``39a7a63``
     - lane and cluster placed and routed again; the fix stage stopped, because it named the eight compare gates as synthesis had numbered them for release 1.3, and the new synthesis renumbers every cell (100 fewer in the spine)
   * - 49, again
     - ``b3869f1``
     - the fix stage finds each compare gate by its fan-out; it then left 16 changed nets over 108 ps and setup at -20.9 ps (flow extraction), with taps up to 182 ps, because only five spare modules stood within 23 um of the compare gates, where the fix needs eight
   * - 50
     - ``68255c6``
     - a fifth unit module at the compare: the fix ends with no net over 108 ps, but the verify unit's own module reached 297 of 376 registers (79%, against 80%), since no free slot lies within reach of its densest place between the table SRAMs; sign-off timing of the base gave +12.1 ps setup at SS and +14.0 ps hold at FF
   * - 51
     - ``d3da8e9``
     - the verify unit is its compare, named by the way metadata registers, with 57 modules as before; spare reach passes (125 of 125), and the fix ends with no net over 108 ps

The lane's layout is the same in runs 49 to 51 (DEF ``88e96a6b``) and differs
from release 1.3's, since the derate reaches the flow's repair. The layouts of
run 51 (DEF checksums: cluster ``0c15ef7a``, cluster_eco ``897c45af``,
cluster_fix ``998409f9``, lane_eco ``d3151189``) are the ones that the head
builds; the RTL commits merged after them change assertions and the testbench
only, and synthesis gives the same netlists.

Sign-off of run 51 in the working copy, before the new tests were merged
(the cluster runs were stopped after their timing groups, to free memory):

=============  =============  ===========  ==============================
configuration  setup SS, ps   hold FF, ps  release 1.3 (setup / hold)
=============  =============  ===========  ==============================
lane           +57.1          +12.7        +40.0 / +11.3
lane_eco       +57.1          +7.7         +40.0 / +6.3
cluster        +24.3          +11.7        +17.7 / +12.9
cluster_eco    +24.3          +6.2         +17.6 / +8.0
cluster_fix    +24.9          +8.1         +17.9 / +8.0
=============  =============  ===========  ==============================

The lanes gave 28 and 29 passed checks and failed only ``record`` (wire
length 2.2% under the release 1.3 record).

Own checks on run 51 (``make -k`` of the flat timing, targets, ECO touch,
equivalence of the fix, placed cells, hold classes and spare reach):

* Flat timing, base / ECO / fix: setup at SS +5.0 / +5.1 / +5.3 ps and hold
  at FF +12.0 / +7.0 / +7.0 ps on the flow's extraction. Into the SRAM inputs
  (55 ps derated checks): setup at SS +52.1 ps, hold at FF +17.4 / +12.4 /
  +12.4 ps. Insertion 434.0 ps, skew 51.6 ps, earliest SRAM tap -15.2 ps.
* ECO touch: lane 208 cells added, cluster 118, fix 0.
* ``equiv-fix`` EQUIVALENT; ``equiv-fix-find`` passes (156 cells cut from
  each copy) and ``equiv-fix-find-bad`` still finds a difference.
* ``targets`` failed only where it reads sign-off's IR drop, whose reports
  were not there yet.

Cells of run 51 against release 1.3, by ``make placed-cells`` and ``make
hold-classes``:

==========================================  ===========  ===========  ===========
figure                                      release 1.3  run 51       target
==========================================  ===========  ===========  ===========
spine hold cells on scan links              884          1,218        <= 1,000
spine hold cells, all classes               2,604        3,354        <= 5,000
lane hold cells on scan links               56           84           -75% of 1,079
repair buffers, whole cluster               17,606       17,684       <= 20,000
placed cells, whole cluster                 140,868      142,440      <= 148,000
spine cell area                             7,457.5 um2  7,584.0 um2  reported
lane cell area                              4,494.1 um2  4,523.4 um2  reported
==========================================  ===========  ===========  ===========

Run 51 misses the area recovery's target for spine hold cells on scan links:
862 of the spine's links are padded, with a median skew of 16.6 ps after
pessimism removal, on a tree that differs from release 1.3's (flat skew 51.6
against 68.2 ps). Nothing was changed for it.

Run 53: sign-off of run 51's layouts with the new tests
-------------------------------------------------------

The working copy at ``2e699bf`` (the tests merged; synthesis gives the same
netlists, so run 51's layouts stand), each configuration with ``--record``,
which writes ``runs/signoff.csv`` instead of comparing with it::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS cluster_fix: 30 passed; not applicable: antenna, rebuilt, faults, record

=============  ============  ===========  =================  ==========  =======
configuration  setup SS, ps  hold FF, ps  data slew SS, ps   power, mW   IR drop
=============  ============  ===========  =================  ==========  =======
lane           +57.1         +12.7        133.5              31.00       0.28%
lane_eco       +57.1         +7.7         113.1              31.00       0.28%
cluster        +24.3         +11.7        126.8              163.5       1.19%
cluster_eco    +24.3         +6.2         107.2              163.5       1.19%
cluster_fix    +24.9         +8.1         107.2              163.5       1.19%
=============  ============  ===========  =================  ==========  =======

``make targets``, ``targets-eco`` and ``targets-fix`` then passed on these
reports (IR drop 1.47% in all; SLVT lane 4.1%, cluster 7.7%; hold buffers lane
0.89%, cluster 2.68% of cell area). CI (``.ci/run``, empty HOME) passed on
clean clones of ``126d753`` in 20 min 21 s and of ``fb89386`` (with ``make
latency-bad``) in 13 min 32 s.

Release runs
------------

Run 48 (``c3b9448``, ``--release``, clean clone) passed both lane
configurations. Its cluster and cluster_eco sign-offs were killed by the
kernel for lack of memory (about 7 GB each) while run 51's three cluster
sign-offs shared the machine, and the run was stopped. Run 52 repeats it, with
the working copy's runs held to two cluster sign-offs beside it and marked
first for the kernel to end.

Run 54: release run of release 1.4
----------------------------------

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of ``96c9fd0`` beside
the locked limits, with an empty ``build/``, pytest installed and nothing else
running on the machine. It took 121 min 31 s and exited 0. It rebuilt run
51's layouts: the DEF checksums (first eight digits of the MD5) are lane
``88e96a6b``, lane_eco ``d3151189``, cluster ``0c15ef7a``, cluster_eco
``897c45af`` and cluster_fix ``998409f9``, equal to run 51's. Each
configuration compared its figures with run 53's record::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS cluster_fix: 31 passed; not applicable: antenna, rebuilt, faults

``record`` passed 15 of 15 items at the lanes and 18 of 18 at the clusters;
``frozen`` passed 6 of 6 items at the ECO revisions and 7 of 7 at the fix.
Every sign-off figure of the table above came out the same. Every own step of
the release run passed, each check on its broken input among them:

* Flat timing, base / ECO / fix: setup at SS +5.0 / +5.1 / +5.3 ps, hold at FF
  +12.0 / +7.0 / +7.0 ps; SRAM inputs hold at FF +17.4 / +12.4 / +12.4 ps and
  setup at SS +52.1 ps. Clock at SS: insertion 382.4 to 434.0 ps, skew
  51.6 ps, earliest SRAM tap -15.2 ps; at TT 287.0 to 326.7 ps (39.7 ps); at FF
  232.9 to 269.1 ps (36.2 ps).
* Targets of the three revisions: PASS (IR drop 1.47% in all; SLVT lane 4.1%,
  cluster 7.7%; hold buffers lane 0.89%, cluster 2.68% of cell area in the
  base).
* ECO touch: lane 208 added (0.80%), cluster 118 (0.30%), none removed,
  resized or moved; its broken inputs failed.
* ``equiv-eco`` of both levels EQUIVALENT; ``equiv-fix`` EQUIVALENT;
  ``equiv-fix-find`` differs whole and is equal with the report stage's three
  registers cut (156 cells from each copy); ``equiv-fix-find-bad`` still
  differs.
* Spare reach: lane worst 22.1 um, spine 22.5 um (at most 25 um).
* Hold classes: lane 622 cells, 84 on scan links (69 links padded); spine
  3,354 cells, 1,218 on scan links (862 links padded, median skew 16.6 ps
  after pessimism removal). The worst path through each spine scan-link hold
  cell has a median slack of +10.5 ps with the path's hold cells taken out and
  +40.0 ps with them; by the check's listing, 1,068 of the 1,218 lie on paths
  that keep 0 ps or more without them and 883 on paths that keep +5 ps or
  more (2,685 of the spine's 3,354 hold cells).
* Hand-off: 25 of 40 items pass and 15 are listed (setup at FF and in shift
  mode), none failed. The closest are the clusters' hold at FF, 0.9 ps from
  sign-off's in the ECO and fix revisions (7.1 against 6.2 ps and 7.2 against
  8.1 ps). The clusters' SDCs give the clock at 365.2 / 431.5 ps (SS), 273.5 /
  320.8 ps (TT) and 222.6 / 259.3 ps (FF), early / late.

The placement pictures ``lane_place.png`` and ``cluster_place.png`` are drawn
from run 54's placed databases with the flow's picture scripts. CI
(``.ci/run``, empty HOME) passed on a clean clone of ``4a69541``, which adds
these records, in 13 min 17 s.
