Kununurra-LMA block specification
=================================

Kununurra-LMA is the multi-literal matcher cluster of an IPS/DPI processor. It
scans four interleaved flows at up to 2 bytes per cycle each, finds candidate
positions with per-lane Bloom filters, confirms each candidate against a
literal table of 2,048 literals, and reports matches to the action engine. It
is built in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C). The processor
places 16 clusters, two per 100GbE port.

What is seen at the ports and registers is specified in the interface note
(Kununurra-LMA interface). This document gives the structure, the floorplan,
the clocking and the budgets, with the main sizes derived.

Levels
------

=============  ===============  =======================  ==============================================
level          module           instances                SRAMs
=============  ===============  =======================  ==============================================
lane           ``lma_lane``     ``u_lane0``-``u_lane3``  8 x ``fakeram_256x64`` (Bloom banks)
cluster        ``lma_cluster``  top                      8 x ``fakeram_256x128``, 2 x ``fakeram_256x64``
=============  ===============  =======================  ==============================================

The lane is one hardened block placed four times with no parameter override.
Lane numbers come from the cluster's wiring. Both levels are signed off on
their own configuration (``signoff/lane.toml``, ``signoff/cluster.toml``).

Every SRAM sits behind ``lma_sram_256x64`` or ``lma_sram_256x128``, and every
clock gate behind ``lma_clock_gate``, which maps to the kit's ``ICGx1`` with its
test enable on ``scan_en``. The kit's SRAM behavioural model ORs each write into
the old word and drives X while ``ce_in`` is low, so simulation uses our own
models with plain writes (``sim/models``). The macros have a typical timing view
only (218 ps clock to output, 50 ps setup and hold), so every figure that rests
on them is an estimate, and timing derates them by 10%, on their clock to
output and on their setup and hold checks (55 ps each at every corner).

Lane pipeline
-------------

We scan one flow segment at a time, at up to 2 bytes per cycle.

* **Input buffer.** 8 transfers deep, with one credit pulse per freed entry.
* **Window.** The last 64 bytes that entered the lane are held in flops. The
  hash tap sits 16 bytes below the newest byte. The 17 bytes from the tap up
  carry their flow, segment tags and a valid bit, which reset clears, and the
  47 hashed bytes below the tap are the lane's context store (data only). The
  window advances by 0, 1 or 2 bytes a cycle and is never cleared. A position
  is hashed only when its 16 context bytes are in the window or its segment
  has ended. When a segment has ended with its tail above the tap and no
  further bytes arrive, only the bytes up to its last byte shift, with empty
  bytes entering behind, so the next segment's waiting bytes stay in one piece.
  The bytes below the tap always move with the tap, so a hashed position's
  depth below the tap is the number of tap advances since it was hashed. A
  6-bit count of tap advances is kept for that.
* **Hash.** Six H3 units cover two positions a cycle and the classes 4, 6 and 8.
  The matrices carry a constant term per class, so a run of equal bytes does not
  send every probe to one word. The stage also registers each position's
  context length (16 bytes cut at the segment end) and the tap count.
* **Probe queues.** Each group of up to six probes is steered into eight bank
  queues of depth D. Identical probes of one group (bank, word and both bit
  indices) share one entry, which holds the bit indices itself. Merging on bank
  and word alone, as first planned, needs an 8-port index read and six bit
  testers per bank (36,700 cells for the lane against 25,500). Only random
  same-word probes with different indices then read twice, about 0.7% of
  groups, while a run of equal bytes still merges.
* **Stall.** The window (with its context store), hash and steer stages freeze
  together when a target queue cannot take the steer register's group or when
  that group needs a slot and the scoreboard is full. The stall is computed
  from registered state only (queue occupancy, scoreboard occupancy and the
  registered bank histogram of the next group) and reaches those stages
  through their clock-gate enables in the same cycle.
* **Banks.** Each bank issues one read per cycle from its queue head. The read
  word is registered before the bit test of both choice pairs.
