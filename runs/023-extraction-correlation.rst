Cluster: the layout tool's extraction against sign-off's
=========================================================

Run 25: ``checks/rc_paths.tcl`` and ``checks/rc_compare.py`` on the release
1.0 layout (commit ``be4d51b``).

We compared the two extractions of the release 1.0 layout (run 24): the
layout tool's own SPEF of the finish stage (``build/cluster/6_final.spef``,
and ``build/cluster_eco/eco_after.spef`` for the ECO revision) against the
SPEF of the base cluster's sign-off in run 24 and the ECO revision's sign-off
of runs 23 and 24, whose extractions are the same file. Every figure below
is at SS. Each SPEF was timed in a fresh ``openroad`` session
(``checks/rc_paths.tcl``) on the same netlist, SDC and lane Liberty, with 2
threads, and compared net by net with ``checks/rc_compare.py``. The layout
tool extracted the routed database again for each setting that was tried.

The session on sign-off's SPEF gives sign-off's own figures exactly: +39.34 ps
at the worst endpoint, and the same slack to 0.01 ps on 199 endpoints of
sign-off's timing table. On the flow's SPEF it gives +14.25 ps, as the finish
stage reports. The timer is therefore not the cause, and the 25.1 ps lies
wholly in the extraction.

Cause
-----

Both extractions use the kit's rules file, which holds a single model
(``DensityModel 0``). Sign-off's SS, TT and FF files are byte for byte the
same, and the flow writes one file for both of its scenes, so neither SPEF is
a corner of RC. Both represent the same nominal wires.

Via resistance is not the cause. The technology LEF gives the cut layers no
resistance. Sign-off's extraction sets them before it runs (17.2, 11.8, 8.2
and 6.3 ohm, the values of the kit's ``setRC.tcl``). The flow's database
already carries the same values, because the layout tool keeps ``set_layer_rc
-via`` in the technology when ``setRC.tcl`` is sourced. Total resistance over
all nets differs by 1.45%. Without the cut resistance, OpenROAD's extraction
on the same layout gives 37% less resistance and +50.5 ps, so the vias are
worth 11.2 ps on this path in sign-off's own figures.

The cause is capacitance. From the same rules the layout tool reads 9.4% more
capacitance than OpenROAD's extractor over the whole cluster, and far more of
it to ground:

==========================  ============  ============  =======
all 48,100 nets             flow          sign-off      change
==========================  ============  ============  =======
total capacitance           112.545 pF    102.838 pF    -8.62%
ground capacitance          69.685 pF     46.024 pF     -33.95%
coupling capacitance        42.860 pF     56.814 pF     +32.56%
total resistance            21,085 kohm   21,390 kohm   +1.45%
==========================  ============  ============  =======

The timer grounds every coupling at full value, so only the total counts for
timing. On the worst path (``u_verify.half_context[219]`` to
``u_report.stage_push``) the data nets carry 6 to 30% more capacitance in the
flow, and the path arrives 23.2 ps later. The required time is 1.9 ps
earlier. The two long nets behind ``rebuffer2815`` and ``max_length24146``
and their drivers give 13.9 ps of it. Each of them is a two-pin net of about
2.2 kohm, about half of it in 66 and 74 vias. Over the 176 endpoints that are
among the 200 worst in both sessions, the flow reads 7.0 ps worse at the
median, from 1.3 ps better to 29.6 ps worse.

Per net, before and after
-------------------------

Capacitance in fF, resistance in ohm, stage delay (driving cell and wire) and
slew at the load in ps, each as flow / sign-off. The via resistance is the
kit's value for each cut, counted from the DEF, and it is inside both totals.
No setting that the kit or sign-off's files justify changes the flow's file
(next section), so one column stands for before and after.

=========================  =============  ===========  =====  ===============  ===============
net                        C              R            via R  stage delay      load slew
=========================  =============  ===========  =====  ===============  ===============
``clknet_2_0_0_clk``       21.14 / 19.89  2220 / 2232  291    41.58 / 41.89    45.94 / 46.96
``clknet_leaf_1__15148_``  8.05 / 6.88    2880 / 2951  1784   31.75 / 31.04    31.24 / 30.28
``_12702_``                3.14 / 2.83    603 / 610    196    112.37 / 109.62  71.35 / 66.85
``net2814``                4.29 / 4.02    494 / 499    138    46.33 / 45.02    38.22 / 37.13
``net2815``                10.97 / 9.33   2176 / 2219  1027   54.13 / 49.44    75.95 / 66.36
``net23488``               11.47 / 9.80   2431 / 2479  1179   92.81 / 83.57    105.36 / 92.04
``_18384_``                3.36 / 3.02    604 / 616    270    53.45 / 51.86    42.94 / 40.36
``net13497``               14.80 / 14.98  1289 / 1297  218    41.25 / 41.97    42.02 / 46.14
``scan_out[14]`` (ECO)     2.23 / 2.26    507 / 511    120    77.04 / 77.49    117.31 / 117.87
=========================  =============  ===========  =====  ===============  ===============

