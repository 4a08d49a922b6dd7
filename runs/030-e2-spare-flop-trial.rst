Review row E2 trial: one new register in metal, on a spare flop
================================================================

Run 37 tries review row E2 on a copy of the ECO revision's routed cluster of
release 1.2: can a fix that needs one register be made in metal alone, with a
spare flop? The RTL change is a trial and is not shipped. The patch
(``eco/e2/rtl.patch``) frees a report FIFO reservation for a lookup without a
match one cycle after the write stage shows it: a new register
``u_report.stage_drop_late`` takes ``stage_drop`` on the free-running clock,
with no reset, and the reservation counter subtracts it in place of
``stage_drop``. The reports and their order at the ports do not change, and a
freed entry is only seen a cycle later.

The stage is ``make e2-cluster`` (``eco/e2.tcl``, ``build/cluster_e2``) on the
ECO revision's ``6_final.odb``, and the reference is the patched copy in
``build/e2`` synthesized as the fix revision's is (``make synth-cluster-e2``).

The edit
--------

In the ECO netlist ``stage_drop``'s QN (``_13006_``) goes through the hold
buffer ``rebuffer12105`` to two loads: the inverter ``_38164_``, whose output is
input A of the reservation adder's full adder ``_38165_``, and the scan input
of ``u_config.read_lane[1]``. The script names ``_38164_/A`` and checks that it
lies on the QN side of ``stage_drop``. It then takes the module with a free flop
and inverter that adds the least wire:

* the spare inverter takes ``stage_drop``'s QN and drives the spare flop's D,
  so the flop holds the flag at true polarity, as the synthesis's register does;
* the spare flop's QN, already the chain net to the next flop's SI, also drives
  ``_38164_/A``, and ``_38164_`` turns it back for the adder;
* the flop's clock pin, SI and SE are left as stitched.

Hold-cell nets are passed over as taps, so D is taken at ``stage_drop``'s own
QN net and not behind ``rebuffer12105``.

=======================  =====================  ====================================
cell                     place (um)             pins changed
=======================  =====================  ====================================
``u_spare_g25_flop``     148.07, 154.71 (grid)  D from ``u_spare_g25_lo`` to ``e2_stage_drop_d``
``u_spare_g25_inv0``     150.34, 154.98 (grid)  A from ``u_spare_g25_lo`` to ``_13006_``, Y to ``e2_stage_drop_d``
``_38164_``              146.88, 161.19         A from ``net12105`` to ``scan_tail_28943`` (flop QN)
=======================  =====================  ====================================

Module g25 is a grid module 8.2 um from ``_38164_``. The tap is 10.6 um from
the spare inverter, 20.8 um in all with the module's own span. Five nets
changed their wires, 11.2 um of wire and 6 vias more:

======================  =============  =============
net                     ECO (um)       trial (um)
======================  =============  =============
``_13006_``             0.18           10.75
``e2_stage_drop_d``     --             2.30
``scan_tail_28943``     16.51          16.63
``net12105``            9.63           8.87
``u_spare_g25_lo``      4.54           3.46
======================  =============  =============

The router left 0 markers. No cell was added, removed, resized or moved (the
stage's own comparison, and ``make e2-touch`` with limits of zero: 0 of 46,182
instances touched).

Timing through the new register
-------------------------------

On the flow's extraction, in the stage's session (``e2_register_*.rpt``):

==============================================  ==========  ========
path                                            setup, SS   hold, FF
==============================================  ==========  ========
``stage_drop`` to the spare flop's D            +734.2 ps   +32.2 ps
spare flop to ``u_report.reserved[2]``          +435.7 ps   --
spare flop to the next chain flop's SI          --          +16.2 ps
==============================================  ==========  ========

Both flops hang on ``clknet_leaf_65_clk``. The spare flop's QN switches in at
most 65.6 ps at SS with its two loads, and D in 19.8 ps. The whole cluster reads
setup +21.8 ps and hold +7.6 ps before and after the edit, as in the ECO
revision.