* **Scoreboard.** 12 slots of one position group each. Every group that
  advanced the tap takes a slot, with or without probes, and a drain marker
  takes one too. A slot keeps the two positions' flow IDs, offsets and context
  lengths and the tap count at hashing. Results return out of order and are
  retired in position order. A retiring hit reads its 16 context bytes from the
  window, as far below the tap as the tap has advanced since, and leaves as one
  candidate, one per cycle, under credits. The head's tap count and its lag
  behind the tap are kept in registers, so the read starts from flops. On
  random bytes 8 slots give 1.80 B/cycle a lane, 10 give 1.90, and 12 or more
  give 1.93.

Cluster pipeline
----------------

The spine runs west to east in the order of the data flow.

* **Input and distributor.** A register slice on ``s_axis_``, then one beat FIFO
  per lane and an unpacker that sends up to 2 bytes a cycle to its lane under
  credits.
* **Configuration decoder.** It implements the barrier of the interface note,
  with drain markers through every lane, and writes or reads the tables.
* **Candidate arbiter.** One candidate buffer per lane and a round-robin grant
  of one candidate per cycle. A lane whose buffer holds a candidate is granted
  before any other lane is granted twice.
* **Verify pipeline.** Four set hashes (two halves by two choices), a lookup of
  one set in each half over all ten SRAMs, and an 8-way compare. A lookup with a
  match gives one report beat that carries every matching rule ID.
* **Report output.** A fall-through report FIFO and a register slice on
  ``m_axis_``.

Sizes and margins
-----------------

Bank queue depth
~~~~~~~~~~~~~~~~

Six probes a cycle into eight banks load each bank at 0.75 reads a cycle, so a
lane runs at 2 bytes a cycle only while no queue fills. On a run of zero bytes
the two windows of each class in a group are equal and merge, and the three
classes address three different banks, so zero runs on all four lanes without
a Bloom hit give the requirements' peak of 8 bytes a cycle. The stall is
decided from the occupancy of the cycle before, which costs about one entry of
depth. The sustained rate of 7.2 bytes a cycle for the cluster needs every lane
at 1.8 or more, a stall share of at most 10%.

A cycle-level simulation of one lane's probe path on random bytes
(``python3 model/queue_sim.py``, 100,000 cycles) gives the rates below. The
cluster column runs four lanes behind one source of 8 bytes a cycle that
follows the registered ``s_axis_lane_ready``. It leaves out segment ends,
scoreboard limits and hit traffic, which the bench's workload run measures.
The workload loads 2,048 random literals of 4 to 16 bytes and sends 8,192
random bytes a lane in segments of 64 to 1,500 bytes (the last of each lane
cut to what remains), with 160 literals planted. Every beat is full except the
last of a segment. The source takes the lanes in turn among those whose
``s_axis_lane_ready`` it sees high, and ``m_axis_tready`` is always high. The
rate is the data bytes over the cycles from the first data beat accepted to
the last, inclusive.

====  ============  ==========  ===============
D     lane B/cycle  lane stall  cluster B/cycle
====  ============  ==========  ===============
6     1.883         5.9%        7.53
7     1.937         3.2%        7.74
8     1.967         1.7%        7.86
9     1.983         0.9%        7.93
10    1.991         0.4%        7.96
12    1.998         0.1%        7.99
====  ============  ==========  ===============

Every depth in the accepted range clears 7.2 bytes a cycle. D sets the lane's
size more than anything else, so it is chosen to bring the cluster nearest the
requirements' 113,000 cells while the bench's workload keeps 7.2 bytes a cycle
or more on three data seeds. The cluster's own logic is above its estimate, so
that is the smallest depth whose rate holds, and no depth is chosen to add
cells. After the window change, synthesis and the bench give:

====  ==========  =================  =========================
D     lane cells  cluster cells      workload B/cycle, 3 seeds
====  ==========  =================  =========================
6     22,040      113,802            7.53, 7.49, 7.48
7     24,065      121,902            7.74, 7.73, 7.72
8     24,362      123,090            7.86, 7.85, 7.86
====  ==========  =================  =========================

The cluster column is four lanes plus the cluster's own 25,642 cells at the
same synthesis. We choose D = 6.

Context lag
~~~~~~~~~~~

