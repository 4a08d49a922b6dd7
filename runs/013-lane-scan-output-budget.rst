Lane: scan output budget and rebuilt layout
===========================================

Run: ``make gds-lane views-lane`` then ``signoff run signoff/lane.toml --out
build/signoff/lane-final -j 8``, and the same with ``--record``, at commit
``c1e49a1``. 8 threads. The layout took about two minutes from synthesis to
views, each sign-off run about 12.

Run 12 left the cluster's ``scan_out`` ports 32.4 ps short of their 40%
budget. The path started in a west lane and crossed the die to the east edge:

::

    0.1938  u_lane0/clk (lma_lane)
    0.7903  u_lane0/scan_out[2] (lma_lane)          596 ps inside the lane
    0.9800  scan_out[2] (out)                       190 ps of wire and 6 buffers
    -0.0324 slack (VIOLATED)

The lane gave its own ``scan_out`` the same 40% as the cluster does, so the
lane's repair stopped once the lane met it, with the chain end's last flop
still driving a shared functional net and a chain of repair inverters. The
lane now keeps its scan outputs to 65% outside (591 ps), which leaves the
cluster's wire about 60 ps (derived in the specification, partition ports).

==============================  ==============  ==============
                                run 10          this run
==============================  ==============  ==============
clock to ``scan_out``, SS       592 ps          410 ps
setup at SS                     +54.8 ps        +79.9 ps
hold at FF                      +7.7 ps         +6.6 ps
hold cells                      1.96%           2.08%
IR drop VDD / VSS               0.27%           0.29% / 0.28%
power                           31.3 mW         31.3 mW
==============================  ==============  ==============

The first run passed 27 checks and failed ``record`` on the setup slack,
which moved by more than 2% of the period. The run with ``--record`` wrote
the new figures to ``runs/signoff.csv`` and ended::

    SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its report is the one the cluster's ``levels`` check reads. Synthesis gave
the same 25,584 cells; the constraint change reached only the layout.
