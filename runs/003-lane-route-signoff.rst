Lane: clock tree, routing and the first whole sign-off
======================================================

Run: ``make views-lane`` and ``make signoff-lane`` at commit ``4827619`` of the
RTL with the lane flow of the next commits, 8 threads. Tree about 35 s,
routing about 25 s, views about 20 s, sign-off 8.5 minutes.

The first whole run failed equiv, rtl and gatesim on one SRAM whose clock had
been hung on a gated branch of the tree. The tap search now follows only
buffers from the ``clk`` port, so every SRAM sits on an ungated leaf net,
with its own BUFx16f at the mouth of its pin channel.

Clock tree, routed and extracted:

==========================  ================  ================
                            SS                FF
==========================  ================  ================
insertion at flops          206 to 225 ps     119 to 136 ps
SRAM offset from flop mean  8 to 15 ps early  3.5 to 6.2 ps late
==========================  ================  ================

Skew is 18.9 ps by sign-off, port skew at most 10 ps, and clock slew at the
flops 35.5 ps at TT. The SRAM clock pins reach 53 to 56 ps at TT, 4 ps inside
the 60 ps that sign-off holds flop pins to.

Hold repair added 1,778 cells, 107.5 um2 or 1.96% of standard-cell area,
623 of them after the tree. Hold into the SRAMs at FF keeps 21.3 ps beyond
the 50 ps of their Liberty view.

Global route started 5,907 tracks over on 1,299 gcell edges and ended with
total, maximum and overflowed nets all 0. The router left no marker under the
technology LEF's rules, and one under the deck's V1 corner spacing, which the
kit's LEF lacks and ``flow/lane/cut_rules.lef`` adds. The KLayout deck found
no judged marker in two samples of 50 of the 247 windows.

========  ===========  ======
corner    setup WNS    hold
========  ===========  ======
SS        +54.8 ps     +21.1 ps
TT        +281.8 ps    +16.4 ps
FF        +346.5 ps    +7.7 ps
========  ===========  ======

TNS is 0 at every corner, and the worst data slew is 115 ps at SS, under the
ECO revision's 120 ps. Utilization on the routed database is 52.5% by the
specification's definition (11,098 of 21,138 um2).

Sign-off's verdict was SIGNOFF OPEN with 27 checks passing and only ``record``
open, since ``runs/signoff.csv`` had no row yet. Not checked: the DRC deck saw
100 of the 247 windows; two of 23,748 compare points of the ``rtl`` check
(``u_hash.unit_hash[134]`` and ``[136]``) rest on random simulation.
