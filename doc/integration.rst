Kununurra-LMA integration notes
===============================

Kununurra-LMA is delivered as one hardened block, ``lma_cluster``, of
356.886 x 351.54 um in ASAP7, which holds four copies of the hardened lane
partition ``lma_lane`` and 10 table SRAMs. It runs on one clock, ``clk``, at
909 ps, and takes one supply pair, VDD and VSS. Three revisions are
delivered: the base revision, the ECO revision, which differs only in repair
buffers and in the constraints it is signed off against, and the fix revision
of release 1.2, which is the ECO revision with one functional change made in
the wiring alone. Pins, outline, grid and clock tree are the same in all three.

These notes give what chip integration needs to place, power, clock and time
the block. Ports and their protocol are in the interface note; sizes and their
derivation are in the block specification.

Hand-off
--------

``make handoff`` writes one folder for each revision and level under
``build/handoff/REVISION/LEVEL`` (REVISION is ``base`` or ``eco``, LEVEL is
``lane`` or ``cluster``), and ``build/handoff/fix/cluster`` for the fix
revision, whose lanes are the ECO lanes. The cluster's folder is the block for the chip; the
lane's is the partition that the cluster was built and timed with, and is
needed for flat timing across the hierarchy.

================================  ==========================================================
file                              content
================================  ==========================================================
``TOP.gds``                       the layout, lanes merged in for the cluster, SRAMs as empty cells
``TOP.lef``                       abstract: pins, supply straps, and an obstruction over the
                                  whole outline on every layer the block uses
``TOP.v``                         the routed netlist, scan chains stitched
``TOP_slow.lib``, ``_typical``,   timing model at SS, TT and FF, written one corner a session from
``_fast``                         the layout tool's extraction: the lane's models are those that
                                  the cluster was built and signed off with
``TOP_slow.spef``, ``_typical``,  sign-off's own extraction of the routed layout at SS, TT and FF;
``_fast``                         ASAP7 has one set of RC rules, so the three files hold the same
                                  parasitics
``sdc/TOP_func_CORNER.sdc``       functional mode at CORNER (slow, typical, fast), resolved
                                  (see Constraints)
``sdc/TOP_shift_CORNER.sdc``      scan shift mode at CORNER, resolved
``MANIFEST``                      SHA-256 of every file in the folder
================================  ==========================================================

TOP is ``lma_cluster`` or ``lma_lane``. The SRAMs are the kit's
``fakeram_256x64`` and ``fakeram_256x128``, whose LEF, Liberty and GDS come
from the kit, not from the hand-off.

Pins
----

Every signal pin of the cluster is on M4 on the west or east edge. The west
edge takes the input stream, the clock, the reset and the scan inputs, and the
east edge takes the report stream and the scan outputs, so data flows west to
east across the spine. Pin heights are from the die's lower edge.

=======  =====  ====  ======================================================  ==============
edge     layer  pins  ports                                                   y, um
=======  =====  ====  ======================================================  ==============
west     M4     121   ``scan_in[19:0]``                                       119.100 to 136.428
                      ``scan_en``, ``rst_n``                                  137.340, 138.252
                      ``s_axis_tdata[63:0]``                                  139.164 to 198.204
                      ``clk``                                                 175.788
                      ``s_axis_tkeep``, ``tlast``, ``tready``, ``tuser``,     199.116 to 229.212
                      ``tvalid``, ``s_axis_lane_ready[3:0]``
east     M4     176   ``scan_out[19:0]``                                      118.716 to 121.452
                      ``m_axis_tuser[88:0]``                                  121.596 to 134.268
                      ``m_axis_tdata[63:0]``                                  134.412 to 229.452
                      ``m_axis_tlast``, ``tvalid``, ``tready``                229.596 to 229.884
=======  =====  ====  ======================================================  ==============

