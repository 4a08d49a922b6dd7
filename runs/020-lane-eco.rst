Lane: ECO revision
==================

Run 22: ``make eco-lane views-lane-eco gds-lane-eco`` at commit ``be00d8f``
on the lane's routed base database, rebuilt by ``make`` from the frozen
scripts (its sign-off figures equal run 21's), then ``signoff run signoff/lane_eco.toml --out
build/signoff/lane-eco -j 6 --record``. The ECO stage took 9 s on 8 threads
and sign-off 8 minutes.

Under the ECO constraints the base layout met hold at FF with 4.0 ps in hand,
but 11 pins, on nets from bank 1's read-data registers and two wide AND
gates, were up to 7.4 ps over the 120 ps transition limit. The first trial
locked the fill together with the base cells, so the fill took every free site
and no new cell could be legalized, so the repair undid its round. The
second removed the fill first and repaired with a hold margin of 2 ps. It
mended the slew, but also padded 931 endpoints with hold buffers, since any
positive hold margin makes the repair pad every endpoint that meets hold
narrowly, which took the touch count to 947 instances (3.4%) for no failing
endpoint. The committed stage repairs hold only where it fails (a margin just
under 0).

=================================  ======================  ======================
                                   base layout, ECO SDC    ECO layout
=================================  ======================  ======================
setup at SS (layout tool)          +44.3 ps                +44.3 ps
setup at SS (sign-off)             +52.5 ps (run 21)       +52.5 ps
hold at FF, 10 ps (layout tool)    +4.0 ps                 +4.0 ps
hold at FF, 10 ps (sign-off)       --                      +3.6 ps
worst data transition, SS          127.4 ps, 11 pins over  107.7 ps (sign-off)
instances added / resized / moved  --                      14 / 0 / 0 (0.05%)
largest move                       --                      0 um
nets rerouted (sign-off)           --                      29
=================================  ======================  ======================

The 14 new cells are HB1xp67 buffers, each splitting the load of one net over
its limit. Sign-off's report ends::

    SIGNOFF PASS lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and its frozen check found ports, pins, pin order, outline, clock tree and
logic unchanged against the base DEF, with 14 cells added and none removed,
resized or moved, the same count as ``make eco-touch``. ``make equiv-eco-lane``
proved the ECO netlist equal to the base netlist register by register, scan
included, in 1 s, and ``make equiv-eco-lane-bad`` refuted a copy with one hold
buffer drawn as an inverter.

Unchecked here: the scan shift simulation was not run on the ECO netlist; the
equivalence with scan free covers the chains' function.