A retiring hit needs its own byte and the 15 after it (cut at its segment's
end) still in the window. Its lag behind the tap grows by one or two bytes
with every tap advance after its group was hashed, and every such advance
forms a younger group that needs a slot. When the hit retires from the head
slot, the younger groups can only be in the other 11 slots, the steer register,
the hash register and the window's newest advance, which is not hashed yet. As
soon as the steer register holds a group and the scoreboard is full, the stall
holds the window, so no further advance is taken. The lag is therefore at most
2 x (12 - 1 + 3) = 28 bytes. This covers the cases that hold a head longer:

* A head that waits for a candidate credit keeps its slot.
* A tail flush moves 2 bytes a cycle with empty bytes behind, and each of those
  advances takes a slot like any other.
* A drain marker takes a slot without an advance, which only lowers the lag.

The hit's first context byte then lies at most 28 bytes below the tap and 44
below the newest byte, inside the 47 bytes of the store, with 3 in hand. The
scoreboard asserts the 28-byte bound on every retire, and ``make
context-lag-bad`` shows the assertion firing on a copy in which only groups
with probes take slots. Up to 21 slots would keep the context inside the
window (2 x (21 + 2) = 46), and elaboration stops with an error beyond that.

Credit and FIFO depths
~~~~~~~~~~~~~~~~~~~~~~

Both lane streams run a credit loop through six registers: the sender's
output register at the spine, the lane's port register, the buffer, the credit
register, the lane's output register and the spine's capture register. Full
rate needs a buffer at least as deep as the loop, so both buffers are 8
entries, which leaves two entries for the pop decision.

``s_axis_lane_ready[k]`` is high while lane k's beat FIFO has 4 or more free
entries beyond every accepted beat. The 4 beats cover the ready register, the
source's sampling register, its output register and our input register slice.
The beat FIFO is 8 beats deep so that a lane keeps 4 beats (16 cycles of its
work) in hand while its ready bit is low.

Candidate-to-report latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The action engine keeps flow state for 8 cycles, so every report of a candidate
must leave within 8 cycles of ``cand_valid`` at the lane port, without
contention. Without contention means that the candidate is the only one at a
lane port in its cycle, that the spine then holds no other candidate or report
and no configuration packet is in progress, and that in the 8 cycles that
follow no other candidate reaches a lane port and ``m_axis_tready`` stays high.
Each beat carries all matching rule IDs of its lookup, so a candidate gives at
most two beats.

========  ========================================================  ==========
cycle     stage                                                     register
========  ========================================================  ==========
0         ``cand_valid`` at the lane port                           lane output
1         spine capture register                                    spine
2         buffer head, round-robin grant, set hashes in four parts  arbiter
3         parts combined, first lookup reads all ten SRAMs          macro
4         read data registered, second lookup reads                 verify
5         8-way compare into the report write stage                 report
6         fall-through into the ``m_axis_`` register                output
7         first beat on ``m_axis_``
========  ========================================================  ==========

The second lookup of a candidate issues one cycle behind the first, so its
beat leaves in cycle 8. The set hashes are split by key bytes into four
registered parts, so that the XOR trees straddle the arbiter register and the
SRAM address path keeps only a 4-way XOR and two muxes across the 197 um
table. The cluster asserts the bound in simulation.

Read-back has no latency bound. Its data, valid and claim are registered at
the decoder and again next to the report stage, because the decoder sits at
the west end and the report stage at the east end.

Reset
~~~~~

``rst_n`` passes three registers before it reaches any logic: the west-edge
register, the spine register that feeds each lane's ``rst_n`` port, and a last
register in each lane and in the cluster's own logic. Every register of both
levels therefore leaves reset in the same cycle. The registered reset is ORed
into every clock-gate enable, so frozen stages are reset too. The minimum
length of 8 cycles is the 3 stages plus the longest pipeline that a reset must
clear by valid bits alone, the 5 stages from the spine to the report slice.

Outlines and cell counts
~~~~~~~~~~~~~~~~~~~~~~~~

After the window change and with D = 6, synthesis gives 22,040 cells for the
lane (5,718 flops, 3,551 um2 of standard cells) and 25,642 for the cluster's
own logic (13,041 flops). The cluster's count is well over the 17,000
estimate because of storage that the interface fixes: the four candidate
buffers of 8 entries of about 190 bits with their spine registers hold about
6,100 flops, the four beat FIFOs of 8 beats about 2,700, and the read-data
registers of the ten SRAMs 1,152.

