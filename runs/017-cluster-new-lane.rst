Cluster: layout on the new lane, spine density and SRAM taps
============================================================

Runs 17 to 19: ``make droute-cluster`` on the lane of run 16. Run 17 is
commit ``07966b5`` (balanced chains), run 18 the same with the far-tap search
of ``f8b196a`` (from the tree stage on), and run 19 commit ``f8b196a``
(placement density 0.45 as well). 8 threads, about 30 minutes each from
placement to the routed database. Run 19 then went through ``make gds-cluster
views-cluster`` and ``signoff run signoff/cluster.toml --out
build/signoff/cluster-full -j 8 --record``.

The new lane is 171.94 x 115.56 um, so the cluster's die follows at 356.89 x
347.49 um (124,015 um2 against 133,712 before). The spine keeps its logic
(25,642 cells) in 16 um less length.

Run 17 and run 18 packed the spine's logic against the table and left the
west third of the spine nearly empty (placement at density 0.55, the picture
of run 17's global route). The routed hold repair then added about 4,900 hold
cells in the same region, and the router ended with 3,027 and 3,251 markers,
two thirds of them V1 cut spacing and end-of-line rules against the supply
rails. A placement trial at density 0.45 filled the whole spine and started
32 ps better (-25.3 against -57.1 ps); one with routability-driven placement
at 0.55 gave the same placement as before.

Run 17 also left two east table SRAMs (half 1, ways 2 and 3) without a tap
within 40 um that clocked them early: the best came out +34 ps at the tree
stage and +65 ps after global routing. The tap search now tries the farther
candidates when no near one lands 0 to 30 ps early; they were tapped 136 and
142 um away at -16 and -9 ps.

==================================  ===========  ===========  ===========
                                    run 17       run 18       run 19
==================================  ===========  ===========  ===========
placement WNS, SS                   -57.1 ps     (run 17's)   -25.3 ps
hold cells after global route       6,773        6,971        6,515
router markers, final               3,027        3,251        0
setup at SS, routed                 --           --           +7.8 ps
hold at FF, routed                  --           --           +9.9 ps
flat skew, SS                       --           --           79.6 ps
SRAM taps at SS                     --           --           -17.0 to +8.2 ps
==================================  ===========  ===========  ===========

Global routing read the spine registers up to 90 ps later than the tree stage
did (flat skew 126 to 141 ps at global route), but the routed layout's own
extraction gave 84.7 ps and flat timing 79.6 ps, so the global route's clock
figures were not acted on.

Run 19's sign-off failed slew only: 22 pins over 160 ps at SS (worst 201.7
ps at ``rebuffer957/A``), 8 at TT and 6 at FF. Nearly all sit in the south
band under the half-0 pairs (x 138 to 221 um, y 125 to 153 um), where
routing bent the nets round. The routed repair took the pins over its 144 ps
aim from 332 to 230 in seven rounds and stopped on crowded wires. One far
SRAM tap's buffer input reached 79.9 ps of clock slew against 70. Both are
the subject of run 20.
