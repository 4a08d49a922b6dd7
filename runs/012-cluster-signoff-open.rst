Cluster: whole sign-off on the rebuilt layout
=============================================

Run: ``signoff run signoff/cluster.toml --out build/signoff/cluster-full2 -j 8``
at commit ``070302d`` (the layout of run 11, rebuilt from the committed
scripts; GDS merged with the lane's). 27 minutes. Verdict: SIGNOFF OPEN, every
failing item on the pending list.

::

    SIGNOFF OPEN cluster (not signed off): 23 passed; open: routing, ir, drc, lvs, slack, electrical, record

=====================  ===================================  =====================================
check                  run 9                                run 12
=====================  ===================================  =====================================
slack                  setup -62.6 ps, scan out -39.4 ps    scan out -32.4 ps (4 of 180 pins)
electrical             63 slew pins at SS                   23 slew pins at SS, m_axis_tready port
routing                5,223 markers, 1,336 shorts          308 markers, 86 shorts
lvs                    320 shorts                           58 shorts
drc                    699 markers beyond the stock rules   39 markers beyond the stock rules
ir                     3.21% VDD, 4.33% VSS                 1.53% VDD, 1.62% VSS
gatesim                failed from every start              22 of 22 items
structure              ``s_axis_tkeep[0]`` unread           passes, listed with its reason
levels                 the lane's run said FAIL             passes on run 10's report
=====================  ===================================  =====================================

Placement, grid, macros, power, equiv, rtl, crossings, corners, parasitics,
clocks, sdc, constrained, exceptions, coverage, mutants, bench and the
throughput goal passed as well. The DRC deck ran on 274 of 1,368 windows.

What is left follows from three causes: the lower part of the band under the
half-0 pairs is still too full for the router (routing, lvs, drc, most of the
slew pins), the west lanes' scan outputs cross the die within the 40%
func-mode budget, and the north lanes' supply sits just over its 1.5% share.
``record`` waits for a passing run.
