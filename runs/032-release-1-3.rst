Release 1.3: make signoff with the release bars from an empty build folder
==========================================================================

Run 40: a fresh clone of commit ``c21a7de`` beside the locked limits, with an
empty ``build/``, then ``make signoff SIGNOFF_ARGS=--release``. It took
204 minutes (12,217 s) and exited 2. It built both levels of both revisions
and the fix revision from the RTL, with layouts identical to those of the
working copy (the same DEF, by checksum, at all five), ran the two lane
sign-offs side by side and then the three cluster sign-offs side by side at 4
cores each, then every own check and the hand-off. Its last hour shared the
machine with run 41 (below), which is most of why it took longer than release
1.2's 122 minutes.

Every configuration passed with the release bars, and ``record`` compared
each with ``runs/signoff.csv``::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS cluster_fix: 31 passed; not applicable: antenna, rebuilt, faults

Two steps of ``make signoff`` failed:

* ``test-model-fix``: ``No module named pytest``. The machine had been
  replaced, and its Python had no pytest; the README lists pytest among the
  needs, and ``.ci/run`` installs it. After ``pip install pytest``, ``make
  test-model-fix`` in the same clone passed (49 passed). Every other fix check
  ran and passed.
* ``handoff`` (the hand-off timing comparison): 61 of 80 items passed, 15 are
  listed only, and 4 failed, all hold at SS in the lanes on the hand-off SPEF::

      FAIL handoff base/lane func slow hold: 30.1 ps, sign-off 28.0 ps (+2.0)
      FAIL handoff base/lane shift slow hold: 30.1 ps, sign-off 28.0 ps (+2.0)
      FAIL handoff eco/lane func slow hold: 25.1 ps, sign-off 23.0 ps (+2.0)
      FAIL handoff eco/lane shift slow hold: 25.1 ps, sign-off 23.0 ps (+2.0)

  The base lane reads 30.06 against 28.01 ps, 2.05 ps over sign-off where 2 ps
  is allowed, on a scan link (``gen_bank[0].u_queue.tail_pointer_q[2]`` to
  ``gen_bank[0].u_bank.probe_slot_q[3]/SI``). The hand-off SPEF is the layout
  tool's extraction, which puts more load on the wire and so reads hold a
  little higher. With sign-off's extraction the same sessions read 28.0 and
  23.0 ps, the same as sign-off. Release 1.2's three misses (the clusters'
  functional setup at FF on the hand-off SPEF, 2.9 to 3.4 ps optimistic) are
  gone: those items now read 179.8 to 180.7 ps against sign-off's 184.4 to
  184.9 ps, on the pessimistic side, and within 0.4 ps with sign-off's
  extraction.

Run 41 was a second clean clone of the same commit with pytest installed,
started when run 40's pytest failure was seen. Both lane configurations
passed (``SIGNOFF PASS lane: 29 passed``, ``SIGNOFF PASS lane_eco: 30
passed``), and it was stopped during the three cluster sign-offs, because it
could not end in the time left before the release had to land. It gives no
verdict for the cluster configurations.

Figures of run 40, equal to the README's to the digit given:

=====================  =======  ========  =======  ===========  ===========
figure                 lane     lane_eco  cluster  cluster_eco  cluster_fix
=====================  =======  ========  =======  ===========  ===========
setup at SS (ps)       +40.0    +40.0     +17.7    +17.6        +17.9
hold at FF (ps)        +11.3    +6.3      +12.9    +8.0         +8.0
worst data slew, SS    133.3    112.1     121.9    108.4        108.4
IR drop                0.28%    0.28%     1.19%    1.19%        1.19%
power (mW)             30.97    30.97     163.23   163.26       163.26
=====================  =======  ========  =======  ===========  ===========

Against release 1.2 (run 35): setup +40.2, +40.2, +45.0, +44.2 and +44.1 ps;
hold +8.6, +3.6, +11.3, +6.3 and +6.3 ps; worst data slew 114.8, 114.8,
139.4, 112.7 and 112.6 ps.

``cluster_fix``'s frozen check keeps ports, pins, pin order, outline, clock
tree, placement and base layers against the ECO revision: 0 cells added,
removed, resized or moved, 146 nets rerouted. Its equivalence proves 13,093
registers' next states, 160 outputs and 1,754 macro inputs against the
patched synthesis, and ``gatesim`` passes every run of the patched bench on
the changed netlist. ``cluster_eco``'s frozen check finds 113 cells added and
510 nets rerouted.