The north and south edges have no signal pins, since the lanes fill them. Each
lane's 364 pins are on M5 on its own spine edge (its south edge, as drawn in
the lane's LEF), and its ``clk`` pin is at x = 85.980 um, the middle of that
edge.

Clock
-----

``clk`` enters on the west edge at y = 175.788 um, on the spine's centre line.
A single tree inside the block drives every flop and SRAM of the spine and
every lane's clock pin, and the lanes' own trees continue from there. The block
has no clock gates that the chip must control; its own gates are held open in
test by ``scan_en``. Each lane's clock pin has two buffers of its own after the
tree, so the lanes' flops are clocked 16.5 to 18.5 ps (FF) and 30.3 to 31.2 ps
(SS) later than the tree alone would clock them. Insertion delay, from the ``clk`` pin to the
registers, measured flat over every flop and SRAM of the block with the lanes
linked in (``make flat-timing``, release 1.5 layouts, run 56; the three
revisions have the same tree):

======  ==============  ==============  ==========  ===============
corner  earliest, ps    latest, ps      skew, ps    SRAM taps, ps
======  ==============  ==============  ==========  ===============
SS      383.2           433.7           50.5        -15.2 or later
TT      287.9           326.5           38.5        -6.2 or later
FF      233.3           269.0           35.7        -4.4 or later
======  ==============  ==============  ==========  ===============

The Liberty models carry this latency in their arcs, so the chip's tree need
only balance the ``clk`` pin against its other sinks. Clock transition is
held to 70 ps inside the block: at the worst pin of the block's tree it is
64.2 ps at SS, 55.0 ps at TT and 52.7 ps at FF (64.3, 55.0 and 52.7 ps in the
ECO and fix revisions; ``make flat-timing`` on the layout tool's extraction,
run 56). The block's constraints drive ``clk`` by a ``BUFx2_ASAP7_75t_R``.

Supplies
--------

VDD and VSS are the block's M9 straps, 1.6 um wide at a pitch of 10.8 um, with
VDD and VSS alternating, running the full height of the die (34 straps of each
rail in the LEF). The chip's bumps or its own mesh must land on these straps.
Under them the block has an M8 mesh and M7 straps that drop onto the spine's
and the lanes' M6 straps, M5 straps and M1 rails; the SRAMs are fed by M5
straps over their M4 supply bars.