The lane's core holds the standard cells plus the 5,618 um2 of banks at 53%
on the routed database. Scan flops are counted at their own size, and 15% is
allowed for repair, hold cells and the tree. With an aspect of 1.5:1 this
gives a core of 169.78 x 113.40 um and a die of 171.94 x 115.56 um (19,869
um2), wider than the bank row of four pairs (4 x (2 x 16.72 + 6) = 157.8 um).
The outline is frozen with the RTL, so the routed figure moves only with what
repair, hold fixing and the tree add: 53.1% in release 1.2 and 52.5% in release
1.3. The targets check accepts 51 to 55% on the routed lane. Two points either
way are about 385 um2, or 9% of the lane's standard-cell area, which is more than
any ECO revision has added and less than the 15% allowance. A
routed lane outside that band means the 15% allowance no longer describes the
layout, and the outline is derived again at 53% and 1.5:1, with the cluster's
outline following it.

The cluster's die follows from the lanes and the spine: two lanes and the
10.8 um channel give 356.89 um of width, and two lanes and the spine give
351.54 um of height (1.08 um margins included). The spine is the 84 um table
SRAMs plus a north band of 13 um and a south band of 21 um for the lane port
registers and the westbound candidate wires. The south band also takes the
table SRAMs' read data and the registers in front of the south lanes'
configuration and input pins; at 17 um, 22 of its pins broke the slew limit
once routed (run 19).

Timing budgets
--------------

==========================================  ==================================
item                                        budget
==========================================  ==================================
period, ``func``                            909 ps at SS, 0.63 V, 100 C
period, ``shift``                           10 ns
uncertainty                                 27 ps setup, 5 ps hold
OCV                                         5% early and late, 10% on SRAMs
transition                                  160 ps data, 70 ps clock
SRAM read to first register                 240 ps derated clock to output
``s_axis_`` input to first register         909 - 320 - 27 = 562 ps
last register to ``m_axis_`` output         909 - 450 - 27 = 432 ps
SLVT share                                  at most 35% of cells
hold buffers                                at most 10% of cell area per level
==========================================  ==================================

Partition ports
~~~~~~~~~~~~~~~

Every lane port is registered inside the lane and again at the spine, so each
crossing is one flop to flop path over a wire of at most the channel and the
spine band, about 60 um. We give each side 400 ps outside the partition, which
leaves each 482 ps inside after 27 ps of uncertainty, more than half of the
period. A register next to the port needs about 60 ps (clock to output or
setup plus a port buffer), so either side has over 300 ps in hand.

A lane's scan chain ends are not registered at the spine's port band. Each is
captured instead by the first flop of a tail that the cluster's stitch builds
next to the lane's scan pins (see Scan). Outside the lane, a ``scan_out`` port
then drives at most about 45 um of wire into a flop's scan input, which needs
under 60 ps at SS with the setup time. The scan outputs therefore take the
same 40% of the period outside as the scan inputs and the other partition
ports (364 ps). This leaves 909 - 364 - 27 = 518 ps after the lane's mean
clock arrival for the path from the last flop of a chain to its pin, which
crosses the lane from the bank row and met with 119 ps in hand on the routed
lane.

Clocking
--------

The ``clk`` pin is on the west edge on the spine's centre line. A trunk along
the spine feeds each lane's clock pin (the centre of its spine edge), the ten
table SRAMs and the spine's registers.

===========================================  =========
insertion budget                             ps
===========================================  =========
cluster pin to a lane's clock pin            250
lane clock pin to any flop or SRAM           300
kept in hand                                 45
total, cluster pin to any sink               595
===========================================  =========

Skew is at most 100 ps over every flop and SRAM of the cluster, measured flat.
At a lane boundary the spine's capture registers are clocked no later than the
lane's port registers, and the reverse for ``in_``, so hold there does not grow
with skew. Clock transition is at most 70 ps.