Flat timing (layout tool's extraction) of the three cluster revisions: setup
+11.2, +12.6 and +10.3 ps at SS, hold +12.2, +7.2 and +7.2 ps at FF, latest
sink 417.9 ps, skew 68.2 ps at SS, earliest SRAM tap -18.3 ps. Targets of each
revision passed; the routed lane is at 52.6% of its core in the ECO revision
(52.5% in the base). ECO touch: lane 231 added (0.90%), cluster 113 (0.30%),
none removed, resized or moved, largest move 0 um; the projection on the base
gives 78 (0.30%) and 14 (0.04%). The fix's own checks: every run of the
cluster bench on the patched RTL, the short-way case refused on the frozen RTL
("BENCH FAIL way of 1 to 3 bytes matched, rule 1073"), reset from X,
``equiv-fix`` EQUIVALENT, ``equiv-fix-find`` (12 points differ, all in
``u_report.stage_beat``), touch with limits of zero, scan shift through the 20
chains, and the change report (``cluster_fix_changes.rst``, generated from
this run's layouts).

The fix used 8 modules of 57 (8 OAI22x1, 8 INVx2, 8 NAND2x1, 8 NOR2x1 and 7
BUFx4f), added 919.7 um of wire and 786 vias, and left the OAI22 the scarcest
spare: 3,911 logic cells are now more than 25 um from a free one (worst 63.4
um), and 2,855 from a free BUFx4f (61.7 um); every other kind is within 25 um
of every logic cell.

Hand-off clock arrival at the cluster's registers (base revision, sign-off's
extraction; the ECO and fix revisions are within 0.01 ps), from which the
hand-off SDCs count the port budgets:

======  =========  ========
corner  early, ps  late, ps
======  =========  ========
SS      337.2      398.7
TT      252.0      295.7
FF      204.5      238.6
======  =========  ========

CI (``.ci/run``, empty HOME) passed on a clean clone of ``c21a7de`` in 17 min
2 s (exit 0), while nothing else ran.

Run 42: the hand-off on sign-off's extraction
---------------------------------------------

The four misses of run 40 came from the hand-off SPEF, which was the layout
tool's extraction. Commit ``9023ab0`` hands off sign-off's own extraction of
each corner as the SPEF instead, so that the chip times the parasitics that
were signed off, and holds every hand-off session to sign-off within 1 ps
either way (before: 2 ps on the optimistic side and any amount on the
pessimistic side for the hand-off SPEF, 1 ps either way for a second set of
sessions on sign-off's extraction, now dropped as the same sessions). The
Liberty models stay those written from the layout tool's extraction: the
lane's are the models that the cluster was built and signed off with.

Run 42 rebuilt the five hand-off folders of run 40's clone with that
``flow/handoff.mk`` (``make handoff-lane handoff-lane-eco`` in 14 min,
``make handoff-cluster handoff-cluster-eco handoff-cluster-fix`` in 36 min,
then ``make handoff-timing`` in 1 min 18 s), on run 40's layouts and sign-off
runs. Every forms check passed, and the hand-off timing gave 25 PASS, 15 NOTE
and no miss of 40 items::

    PASS handoff base/lane func slow hold: 28.0 ps, sign-off 28.0 ps (+0.0)
    PASS handoff base/lane func slow setup: 39.9 ps, sign-off 40.0 ps (-0.1)
    PASS handoff eco/lane func slow hold: 23.0 ps, sign-off 23.0 ps (+0.0)
    PASS handoff base/cluster func slow setup: 17.6 ps, sign-off 17.7 ps (-0.1)
    PASS handoff fix/cluster func slow setup: 17.0 ps, sign-off 17.9 ps (-0.9)
    PASS handoff fix/cluster func slow hold: 24.3 ps, sign-off 24.2 ps (+0.0)

The closest item is the fix revision's functional setup at SS, 0.9 ps below
sign-off, where 1 ps is allowed.


Run 43: the release run of commit 9023ab0
-----------------------------------------

A fresh clone of commit ``9023ab0`` (run 42's hand-off change) beside the
locked limits, with an empty ``build/`` and pytest installed, then ``make
signoff SIGNOFF_ARGS=--release``. It took 230 minutes (13,794 s) and exited 2.
Its layouts are those of run 40 (the same DEF, by checksum, at all five), and
every figure above is unchanged. For its last hour it shared the machine with
CI and run 44.

Every configuration passed with the release bars, and ``record`` compared
each with ``runs/signoff.csv``::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS cluster_fix: 31 passed; not applicable: antenna, rebuilt, faults

The fix's model tests passed (49 passed), and so did every own check with its
broken input, the targets of all three revisions, flat timing, ``equiv-fix``
(EQUIVALENT) and the hand-off: every forms check, and hand-off timing with 25
PASS, 15 NOTE and no miss of 40 items, the same figures as run 42.

One step failed: ``equiv-fix-find``. The equivalence tool found the ECO
netlist different from the patched synthesis (exit 1, at ``m_axis_tvalid`` in
frame 28, as in run 40), but its report held no list of the points that
differ, which the check reads, so the check stopped with a Python
``KeyError``. The same job on the same inputs (the same three files by
checksum) listed the points on each of ten reruns: 12 or 18 points, all in
``u_report.stage_beat``, at eight threads (seven reruns), and 14 points at one
thread (three reruns), which also named ``u_report.stage_push`` and
``u_report.stage_drop``. The list was missing once in eleven runs of this job,
and its length varies, because the tool lists as many points as its time
allows and leaves the rest undecided (13,183 to 28,273). The tool's sweep that
lists every point refuses this job, since it wants registers paired one to
one, which the spare flops do not allow.

Two changes to the check followed, neither run in a release run yet. It now
fails with a message of its own when the list is missing (commit
``85bf5ab``), and it accepts the three registers of the report stage that take
the compare's match (``stage_beat``, ``stage_push`` and ``stage_drop``, from
``rtl/lma_cluster_report.sv``) and no other (commit ``9d3f6db``). Before, it
wanted ``stage_beat`` alone, so the one-thread lists, which are right by the
RTL, would have failed it. A report with a point in ``u_verify`` added, and
one without the list, both fail the new check; on run 43's build it passes
(12 points).

So run 43 gives SIGNOFF PASS at all five configurations and every own check
but one.

CI (``.ci/run``, empty HOME) passed on a clean clone of ``dbb7e55`` (run 42's
record on ``9023ab0``) in 16 min 46 s, and on ``8c7bd1b`` (with the find
check's changes) in 16 min 6 s (exit 0 both).

Run 45: the release run of commit 19fc836
-----------------------------------------

A fresh clone of commit ``19fc836`` (run 43's code with the find check's two
changes) beside the locked limits, with an empty ``build/`` and pytest
installed, then ``make signoff SIGNOFF_ARGS=--release``. It took 226 minutes
(13,564 s) and exited 2. It rebuilt the same five layouts (DEF checksums
``352f6b93``, ``435bc63c``, ``13d795ea``, ``f7ecf5c0``, ``899ed673`` for lane,
lane_eco, cluster, cluster_eco and cluster_fix, as in runs 40 and 43), and
its verdicts are run 43's::

    lane-final: SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    lane-eco: SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    cluster-full: SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    cluster-eco: SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
    cluster-fix: SIGNOFF PASS cluster_fix: 31 passed; not applicable: antenna, rebuilt, faults

``record`` passed in each (15, 15, 18, 18 and 18 items); ``frozen`` rerouted
510 nets in the ECO cluster and 146 in the fix, as before. Every own step
passed but one: the fix's model tests (49 passed), every check with its broken
input, the targets of the three revisions, flat timing, ``equiv-fix``
(EQUIVALENT) and the hand-off, whose timing gave 25 PASS, 15 NOTE and no FAIL
of 40 items (the lane's hold at SS 28.0 ps, equal to sign-off; the closest
item the fix's functional setup at SS, 17.0 against 17.9 ps).

``equiv-fix-find`` failed as in run 43, with the check's own message::

    equiv-fix-find: FAIL, the report lists no differing points (no diagnosis)

The equivalence tool found the ECO netlist different (exit 1, at
``m_axis_tvalid`` in frame 28, in 10.7 s) and listed no point. Twelve reruns
of the same job on the same inputs (equal by checksum to run 43's) listed none
either: at one thread, five reports held no list and one an empty list; at
eight threads, all six held an empty list, with every point undecided. A budget
of 1,200 s instead of 300 s changed nothing (11 s, empty list). So the list
that the check read is not a result that the check can wait for.

Run 46: the find check proves the place of the change
-----------------------------------------------------

The check now leaves the tool's list alone (commits ``9d4afcf`` and
``7ff6946``). It runs the same job three times:

==================================================  ====================  ===============================
job (ECO netlist against the patched synthesis)     must end              run 46
==================================================  ====================  ===============================
whole netlists                                      exit 1, a difference  NOT-EQUIVALENT (exit 1), 12.0 s
``stage_beat``, ``stage_push``, ``stage_drop`` cut  exit 0, proved        EQUIVALENT (exit 0), 5.9 s
``stage_beat`` cut alone (``equiv-fix-find-bad``)   exit 1, a difference  NOT-EQUIVALENT (exit 1), 12.9 s
==================================================  ====================  ===============================

A cut removes the registers from both copies (156 cells from each) and ties the
loads of their outputs low in both (156 nets each); the check fails when the
two copies lose different cells, as it did on a trial cut that took spare
module g00 too (156 against 169 cells). With the three registers cut, the
designs are equal, so the change lies in those registers' next state and
nowhere else; with the flags left in, they still differ, so the check can fail.
Run 46 ran ``make equiv-fix-find equiv-fix-find-bad`` and ``make equiv-fix``
(EQUIVALENT) in run 45's clone at ``7ff6946``, in 50 s, and then ``make
equiv-fix-find equiv-fix-find-bad`` eight times more, five at four threads and
three at one: every run gave the same three verdicts. No release run has run
the new check yet. With the spares taken out and registers paired, the tool's
sweep found 98 points that seem to differ and none undecided, the count that
release 1.2's run 34 listed in the beat register, but it names only some of
them, so the check does not use it.

CI (``.ci/run``, empty HOME) passed on a clean clone of ``7ff6946`` in 18 min
57 s (exit 0), beside run 45's hand-off.

Run 47: a release run of commit 7ff6946, ended
----------------------------------------------

A fresh clone of ``7ff6946`` beside the locked limits, then ``make signoff
SIGNOFF_ARGS=--release``. It rebuilt the same five layouts (the DEF checksums
above) and gave SIGNOFF PASS for lane (29 passed) and lane_eco (30 passed). It
was ended 36 minutes in, during the three cluster sign-offs, because it could
not have finished within the time that was left; it gave no cluster verdict
and ran no own step.

Run 48: a release run of commit c3b9448, ended
----------------------------------------------

A fresh clone of ``c3b9448`` beside the locked limits, then ``make signoff
SIGNOFF_ARGS=--release``. It rebuilt the same five layouts and gave SIGNOFF
PASS for lane and lane_eco. Its cluster and cluster_eco sign-offs were then
killed by the kernel for lack of memory (``Killed``, no verdict): each cluster
sign-off holds about 7 GB, and three sign-offs of release 1.4's layouts were
running beside its three. The run was stopped.

Run 52: the release run of commit c3b9448
-----------------------------------------

A fresh clone of ``c3b9448`` beside the locked limits, with an empty
``build/`` and pytest installed, then ``make signoff SIGNOFF_ARGS=--release``.
It took 136 minutes (8,147 s) and exited 0. It rebuilt the layouts of runs
40, 43 and 45 (DEF ``352f6b93``, ``435bc63c``, ``13d795ea``, ``f7ecf5c0`` and
``899ed673``), and every configuration passed with the release bars and
compared its figures with ``runs/signoff.csv``::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS cluster_fix: 31 passed; not applicable: antenna, rebuilt, faults

Every own step passed, among them the fix's model tests (49 passed), flat
timing and the targets of the three revisions, the ECO touch counts (lane 231,
cluster 113, fix 0), ``equiv-fix`` (EQUIVALENT), the find check and its broken
cut::

    equiv-fix-find: the ECO netlist differs from the patched synthesis, and equals it with
      u_report.stage_beat* u_report.stage_push* u_report.stage_drop* cut from both (golden 156
      cells removed, 156 nets that they drove tied low; candidate 156 cells removed, 156 nets
      that they drove tied low)
    equiv-fix-find-bad: with u_report.stage_beat* alone cut, the ECO netlist still differs, as it must

and the hand-off, whose timing gave 25 pass, 15 listed and no miss of 40
items (the fix revision's setup at SS 17.0 against 17.9 ps, the closest).
Release 1.3 is signed off at ``c3b9448``. Other runs shared the machine
throughout: the working copy's own checks and sign-offs of release 1.4's
layouts (the two lanes, then one cluster configuration beside its cluster
sign-offs and two more after them, each marked first for the kernel to end),
and CI of ``126d753``.