The block's static IR drop was signed off with the supply fed as under 16 um
bumps: three feed points over 14 um of a strap, every 50 um up the die, on the
VDD straps at x = 8.28 + 43.2k um and the VSS straps at x = 26.68 + 43.2k um
(the cluster's sign-off configuration lists every point). Under that
feed the cluster took 1.19% of the supply and the lane inside it 0.28%, 1.47%
in all, against a share of 1.5% for each level and 3% for the block (run 56,
release 1.5).
A chip feed that is sparser than this needs its own drop analysis.

Scan
----

There are 20 chains, ``scan_in[k]`` to ``scan_out[k]``, all shifted by
``scan_en`` high at the scan clock on ``clk``. Chains 0 to 15 run through lane
k/4's chain k mod 4 and then through a tail of spine flops; chains 16 to 19
hold the remaining spine flops. Every chain is 1,804 or 1,805 flops long,
spare flops included (release 1.1), so a full shift takes 1,805 cycles. The
kit's scan flop has an inverted output only, so each chain inverts at every
flop: a pattern is inverted an even or odd number of times by chain length,
1,804 (even) or 1,805 (odd). The
exact length of each chain is in ``build/cluster/scan_chains.txt`` after the
layout.

Shift mode is constrained at a 10 ns period, with 4 ns of every scan port's
cycle given to the chip (``sdc/TOP_shift.sdc``). In functional mode
``scan_en`` must be held low; the functional constraints hold it at 0.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, its flops
without the SRAMs and lanes. The chip's side of each path must fit in the
budget below, and the rest of the 909 ps cycle, less 27 ps of setup
uncertainty, is the block's.

================================================  =========  ==========
ports                                             mode       chip, ps
================================================  =========  ==========
``s_axis_*`` inputs and outputs, ``rst_n``        func       320
``m_axis_*`` outputs, ``m_axis_tready``           func       450
``scan_en``, ``scan_in*``, ``scan_out*``          func       364 (40%)
every port                                        shift      4,000
================================================  =========  ==========

The hand-off SDCs give that arrival as numbers for each corner, set once at
the top of each file (``clock_arrival_early`` and ``clock_arrival_late``). Each
is the mean over the registers on sign-off's own extraction of the layout.
Setup counts from the late arrival and hold from the early one, at inputs and
outputs alike: an input arrives its budget after the clock, and an output is
required its budget before the next clock. In the cluster they are as below
(base revision, ``make handoff-cluster``, run 56, release 1.5 layouts; the ECO
revision's are within 0.01 ps and the fix revision's within 0.05 ps).

======  =========  ========  ========
corner  early, ps  late, ps  mean, ps
======  =========  ========  ========
SS      365.4      431.7     398.5
TT      273.6      320.9     297.2
FF      222.7      259.4     241.1
======  =========  ========  ========

Every input is driven by a ``BUFx2_ASAP7_75t_R`` in the block's constraints,
and every output carries 4 fF. Hold is checked at every port with 0 ps of
external delay. Between the lanes and the spine each crossing is one
register-to-register path with 400 ps of the cycle on the spine's side.

Constraints
-----------

The project's constraints set the port budgets against the register nearest
the mean clock arrival, which a helper of the sign-off command finds in the
session. The hand-off SDCs are written by the timing tool from the routed
layout, one mode and corner at a time with sign-off's parasitics of that
corner, and give the budgets as the numbers above. Each file therefore stands
alone, names the extraction its numbers were taken from, and times the same
budget on either SPEF. Read the file of the corner being timed.

The numbers give the same check as the reference register. ``make handoff``
times every mode at SS and FF twice in sign-off's own timer on sign-off's
extraction, once with the project's constraints and once with the hand-off
file with the register's arrival put in for the mean. Every port of both
levels and all three revisions had the same setup and hold slack in both
(run 56). With the mean itself, port paths move by the register's distance
from the mean; on release 1.3's layouts that was at most 1.3 ps (the lane at
SS), and in the cluster at SS 20 registers lay within 5 fs of the mean while
their late arrivals spread over 3.5 ps, so sign-off may pick a different
register in the base and ECO clusters although their trees are the same. The layout tool's timer reads a reference pin on outputs
otherwise (early arrival and reconvergence credit for setup), so the
comparison is not made in it.

``make handoff-timing`` reads each revision's hand-off in a fresh session for
each mode at SS and FF, with nothing else but the kit's libraries. Since the
hand-off SPEF is sign-off's own extraction, each session must give sign-off's
hold at every mode and corner, and its functional setup at SS, within 1 ps
either way; setup at FF and in shift mode is listed only, since sign-off reads
the kit's clock gates without their enable conditions. The session times a
gate's inputs one by one, as sign-off does (the timing tool's hook in
``tools/``). On release 1.5's layouts (run 56), 25 of the 40 items pass and
the 15 setup items at FF and in shift mode are listed, with none failed:

* The lanes read sign-off's hold exactly at both corners and in both modes
  (base 32.2 ps at SS and 12.7 ps at FF, ECO 27.2 and 7.7 ps), and functional
  setup at SS 0.1 ps lower (+56.9 against +57.1 ps).
* The clusters read sign-off's hold exactly (to 0.1 ps) at both corners and in
  both modes in all three revisions (base 29.0 ps at SS and 13.5 ps at FF, ECO
  24.0 and 8.5 ps, fix 24.9 and 8.5 ps). Functional setup at SS reads +15.0,
  +15.0 and +14.9 ps against sign-off's +15.5, +15.6 and +15.3 ps. The largest
  difference of a checked item is 0.6 ps, inside the 1 ps allowed.

