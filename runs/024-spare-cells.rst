Spare cells in both levels
==========================

Runs 26 to 28: ``make`` of both levels and both revisions with the spare
modules (commits ``c7ebc96`` and ``40ff43f``), then ``signoff run`` on each
configuration with ``--record``.

The lane carries 22 grid modules and 10 unit modules (steer, scoreboard, the
eight bank queues), the spine 53 and 4 (candidate arbiter, verify compare,
report output, configuration decoder). The verify compare and the
configuration decoder lie in two groups on either side of the table, and
their centroid fell over the SRAMs, so the first flow put their modules 35 um
away. Each unit module now goes where its reach takes in most of the unit's
registers, taken from a trial timing-driven placement that is undone before
the modules are fixed. ``make spare-reach-lane-final`` and
``spare-reach-cluster`` pass: worst reach 22.1 um (lane) and 22.5 um (spine),
every unit module at least 90% as good as its best place.

================================  =====================  =====================
lane, sign-off                    release 1.0 (run 24)   with spares (run 26)
================================  =====================  =====================
setup at SS                       +52.5 ps               +40.2 ps
hold at FF                        +8.6 ps                +8.6 ps
worst data transition at SS       124.7 ps               114.8 ps
placed cells (no taps, fill)      28,095                 28,644
cell area                         4,523.6 um2            4,607.5 um2
hold cells, share of cell area    1.70%                  2.43% (1,853 cells)
clock skew (sign-off)             25.1 ps                21.9 ps
IR drop                           0.28%                  0.32%
power                             30.78 mW               30.95 mW
================================  =====================  =====================

Sign-off's ``lane`` run ends ``SIGNOFF PASS lane: 28 passed``. The
``lane_eco`` run (27) passed every check but ``frozen``, which stopped with
``frozen.start is the final layout itself``: with the spares the lane's base
already meets the ECO constraints (hold +3.6 ps at FF with 10 ps, worst
transition 114.8 ps), so the ECO changes nothing and writes the base DEF again.

On the cluster (run 28, both revisions side by side with the lane runs) the
base run passed 26 checks, with setup +25.6 ps and hold +13.7 ps, and could
not run power, IR drop and levels, because the lane's report was being
rewritten by the lane run beside it. The ECO run failed slew at 22 output
pins (worst ``m_axis_tdata[53]`` at 153.7 ps against 120 ps): placement holds
each port net as its buffer left it, and the ECO's repair kept off those nets.
The ECO now lifts that hold, its flow view has no pin over the limit, and it
touches 107 instances (0.23%), none moved. The make target now runs the lane
sign-offs before the cluster ones. Neither cluster run was repeated.

Flat timing of the base with spares (``make flat-timing``, layout tool's
extraction): latest sink 426.9 ps and skew 62.5 ps at SS, hold +9.2 ps at FF.
Scan shift through all 20 cluster chains (1,804 and 1,805 flops) and the
lane's four passed, and the equivalence of each ECO netlist with its base held.
These were measured on the layouts of commit ``67deb73`` and were not repeated
on today's.

Hold cells in the cluster
-------------------------

``make hold-classes`` on the release 1.0 layout, with sign-off's FF
extraction:

=============  =====  =========  ======================  ==========================
class          cells  area um2   median slack w/o cells  launch / capture clock ps
=============  =====  =========  ======================  ==========================
lane to spine  1,514  93.6       16.0 ps                 101.9 (lane) / 256.2
spine to lane  15     0.9        113.1 ps                214.1 / 119.5
scan links     6,519  381.4      8.5 ps                  210.8 / 247.1
SRAM inputs    215    13.2       17.3 ps                 217.2 / 251.5
port paths     595    38.7       33.2 ps                 220.6 / 248.7
internal       784    46.0       57.7 ps                 214.6 / 248.8
=============  =====  =========  ======================  ==========================

Scan links take two thirds of the hold cells. A link is a bare wire from one
flop's QN to the next SI, and the stitch takes the nearest free flop with no
regard to its clock branch. On the 5,274 padded links the capture clock is
15.4 ps later than launch (median), against 1.3 ps on the 7,747 bare ones,
and only 501 links failed outright: the rest met hold narrowly, within the
repair's margin. 41% of the spine's links got a cell against 13% in the lane.
A stitch that keeps each chain on one clock branch is the first place to
recover area. The table was not repeated on the layouts with spares.
