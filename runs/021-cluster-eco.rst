Cluster: ECO revision
=====================

Run 23: ``make eco-cluster gds-cluster-eco views-cluster-eco`` at commit
``be00d8f`` on the cluster's routed base database, rebuilt by ``make`` (its
sign-off figures equal run 20's), with the ECO lane's views of run 22. Then
``signoff run signoff/cluster_eco.toml --out build/signoff/cluster-eco -j 6
--record``, and ``make flat-timing-eco targets-eco eco-touch equiv-eco``.
The ECO stage took 18 s on 8 threads and sign-off 36 minutes, beside the
base cluster's sign-off run.

Under the ECO constraints the base layout met hold at FF with 8.5 ps in hand
and had 5 pins over the 120 ps limit, the worst a hold buffer's output at
124.6 ps. Repairing to 108 ps took in 37 nets, 2 of them long wires, and added
44 buffers on 41 nets; no cell was resized or moved. The router left no
marker after its fourth pass.

=================================  ======================  ======================
                                   base layout, ECO SDC    ECO layout
=================================  ======================  ======================
setup at SS (layout tool)          +14.2 ps                +14.0 ps
setup at SS (sign-off)             +39.3 ps (base SDC)     +39.2 ps
hold at FF (layout tool, 10 ps)    +8.5 ps                 +8.5 ps
hold at FF (sign-off)              +12.0 ps (5 ps)         +7.0 ps (10 ps)
worst data transition, SS          124.0 ps (sign-off)     117.9 ps (sign-off)
flat setup / hold                  +14.2 / +9.0 ps (5 ps)  +14.0 / +4.0 ps (10 ps)
latest sink, skew (flat, SS)       396.5 ps, 50.0 ps       396.5 ps, 50.0 ps
hold-buffer share                  7.26%                   7.26%
instances added / resized / moved  --                      44 / 0 / 0 (0.10%)
largest move                       --                      0 um
nets rerouted (sign-off)           --                      105
=================================  ======================  ======================

Sign-off's report ends::

    SIGNOFF PASS cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its frozen check found ports, pins, pin order, outline, clock tree and logic
unchanged against the base DEF, with 44 cells added and none removed, resized
or moved, as ``make eco-touch`` counts. IR drop stayed at 1.18% (1.46% with the
lane) and power at 162.3 mW. ``make equiv-eco-cluster`` proved the ECO netlist
equal to the base netlist register by register, scan included, with the lanes
as boxes.

The worst data transition after the ECO is ``scan_out[14]`` at 117.9 ps,
2.1 ps under the limit and the closest item to a limit in the ECO revision.
The repair aims at 108 ps and left this net alone, so the layout tool's
extraction reads it under that target; the two extractions were not compared
on this net. Flat hold at FF
is +4.0 ps at 10 ps of uncertainty.

Unchecked here: the scan shift simulation was not run on the ECO netlist; the
equivalence with scan free covers the chains' function.