Up to run 40 the hand-off SPEF was the layout tool's extraction, which puts
more load on long wires than sign-off's: on it setup read up to 12 ps lower
than sign-off's in functional mode at SS (the lane +28.2 against +40.0 ps),
and the lanes' hold at SS 2.05 ps higher (30.1 against 28.0 ps, on a scan link
into ``gen_bank[0].u_bank.probe_slot_q[3]``), which missed the 2 ps then
allowed. The Liberty models are still written from that extraction, so they
carry its setup pessimism; the lane's must stay the models that the cluster
was signed off with.

Keep-outs
---------

The block's LEF obstructs M1 to M9 over the whole outline, so no chip wiring
may cross it; its supply straps are the only metal that the chip's wiring
joins. Pins lie on the die edge on M4, about 0.9 um apart, so the chip should
keep standard cells at least 2 um from the west and east edges between y =
118 and 231 um to leave room for its wires to enter on M4. Outside those spans
the block may abut other blocks, provided the chip's rows and its M1 rails stop
at the outline. The block's rows end 1.08 um inside the die.

Estimates
---------

The SRAMs have a typical-corner view only. Sign-off and our own checks time
them at every corner with that view and a 10% derate on their delays and on
their setup and hold checks (55 ps each), so every figure on a path
into or out of an SRAM is an estimate, as are the SRAM clock-tap figures above,
the block's power (163.4 mW at the workload, run 56) and its IR drop, in which
the SRAMs count only their Liberty energy.

Revisions
---------

Both revisions carry spare cells for a metal-only fix (specification, spare
cells): instances named ``u_spare_*`` in 32 modules in each lane and 57 in the
spine, gate inputs tied, gate outputs open, spare flops on the scan chains.
They are part of the netlist and the views; a chip flow must keep them.

The ECO revision raises the hold uncertainty from 5 to 10 ps and lowers the
data transition limit from 160 to 120 ps. Its layouts are the base layouts
with repair buffers added: 208 in each lane and 83 in the spine (release
1.5), none of the base instances moved or resized, and no SRAM, lane, pin,
outline or clock-tree change (``make eco-touch``; sign-off's frozen check agrees at both levels).
Both revisions are equivalent register by register. Use the ECO revision's views with the ECO
constraints and the base revision's with the base ones; the two cannot be
mixed, because the base views do not meet the 120 ps limit.

=================================  ======================  ======================
figure                             base                    ECO
=================================  ======================  ======================
hold uncertainty                   5 ps                    10 ps
data transition limit              160 ps                  120 ps
added instances                    --                      lane 208, cluster 83
=================================  ======================  ======================

Release 1.2 adds the fix revision of the cluster, ``build/handoff/fix/cluster``,
built on the ECO revision with the ECO lanes and the ECO constraints. It
changes one behaviour: a valid table way whose length field gives L of 1 to 3
never matches (interface note, Matching). The change is in the wiring alone.
No cell is added, removed, moved or resized. In release 1.5, 32 spare gates
and 7 spare buffers of 9 spine modules are wired in, and each spare buffer
drives one load that the edit added, so no register's old loads move
(``runs/cluster_fix_changes.rst``); release 1.4 used 32 gates and 8 buffers
of 9 modules, release 1.3 used 32 gates and 7 buffers
of 8 modules, with four registers' 11 old loads on their buffers, and release
1.2 32 gates and 2 buffers of 9 modules.
Pins, outline, grid, clock tree and every mask below the wiring are those of
the ECO revision, so a chip that holds the ECO revision takes the fix as a
change of its wiring masks only. Its views replace the ECO cluster's; the
lanes' are the ECO lanes'. The netlist differs from the ECO revision's in
the nets around the verify compare, and is not equivalent to it.
