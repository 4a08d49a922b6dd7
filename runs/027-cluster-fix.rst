Fix revision: the verify compare fix in metal on the ECO revision
==================================================================

Run 34 is the fix stage (``make fix-cluster``, ``eco/fix.tcl`` as committed
in ``3d042ee``) on the ECO revision's routed cluster of release 1.1, and a
whole sign-off run of ``signoff/cluster_fix.toml`` on its layout in the working
copy. The fix takes a valid way with a length field under 3 out of the compare
(specification, fix revision). The lanes stay the ECO lanes.

Finding the edit
----------------

Synthesis of the patched RTL against the ECO netlist (``make
equiv-fix-find``) ended NOT-EQUIVALENT::

    points that differ, with registers paired by name or behaviour (98):
    u_report.stage_beat[100]$_DFF_P_:data, u_report.stage_beat[101]$_DFF_P_:data, ...

The report lists 16 of the 98, all in the report stage's beat register, which
takes the match and rule bits. Tracing the 8 valid flops (``meta_held`` bit
16w+15 of each half) through their buffers gave one compare gate input each
(an OR4, OR5 or NOR2 pin at QN polarity); the other loads are the read-back
gates (OA332) and the next flop's scan input. The script names those 8 pins
and finds everything else by query.

Rounds of the stage
-------------------

Each round ran the whole stage (about 6 minutes with its two extractions) and
was judged on the flow's extraction at SS with the ECO revision's 120 ps.

=====  ======================================================  =================  =========  ======
round  module choice                                           worst changed pin  slew       setup
=====  ======================================================  =================  =========  ======
1      one module a way, nearest the compare gate              g28 AOI22 B1       190.9 ps   +20.0
2      one module a way, least added wire                      g28 AOI22 B1       189.4 ps   +21.6
3      AOI22 and INV from one module, NOR2 and NAND2 from      g28 AOI22 B1       187.0 ps   +14.6
       another, least added wire for the pair
4      as 3, no tap on a hold cell's net, and changed nets     none over 120 ps   --         +21.6
       over 108 ps on the estimate buffered by a spare BUFx4f
=====  ======================================================  =================  =========  ======

The four half-0 compare gates sit within 5 um of each other, so one module a
way sent ways 2 and 3 to modules 25 to 30 um away with every tap that far
(rounds 1 and 2). Sharing the NOR2 and NAND2 pairs of the nearest modules
brought the length taps close (round 3), but one tap landed on a net driven by
a hold cell (HB1xp67, 147 ps on its new wire), which took setup to +14.6 ps
through ``rebuffer17143``. Round 4 passes over hold-cell nets and buffers the
two nets that the estimate still found over 108 ps (``net24208``, the valid
bit of half 0 way 2, by ``u_spare_config_buf``; ``_18512_``, a length bit of
half 1 way 3, by ``u_spare_verify_buf``). The router left 0 markers in every
round. ECO revision before the fix, in the same session: setup +21.8 ps, hold
+7.6 ps at FF.

Spares used: 32 gates (8 AOI22, 8 INVx2, 8 NOR2, 8 NAND2) and 2 BUFx4f from 9
of the 57 spine modules. The change report (``runs/cluster_fix_changes.rst``)
gives each cell, its distances, every terminal cut or added and the wire by
layer: 883 um of wire and 1,007 vias more on the 172 nets whose wires changed.
Paths through the new gates: worst setup +69.0 ps at SS and hold +108.7 ps
at FF on the flow's extraction, all ending in ``u_report.stage_beat``.

Sign-off
--------

Run 34, whole run, 46 minutes::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  levels       0 of 1 items passed
            fail lma_lane: build/signoff/lane-eco/report.json says OPEN
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for cluster_fix: run once with --record, and commit it
    SIGNOFF FAIL cluster_fix (not signed off): 29 passed; failed: record; open: levels

``frozen`` kept ports, pins, pin order, outline, clock tree, placement and base
layers with 0 changes (cells added, removed, resized and moved 0; 174 nets
rerouted). ``equiv`` proved 13,096 registers' next states, 160 outputs and
1,754 macro inputs equal to the patched synthesis, and ``rtl`` and the bench
on the netlist (``gatesim``, every run of the patched testbench) passed.
``levels`` read a ``lane_eco`` report from before the frozen check's new start,
and ``record`` had no row; the rows were then written by two ``--only ...
--record`` runs. Both are run again in release run 35.

============================  ============  ============
figure                        ECO (run 32)  fix (run 34)
============================  ============  ============
setup at SS                   +44.2 ps      +44.1 ps
hold at FF                    +6.3 ps       +6.3 ps
worst data transition at SS   112.7 ps      112.6 ps
IR drop                       1.19%         1.19%
power (TT, workload)          163.0 mW      163.0 mW
wire length                   643,543 um    644,427 um
============================  ============  ============

Own checks on the fix layout, all passing: scan shift through the 20 chains
(``make scan-fix``), reset from X on the patched RTL (``make xcheck-fix``),
flat timing (``make flat-timing-fix``: setup +21.6 ps at SS, hold +3.6 ps at
FF, latest sink 399.5 ps, skew 59.4 ps, earliest SRAM tap -28.3 ps), targets
(``make targets-fix``), touch with limits of zero (``make fix-touch``), and
``make equiv-fix`` (EQUIVALENT against the patched synthesis, registers
matched by behaviour, since the 57 spare flops have no partner there).

Not run: a fix that needs a register (review row E2); no spare flop was used.