Sign-off
--------

``signoff/cluster_e2.toml`` takes the patched copy as its design, its synthesis
as ``files.synth``, and the ECO revision's routed database as the frozen start,
keeping ports, pins, pin order, outline, clock tree, placement and base layers.
The run ``signoff run signoff/cluster_e2.toml --only frozen,equiv,timing --out
build/signoff/e2-trial -j 4`` took 8 minutes::

    PASS  frozen       7 of 7 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 158 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
    PASS  electrical   13 of 13 items passed, 249 s
    PASS  parasitics   3 of 3 items passed, 251 s
    PASS  slack        36 of 36 items passed, 253 s
    PASS  corners      11 of 11 items passed, 253 s
    PASS  exceptions   3 of 3 items passed, 463 s
    PASS  constrained  19 of 19 items passed, 464 s
    PASS  clocks       10 of 10 items passed, 464 s
    PASS  sdc          22 of 22 items passed, 464 s
    SIGNOFF PARTIAL cluster_e2 (not signed off): 10 passed; not run: lock, design, bench, ...

``frozen`` found 0 changes in every kept item, with 0 cells added, removed,
resized or moved, so the spare flop stays the clock tree sink it was built as.

``equiv`` pairs registers by their instance and output net names first, and
matches those that names leave unpaired by their behaviour. The spare flop's
names (``u_spare_g25_flop``, ``scan_tail_28943``) name no register of the
synthesis, and the patch's register is ``u_report.stage_drop_late``, so the
pair was made by behaviour, and no setting was needed. Its clock and reset were
compared too: the clocks and resets items count 13,042 registers, against
13,041 for ``cluster_eco`` in run 35 (registers' next states 13,096 in both).
Note that the patched synthesis numbers the new register's output ``_13006_``,
which in the ECO netlist is ``stage_drop``'s output, so a pairing by numbered
net names would join the wrong registers. The proof passed, so the check did not
rest on one.

==========================  ================  ==========
figure                      ECO (run 35)      trial
==========================  ================  ==========
setup at SS                 +44.2 ps          +43.6 ps
hold at FF                  +6.3 ps           +6.3 ps
worst data transition, SS   112.7 ps          112.7 ps
equiv clocks and resets     13,041            13,042
==========================  ================  ==========

The setup path is the same (``m_axis_tready`` into
``u_report.output_select[3]``) with the same cell delays. Its input delay counts
from the spine's latest clock arrival, which reads 417.3 ps at
``gen_lane[0].u_candidate.gen_entry[1].stored[29]`` against 416.7 ps at a
distributor register in the ECO run, about 100 um from the edit. The tree's
cells are unchanged, so the 0.6 ps is in the extraction.

Other checks
------------

* Scan shift (``make scan-e2``): 20 chains pass. The spare flop is in chain 10
  (1,804 flops, not inverting), between ``u_verify.first_context[26]`` and
  ``u_arbiter.lookup_context[23]``.
* Every run of the cluster testbench on the patched RTL passed, with the
  workload at 7.53 bytes a cycle. The workload and backpressure runs took the
  same number of cycles as on the frozen RTL (11,168 and 8,615). This was run
  by hand; no make target runs the bench on the trial.

What failed and what was not run
--------------------------------

* The first stage run stopped after writing the layout, at the slew report of
  the new register's pins, because the timer reports one pin a call. The
  report now loops over them.
* The trial was not signed off whole (``SIGNOFF PARTIAL``). Not run: the bench
  on the netlist (``gatesim``), ``rtl``, ``structure``, ``routing``, ``drc``,
  ``lvs``, ``power``, ``ir`` and the project checks. The project's own
  equivalence check, which the fix revision has as ``make equiv-fix``, was not
  set up for the trial.
* The patch has no reset on the new register, which the spare flop cannot
  give. A register that needs a reset would take it on D from a spare NOR2 or
  AOI22 with the reset net, and a register behind a clock gate the hold
  multiplexer that the specification describes; neither was tried.