The tree builder balances each lane's clock pin against the spine's registers
with the latency of the lane's view, which left the spine's entry registers
capturing about 15 ps after the lanes' candidate registers launched at FF, and
those paths took 1,612 hold cells. Each lane's clock pin therefore gets two
BUFx12f drivers of its own after the tree, which land it about 19 ps later at
FF and 32 ps later at SS. The lane-to-spine paths had 78.5 ps of setup at SS
before the change. A third driver (29 ps at FF) took the flat skew at SS from
63 to 78 ps on the placement estimate for 360 fewer hold cells, and was not
used.

The macros need 55 ps of hold after derating at every corner, and tree delay
at FF is about half that at SS. We allow an early SRAM tap of at most 30 ps at
SS, counted in the skew, and hold cells on the SRAM inputs for the rest,
counted in the hold-buffer share. On release 1.5's layouts (run 56, flat
timing) the SRAM inputs keep 17.4 ps of hold at FF in the base revision and
12.4 ps in the ECO and fix revisions, 47.2 ps of setup at SS, and the earliest
tap is 15.2 ps ahead at SS.

Each tap's driver and wire load the tree net that it hangs on, whose other
loads are tree buffers and clock gates under the 70 ps limit. A tree net whose
worst load would pass 60 ps at SS on the placement estimate gives its taps to
a copy of its driver on the same input, placed among them, and the copy takes
the buffer size that lands its SRAMs nearest 15 ps early. On release 1.5's
layouts one copy carries six of the ten table SRAMs' taps, and the worst
clock-path transition of the cluster is 64.2 ps at SS (flat timing, run 56).

Power
-----

The lane's grid has M1 rails and M5 and M6 straps, and its supply pins are its
M6 straps. The cluster's mesh is on M8 and M9, dropping through M7 onto the
lanes' and the spine's M6 straps. Static IR drop is shared out as 1.5% of the
supply at each level, 3% in total, since the drops add. Liberty's clock energy
alone gives each SRAM about 3 mW at 1.1 GHz, above the 1.5 mW and 2.5 mW of the
power targets, so no extra macro power is added.

Floorplan
---------

Utilization is standard-cell area (no fill, decap or taps) plus macro area over
the core area, on the routed database.

Lane
~~~~

The lane targets 53% utilization at about 1.5:1 (169.78 x 113.40 um of core). The long south edge faces the
spine and carries every port. The eight banks sit along the north edge as four
mirrored pairs, each pair's pin edges facing a shared channel of about 6 um
that holds no cells. The macros obstruct M1 to M4 only, so routes leave their
pins over the macros on M5 and M6. Window and hash sit under the ports, the
queues between them and the banks, and the scoreboard beside the candidate
ports. Routing is M1 to M6.

Cluster
~~~~~~~

The four lanes sit 2x2 around the verify spine: lanes 0 and 1 north of it,
lanes 2 and 3 south, lanes 0 and 2 on the west side. The lane carries its
ports on its own south edge, so the north lanes stand unrotated and the south
lanes are mirrored about the x axis, and every lane's port edge faces the
spine. The plain channel between the west and east lanes of a row is at most
12 um. The ten table SRAMs with their pin channels take about 180 um of width
at 84 um of height, so the table block takes the spine's east part, about
200 um from the east edge, and the arbiter sits west of the centre. The spine
is about 110 um high, which leaves a band along each edge for the lane port
registers and the westbound candidate wires. The input stream and scan inputs
are on the west edge, reports and scan outputs on the east edge. Routing is M1
to M7, with M8 and M9 for power only.

Placement and repair
~~~~~~~~~~~~~~~~~~~~

Timing-driven placement only weights nets. Its own repair buffers the nets of
a half-spread placement, and the placer kept those buffers: in release 1.2 they
were 3,363 of the lane's 4,415 repair buffers and 6,888 of the spine's 9,281
(run 36). The repairs after placement now buffer on the final placement. In the
lane that takes about 2,000 buffers where the placer had left about 3,400, and
in the spine about as many as before. Slew is repaired to about 130 ps after
the tree, under the 160 ps limit, so that the ECO revision's 120 ps costs few
changes, and hold is repaired with 6 ps over the uncertainty at both corners.

Scan
----

Full scan with mux-D scan flops, swapped and stitched by our own database
script in placement order. The kit's scan flop has an inverted output only, so
chains invert. ``scan_en`` gets a buffer tree at each level.