Settings tried
--------------

Each setting was applied in the layout tool ahead of extract_parasitics on the
base cluster's routed database, and the new SPEF was timed in the same
``openroad`` session. Sign-off reads +39.34 ps and 117.87 ps.

============================================  =============================  =========  ============
setting                                       source                         setup      scan_out[14]
============================================  =============================  =========  ============
finish stage as released                      none                           +14.25 ps  117.31 ps
cut resistance V1 to V8                       ``setRC.tcl``, sign-off's run  +14.25 ps  117.31 ps
``define_process_corner -ext_model_index 0``  rules file, sign-off's run     +14.25 ps  117.31 ps
``-coupling_threshold 0.1 -max_res 50``       sign-off's extraction log      +14.25 ps  117.31 ps
``-context_depth 1``                          none, fitted                   +34.27 ps  109.95 ps
============================================  =============================  =========  ============

The first four give the same totals to the last digit. A coupling reach of 3
or 20 tracks, context depths of 2 to 10 and the tool's older extraction
engines left the total 7 to 9% over sign-off's. Taking resistance from the
LEF alone added 12% to it. A context depth of 1 brings the total within 0.6%,
but it has no ground in the kit or in sign-off's files. It still misses by
5.1 ps, because the required time falls by 8.4 ps, and it makes scan_out[14]
read 7.9 ps better than sign-off. It was not adopted.

Transition at scan_out[14]
--------------------------

The two extractions agree on this net to 0.03 fF and 4 ohm, and its
transition to 0.56 ps (117.31 against 117.87 ps). The layout tool's own timer
reads 118.0 ps on the ECO database in every extraction mode that was tried,
and on its own SPEF. The cluster ECO's record (run 23) took the untouched net for one that the
layout tool read under the ECO's 108 ps target, which it does not. The repair
leaves the buffers on ports alone (``output12075``, HB1xp67, drives this one),
and the ECO log warns that 7 drivers, port buffers among them, stayed over
the target.

Margin
------

No setting that the kit or sign-off's files justify brings the worst path
within 2 ps, because the difference lies in the capacitance model of the
layout tool's extractor itself. The difference is pessimistic for setup. The
flow reads better than sign-off on 2 of 176 endpoints, by at most 1.3 ps,
which the hand-off check's 2 ps tolerance covers. For transitions the two
agree within 0.6 ps. Repaired nets keep the ECO's 10% slew margin, but port
buffers have no repair margin. At scan_out[14] the only margin is the 2.1 ps
left under the 120 ps limit.

Report lines
------------

Flow SPEF, then sign-off's SPEF, in the same ``openroad`` session::

    worst setup 14.25 ps at u_report.stage_push$_DFF_P_/D
    transition scan_out[14] rise 117.31 fall 86.65 ps
    worst setup 39.34 ps at u_report.stage_push$_DFF_P_/D
    transition scan_out[14] rise 117.87 fall 87.09 ps

ECO revision, the same two sessions: +14.04 and +39.15 ps, scan_out[14] 117.31
and 117.87 ps. Sign-off's extraction log::

    [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.
    [INFO RCX-0045] Extract 48257 nets, 508964 rsegs, 508964 caps, 761979 ccs

Both checks were seen to fail. ``rc_compare.py`` exits 1 on a net missing from
either file, on an ``*R_NET`` line, on a short ``*CAP`` line and on a missing
file. ``rc_paths.tcl`` exits 1 on a SPEF cut short (36,663 loaded drivers
without parasitics) and on an endpoint that does not exist.

Unchecked
---------

* Hold was not compared path by path. Its agreement within 1.4 ps comes from
  the sign-off and stage reports.
* TT and FF, and the lane level, were not compared.
* The capacitance difference was not split by layer. The long nets of the
  worst path run on M2 to M7.
* The flow keeps its extraction as it was. Since it reads more capacitance,
  its repairs stay on the pessimistic side, and the hand-off SPEF keeps the
  difference that ``make handoff-timing`` reports.
