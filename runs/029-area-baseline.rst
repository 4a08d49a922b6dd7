Area baseline: cell classes, repair buffers and hold cells
==========================================================

Run 36 measures the layouts of release 1.2, built at ``75bbb5d``, run 35,
read in place from that build folder. Nothing was rebuilt. We set out where
the repair buffers and hold cells come from, as a baseline for recovering
area.

Method
------

``make cell-classes CELLS_BUILD=<release build>`` replays the place, clock
tree and route stages of both levels from their input databases at four
threads, with the stage scripts unchanged. Each command that can change the
netlist is wrapped, and after it the instances and their masters are listed.
Every replay ended on its stage database (the same cells and masters, and
for place and tree the same DEF byte for byte). The detailed route of the
cluster is not replayed, because its only netlist change is the routed
repair, which its stage database shows whole. Each repair buffer of the final
layout is given to the step that last inserted it. The classes are those of
``make placed-cells``, and the net a buffer sits on is found by walking its
chain of inserted cells back to the driver and out to the sinks.

``make repair-trial`` removes every repair buffer from a copy of the final
database in memory, runs ``repair_design`` and ``repair_timing -setup`` again
on placement estimates, and counts what comes back, at the flow's wire
capacitance and at 0.906 of it (the flow's extraction reads 9.4% more than
sign-off's, run 25). ``make area-hold-classes`` is ``make hold-classes`` on
the release layouts and their sign-off FF extraction.

Findings
--------

* Most repair buffers come from timing-driven global placement. Its own
  repair keeps its buffers and sizes (the placer keeps them below an overflow
  of 1.0 by default). It holds 3,363 of the lane's 4,415 repair buffers
  (300.8 of 386.0 um2) and 6,888 of the spine's 9,281 (654.8 of 898.4 um2).
  Over the whole cluster that is 20,340 of 26,941 repair buffers (75%).
* The trial placement for the unit spares keeps its netlist changes. In the
  lane it adds 4,619 buffers and inverters and resizes 5,162 cells (+376.1
  um2). The placement after it drops the buffers but not the inverter pairs,
  so 977 of them (61.6 um2) stay to the end. In the spine it drops all but 17
  of 10,196.
* The lane with the trial set to leave the netlist alone
  (``-keep_resize_below_overflow 0``), laid out to the end in a scratch
  folder, came out 35.6 um2 smaller (4,571.9 against 4,607.5 um2): 64 fewer
  repair buffers and 163 fewer hold cells. Flow setup was +28.0 ps (against
  +30.2) and hold +8.0 ps at FF (against +8.6). The router left 2 markers
  (against 0), and the unit spares moved, by 8 um for steer, so this is a lead
  to follow, not a change ready to make.
* scan_en takes 518 of the lane's repair buffers (60.6 um2) and 985 of the
  spine's (114.9 um2). The flow times it live, while sign-off holds it at 0.
  SRAM write data takes 579 and 1,308.
* Design repair after placement adds 1,048 buffers to the spine (108.9 um2),
  nearly all for slew (``load_slew``). It adds 14 to the lane.
* The hold cell class counts delay-cell (HB) masters under repair names: 471
  in the lane and 1,200 in the spine. By the step that inserted them they are
  placement and setup buffers, not hold fixes. The hold repairs themselves
  inserted 1,380 cells in the lane and 8,227 in the spine (routed repair 2,840).
* Removing the lane's 2,680 repair buffers (BUF masters only) and repairing
  again brought 2,078 back and resized 2,822 cells, for 14.5 um2 less cell
  area. A repair with nothing removed saved 38.9 um2 by resizing alone, so the
  buffers that placement's repair chose are not in excess of what the repair
  needs on this placement.

Tables
------

Placed cells by class (``make cell-classes``, ``placed_cells.txt``), without
taps, fill and macros:

==================  ============  ============  ================
class               lane          spine         cluster in all
==================  ============  ============  ================
logic               21,647        25,640        112,228
repair buffers      4,415         9,281         26,941
clock tree          306           926           2,150
hold cells          1,853         9,467         16,879
spare cells         416           741           2,405
tie cells           7             0             28
total               28,644        46,055        160,631
==================  ============  ============  ================

==================  ==============  ==============  ================
area (um2)          lane            spine           cluster in all
==================  ==============  ==============  ================
logic               3,974.5         6,164.1         22,062.1
repair buffers      386.0           898.4           2,442.3
clock tree          86.6            249.3           595.7
hold cells          112.1           575.9           1,024.1
spare cells         48.1            85.6            277.8
tie cells           0.3             0.0             1.2
==================  ==============  ==============  ================

Repair buffers of the final layouts by the step that inserted them
(``make cell-classes``, ``lane.txt`` and ``spine.txt``):

===========================================  ===============  ================
step                                         lane, um2        spine, um2
===========================================  ===============  ================
trial timing-driven placement (unit spares)  977, 61.6        17, 1.5
timing-driven placement                      2,386, 239.2     6,871, 653.3
port buffering                               246, 18.0        58, 4.3
design repair after placement                14, 1.6          1,048, 108.9
setup repair after placement                 345, 28.6        438, 40.9
design repair after the clock tree           2, 0.2           14, 1.4
setup repair after the clock tree            362, 29.5        733, 79.5
global route repair                          83, 7.4          0
routed repair                                no such step     102, 8.6
total                                        4,415, 386.0     9,281, 898.4
===========================================  ===============  ================

By cause, from the name and the step: in the lane 3,363 from placement
(setup, slew, load or fanout, which the placer does not tell apart), 790 for
setup, 246 port buffers and 16 for slew. In the spine 6,888 from placement,
1,171 for setup, 1,156 for slew, 58 port buffers and 8 for wire length.

By the net they sit on:

==================  ============  =============
net                 lane          spine
==================  ============  =============
scan_en             518           985
reset               1             5
clock-gate enables  3             13
lane to spine       --            603
spine to lane       --            57
SRAM address        79            87
SRAM write data     579           1,308
SRAM read data      0             1
ports               353           144
scan links          28            79
other               2,854         5,999
==================  ============  =============

Hold cells (``make area-hold-classes``, sign-off's FF extraction). The
spine's figures are those of run 32 to the cell:

==============  ============  =============  ======================
class           lane          spine          lane median slack
                cells, um2    cells, um2     without the cells
==============  ============  =============  ======================
lane to spine   --            1,676, 107.1   --
spine to lane   --            8, 0.5         --
scan links      1,079, 63.0   5,952, 354.1   8.7 ps
SRAM inputs     11, 0.6       293, 19.6      40.4 ps
port paths      403, 27.4     535, 35.1      -36.4 ps
internal        360, 21.0     1,003, 59.5    82.4 ps
total           1,853, 112.1  9,467, 575.9
==============  ============  =============  ======================

Report lines::

    replay .../replay/lane_place: ends on the stage database
    replay .../replay/cluster_route: ends on the stage database
    [INFO GPL-1013] Total timing-driven delta area: 376.11 (+9.48%)     (lane, trial)
    [INFO GPL-1013] Total timing-driven delta area: 922.40 (+15.01%)    (spine, trial)
    buffer trial: removed 2680, added back 2078 (251.8 um2), resized 2822, cell area -14.5 um2
    buffer trial: removed 0, added back 22 (2.3 um2), resized 6389, cell area -38.9 um2
    hold classes: PASS (9467 cells classified)

Not measured or uncertain
-------------------------

* The spine's buffer trial is not usable. With all 9,281 repair buffers
  removed the repair stopped with 11,219 nets over the slew limit and setup
  far negative, at both wire scales, so the count of buffers that sign-off's
  extraction would not need is known for the lane only, and there only under
  the flow's placement estimate. A trial by class (one net kind at a time)
  was not run.
* The 0.906 capacitance scale stands in for sign-off's extraction. It was
  not checked against sign-off's SPEF on these layouts, and no repair was
  timed on sign-off's parasitics.
* The placer's own repair does not say whether a buffer was for setup, slew,
  load or fanout, so those 10,251 buffers have no single cause.
* Inverter pairs cannot be removed by the trial, so 1,735 of the lane's
  repair cells stayed in it.
* The trial placement left alone was tried on the lane only, and without
  sign-off, spare reach or scan checks. The spine was not tried.
* A buffer removed and inserted again under the same name in a later step is
  given to the later step.