Each lane has 4 chains, cut into equal strips of its flops. The cluster has 20
chains at its ports. The longest chain sets the shift time, and no chain may be
more than 5% longer than the average of the 20.

============  ===============  ===============  ==============================================
chains        in               out              contents
============  ===============  ===============  ==============================================
0 to 15       ``scan_in[k]``   ``scan_out[k]``  a lane chain, then a tail of cluster flops
16 to 19      ``scan_in[k]``   ``scan_out[k]``  the cluster flops that no tail takes
============  ===============  ===============  ==============================================

The lane's stitch writes its chain lengths next to its placement, because the
abstract does not give them, and the cluster's stitch reads them. It sizes the
16 tails and the 4 chains of the remaining cluster flops to make all 20 as near
equal as the flop count allows. Each lane's tails take the free flops nearest
its scan pins and grow in turn, each by the free flop nearest its end. The
first flop of every tail is then next to the lane's pin.

The cluster's own chains enter on the west edge and leave on the east one, so
their flops are cut into four strips from south to north, one a chain in the
order of the ports, and each strip is walked in 8 um columns from west to east.
A chain then ends within the spine's height of its port. Cut into strips from
west to east instead, as the lane's are, the westmost chain ended 415 um from
``scan_out[16]``, and that last link took 481 ps through eight buffers at SS
(run 29). The stitch stops the flow when a lane's chain end does not drive its
port straight, since a cell on the way would leave that chain out of the
balance.

The order within each stretch of own flops is set again once the clock tree
stands, because a walk by place alone crosses from one leaf buffer's flops to
another's at nearly every band turn, and a link whose capture leaf runs late of
its launch leaf needs hold cells. Each stretch keeps its flops and its two ends,
so lengths, ports and tails stay as above, and visits each leaf's flops in one
run. The leaves follow each other by their flops' mean place in the first walk,
and of the next two the one with the earlier clock at FF comes first, so that
more links between leaves launch late and capture early. The restitch traces
every stretch again and stops the flow if one lost or gained a flop. On release
1.3 the leaf changes along the chains fell from 3,697 to 304 in the lane and
from 9,464 to 1,632 in the cluster.

On the netlists of release 1.1, spare flops included, the lane chains hold
1,437 or 1,438 flops and the cluster 13,098 flops of its own.

=====================  ====================  ====================
chain                  before the tails      with the tails
=====================  ====================  ====================
lane chain at a port   1,437 to 1,438        1,804 to 1,805
cluster's own chain    3,274 to 3,275        1,804 to 1,805
longest over average   81.4%                 0.0%
=====================  ====================  ====================

A shift therefore takes 1,805 cycles against 3,275, 45% fewer. On the routed
cluster the first tail flop is 1.6 to 43 um from its lane pin. The links from
the lane pins to these flops are timed in both modes, because the kit's scan
flop checks its scan input whatever ``scan_en`` holds. They met setup with at
least 9,516 ps in hand in shift mode and 425 ps in functional mode at SS, and
hold with at least 50.6 ps at FF, without hold cells.

ECO revision
------------

The next stepping raises hold uncertainty to 10 ps and cuts the data transition
limit to 120 ps after netlist freeze. RTL, SRAM placement, outlines, pins and
the clock tree stay frozen. The ECO is a script on each routed database that
adds, resizes or moves at most 4% of a level's instances, none by more than
10 um, and still meets setup, insertion delay and the hold-buffer share. The
base closure keeps margins that hold the ECO to 2% or less: data slew is
repaired to about 130 ps and hold keeps a few ps of margin.

The ECO stage (``eco/eco.tcl``) starts from a level's routed database and
writes a new one beside it, so ``make`` still builds the base revision as it
was. It removes the fill, locks every base cell in place, repairs on the
extracted wires of the routed layout, routes the changed nets, and fills again.
Locking the base cells means that only new cells are legalized, so no base cell
moves. Slew is repaired to 90% of the 120 ps limit. Hold is repaired only where
it fails: the base layouts meet hold at 10 ps already (the projection counted
no failing endpoint), and with any positive hold margin the repair pads every
endpoint that meets hold narrowly, over a thousand in the lane, which alone
would spend the ECO's allowance. The cluster's ECO is timed on the ECO lane's
views, so a lane ECO that moved a port's timing would show at the spine.

