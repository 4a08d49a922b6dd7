Cluster: south band, far taps and the whole sign-off run
========================================================

Run 20: ``make droute-cluster gds-cluster views-cluster`` at commit
``d0cf795``, then ``signoff run signoff/cluster.toml --out
build/signoff/cluster-full -j 12 --record`` with the two cluster rows taken
out of ``signoff/pending``. 8 threads for the layout, about 5 minutes from the
floorplan to the routed database on an otherwise idle machine, and about 25
minutes for sign-off. Own checks on the same layout: ``make flat-timing
scan-cluster check-floorplan-cluster eco-projection targets``.

Run 19 left 22 pins over the 160 ps slew limit at SS, nearly all in the south
band under the half-0 pairs, and one far SRAM tap at 79.9 ps of clock slew
(run 17's record). The south band is 21 um (from 17), which makes the die
356.89 x 351.54 um (125,460 um2, under the 133,712 um2 ceiling), and a far
tap's buffer now stands halfway along its wire. With the taller band every
table SRAM found a tap within 40 um (-19.2 to -4.2 ps at SS), so no far tap
was used in this run.

==============================  ==================  ==================
                                run 19              run 20
==============================  ==================  ==================
die                             356.89 x 347.49 um  356.89 x 351.54 um
router markers                  0                   0
setup at SS (flat)              +7.8 ps             +14.2 ps
hold at FF (flat)               +6.6 ps             +9.0 ps
slew over 160 ps, SS / TT / FF  22 / 8 / 6 pins     0 / 0 / 0
flat skew, SS                   79.6 ps             50.0 ps
latest sink, SS                 431.6 ps            396.5 ps
SRAM taps, SS                   -17.0 to +8.2 ps    -19.2 to -4.2 ps
hold cells                      5.03%               6.26%
==============================  ==================  ==================

Sign-off passed every check; the report ends::

    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Other sign-off figures: setup +39.3 ps at SS with the lanes by their views,
hold +12.0 ps, IR drop 1.18% on both rails, 162.3 mW, DRC clean beyond the
stock rules on 260 of 1,296 windows, LVS clean. Mutants: 2 of 2 items passed,
with two survivors that the ports cannot show (README). The ECO projection on this layout counts 2 nets over 120 ps
and no hold endpoint failing at 10 ps in the cluster (1 net in the lane), far
inside the 2% plan.

Unchecked here: ``make signoff`` from an empty build folder was not run; the
figures come from the stage targets named above.