Each ECO constraint file reads its mode's base file and then the two changes,
so the revisions cannot drift apart in anything else.

Spare cells
-----------

From stepping 1.1 on, the base revision carries spare cells, so that a late
functional fix can be made in the wiring alone, with every cell and fill cell
left where it is. A spare module is one group of cells placed together in two
abutting rows, about 2.9 um wide:

=====  ===============  ===========================================
count  cell (LVT)       inputs
=====  ===============  ===========================================
2      ``INVx2``        low
2      ``NAND2x1``      high
2      ``NOR2x1``       low
1      ``AOI22x1``      low
1      ``OAI22x1``      high
1      ``XOR2x1``       low
1      ``BUFx4f``       low
1      ``SDFHx1``       D low, ``SE`` on ``scan_en``, scan chain, ``clk``
1      ``TIELOx1``      drives the low inputs
1      ``TIEHIx1``      drives the high inputs
=====  ===============  ===========================================

Gate outputs are left open. The cells are netlist instances named
``u_spare_<module>_<cell>`` with tie nets ``u_spare_<module>_lo`` and
``_hi``, not RTL, and the equivalence check sees them as unread logic. The
x1 drives are chosen because a metal-only change cannot resize or buffer a
spare. The table below gives each cell's transition at SS at the end of a
25 um and a 50 um route. Within the 25 um reach every spare stays under
78 ps. At 50 um four of them (NAND2x1, AOI22x1, OAI22x1 and the flop) reach
123 to 125 ps against the ECO revision's 120 ps, so a fix that routes one of
those farther than about 45 um takes the module's BUFx4f as a repeater.

.. include:: spare_table.rst

The spare flop is built on ``clk`` before the clock tree, behind no clock gate,
with D tied low, and is swapped and stitched like every other flop. It is
therefore a tree sink and a chain member from the start, and a fix that needs
a register rewires only its D and its output. Where the RTL's register sits
behind a clock gate, the fix builds the enable as a hold multiplexer on D from
a spare AOI22, OAI22 and an inverter.

Every logic cell must have a module within 25 um, Manhattan, centre to centre.
Grid modules are placed by query before global placement and fixed. Their
centres lie on a checkerboard of pitch 22 um, whose diamonds of radius 22 um
tile the plane, so that each module may move about a micron to a free slot
and the check still holds with the sampling error of about 1.1 um. Of 16
lattice offsets the one that needs the fewest modules is taken, and lattice
points whose reach touches no row are dropped. The flow then samples every
fourth row about every micron, and any sample farther than 23.5 um from a
module would get a module of its own (none did at either level). A diamond
covers 968 um2, so the lane's 12,102 um2 of rows would need 12.5 modules if
they tiled it exactly, and the spine's 28,700 um2 of free rows about 30. The
rows are narrow bands, the lane's under and beside the bank row and the
spine's around the lanes and the table, so the lattice needs 22 modules in
the lane and 53 in the spine.

One more module stands at each dense unit that a fix is likely to touch. The
floorplan gives these units no region, so the modules are placed after the
first global placement, where the scan stitch already stops, and fixed before
timing-driven placement. Timing-driven placement moved some units by 20 to
30 um, so the places come from a trial timing-driven placement that is undone
before the modules are fixed. The trial keeps none of the placer's own repair,
so it leaves the netlist as it found it. A unit's module goes to the register position
whose reach takes in the most of the unit's registers. For a compact unit that
is its centre. The configuration decoder lies in two groups on either side of
the table, and its centroid lies over the SRAMs. The verify unit is its
compare, named by the way metadata registers (``meta_held``), where each way's
valid and length bits meet the compare gates. Its whole register set has its
densest place among the way-byte registers between the table SRAMs, where no
free slot for a module lies within reach, and a compare fix lands at the
metadata registers.
The spare-reach check asks that each unit's module, on the routed layout,
reach at least 80% as many of the unit's registers as the best place would.

=======  =====================================================  ====  =====  =======  ==========
level    units with a module of their own                       grid  unit   modules  cells
=======  =====================================================  ====  =====  =======  ==========
lane     steer, scoreboard, the eight bank queues               22    10     32       416
cluster  candidate arbiter, verify compare, report output,      53    4      57       741
         configuration decoder
=======  =====================================================  ====  =====  =======  ==========

The spares take 1.5% of the lane's cells and 1.6% of the spine's, about
48 um2 and 86 um2 of area, inside the frozen outlines. Our spare-reach check
(``checks/spare_reach.py``) judges the placed lane in CI and both routed
levels in ``make signoff``.

A metal-only change is a script on the routed database of the release it
fixes. The RTL change is a patch that make applies to a copy, and the copy is
synthesized as the reference. Synthesis renumbers every combinational cell, so
equivalence between the release netlist and the patched synthesis names the
registers whose next state changed, the edit is written by hand in those
cones with the nearest spares, and the same check proves the result. Only the
changed nets are rerouted, and its sign-off configuration keeps the base
layers, ports, pins, outline and clock tree frozen.

Fix revision (release 1.2)
--------------------------

Release 1.2 changes one rule of the verify compare: a valid way whose length
field is under 3 (L of 1 to 3) never matches, where release 1.1 compared it as
class 4 on its L bytes (interface document, Matching). The RTL change is one
more term on each of the 8 way matches, ``eco/fix/rtl.patch``. The read-back
path reads the same metadata flops through its own gates, so the fix gates only
the compare's use of the valid bit.

The change is made in metal on the ECO revision's routed cluster
(``eco/fix.tcl``, ``make fix-cluster``, ``build/cluster_fix``); the lanes stay
the ECO lanes. Equivalence of the ECO netlist against the patched synthesis
(``make equiv-fix-find``) fails, and holds once the report stage's staged beat
and its push and drop flags (``stage_beat``, ``stage_push``, ``stage_drop``)
are cut from both netlists, so the change lies in those registers' next state
and nowhere else; in release 1.2 the equivalence tool listed 98 differing
points there, in the beat's match and rule bits. Their cones meet each way's valid bit at one
compare gate, which the script finds as the one logic cell on the valid bit's
buffer tree whose cone ends on the report stage's registers, since synthesis
renumbers every cell with each RTL change and setup repair may swap a gate's
equal inputs. From release 1.3
each such gate input takes::

    valid_n' = OAI22(NAND2(l3_n, l2_n), NOR2(l1_n, l0_n), INV(valid_n), 0)

where ``valid_n`` and ``l3_n`` to ``l0_n`` are the valid flop and the length
field at their flops' QN polarity, each tapped where its buffer tree comes
nearest, on a net with a strong driver and under 60 ps of slew at SS where one
serves. That is 4 spare gates a way, 32 in all, from one module, the one with
the least wire to add, where the wire from the module to the compare gate counts
at a quarter: the taps, which hang on weak flop outputs, then get the short wires,
and the module's output, which a spare buffer can take, drives the long one.
Release 1.2 used
``INV(AOI22(NOR2(l3, l2), NAND2(l1, l0), valid_n, 1))`` with the length at
true polarity and the gates split over two modules. On the leaner release 1.3
layout the true-polarity branches are loaded INVx1 cells, and those taps and
the x1 outputs between modules broke the 120 ps transition limit (up to 331 ps)
and setup through the new gates (-108 ps on the flow's extraction). A changed net whose transition passes 108 ps on the global route's
estimate gets the BUFx4f of the module nearest its driver, which takes the loads
that the edit added. A register output that still passes 108 ps with its buffer
on it gives its old loads to that buffer as well, so that the register drives the
buffer alone; on the release 1.3 layout these are SDFHx1 outputs with 66 to 92 ps
of their own loads before the edit and over 130 ps of setup slack on every path
through them. Only the changed nets lose their wires, and the router
routes them. The stage stops if any cell was added, removed, resized or moved.
The change report (``runs/cluster_fix_changes.rst``) lists each spare cell with
its distance from its nets, each terminal cut or added, the wire per layer and
the spare cells left.

The sign-off configuration ``cluster_fix`` takes the patched RTL as its design
and its synthesis as ``files.synth``, so its equivalence check proves the
changed netlist against the patched RTL, and it runs the patched testbench on
that netlist. Its frozen check starts from the ECO revision's routed database
and keeps ports, pins, pin order, outline, clock tree, placement and base
layers.
