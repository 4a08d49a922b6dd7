Flat timing, layout targets and ECO projection
==============================================

Run: ``make flat-timing targets eco-projection`` and the three ``-bad``
targets, on the working tree at commit ``f4e2190``. The lane is the routed
layout that its recorded sign-off passed (``6_final`` of 05:33, the DEF's
hash equal to the one in that report). The cluster is its first routed
``6_final`` (06:42), whose route still has 5,846 router violations, shorts
among them. Its finish stage keeps no SPEF while the route has faults, so the
checks extract their own with faults allowed. Every cluster figure below is
therefore provisional until the route is clean.

Each session loads one corner. The cluster netlist is linked with the lane's
routed netlist in each of ``u_lane0`` to ``u_lane3``, the cluster SPEF is read
at the top and the lane's SPEF under each lane instance. The SDC is read after
the parasitics, so its port budgets follow the built tree. A session takes
about 10 s on two threads.

Flat timing
-----------

Slack is in ps, with the SDC's 5% derates (10% on the SRAMs). Crossings are
the worst path through a lane's functional ports, and through its scan ports
in brackets.

=======  ======  =========  =========  =========  ===============  ===============  ===============  ===============
mode     corner  setup WNS  setup TNS  hold WNS   setup into lane  setup out        hold into lane   hold out
=======  ======  =========  =========  =========  ===============  ===============  ===============  ===============
func     SS      -100.4     -1539.7    +22.4      +230.0 (+32.1)   +91.5 (-100.4)   +172.2 (+52.1)   +73.9 (+177.9)
func     FF      +165.0     0          +4.5       +557.9 (+264.5)  +462.3 (+183.4)  +57.2 (+14.5)    +29.3 (+78.2)
shift    SS      +5168.1    0          +22.4      +9321.0          +9182.5          +172.2 (+52.1)   +73.9 (+177.9)
shift    FF      +5505.2    0          +4.5       +9648.9          +9553.3          +57.2 (+14.5)    +29.3 (+78.2)
=======  ======  =========  =========  =========  ===============  ===============  ===============  ===============

Insertion is measured from the cluster's ``clk`` pin to all 43,631 flop and
SRAM clock pins, each at the mid-point of its early and late arrival. No sink
is unclocked, and every loaded net has parasitics.

======  =========  =========  ==========  ==========  ======
corner  min (ps)   max (ps)   mean (ps)   skew (ps)   limits
======  =========  =========  ==========  ==========  ======
SS      364.6      446.8      393.8       82.2        595, 100
FF      223.6      273.1      240.3       49.5
======  =========  =========  ==========  ==========  ======

The earliest sink at SS is a bank SRAM of ``u_lane3``, the latest a spine
register of ``u_verify``. The worst hold path at FF runs from
``u_config.table_word[105]`` to the scan input of ``u_verify.half_context[12]``.

The one miss is functional-mode setup on the scan outputs. The path leaves a
lane's last chain flop, takes 285 ps inside the lane to its ``scan_out`` port
and 211 ps of buffering across the cluster to the east edge::

    Startpoint: u_lane2/gen_bank[3].u_bank.data_q[16]$_DFF_P_
    Endpoint: scan_out[10] (output port clocked by clk)
                   418.5  418.5   clock network delay (propagated)
       1.6   15.8   39.4  784.8 v u_lane2/output6674/Y (BUFx2_ASAP7_75t_R)
       4.3   11.4   18.8  995.4 v output11397/Y (BUFx6f_ASAP7_75t_SL)
                  -363.6  895.6   output external delay
                          -100.4   slack (VIOLATED)

The ``scan_out`` budget is 40% of the period, and in a flat session the
SDC's reference register is the flat register nearest the mean arrival (a
lane flop here, 361 ps), while the launching flop is clocked 57 ps later. The
same paths pass in shift mode by over 5 ns. A fix belongs to the constraints
or to the chain's last stage at the cluster, and is not made here.

Targets
-------

::

    lane     utilization          52.5% of 177.93 x 118.80 um              45 to 56%            PASS
    lane     aspect               1.50 : 1                                 1.35 to 1.65         PASS
    lane     SLVT share of cells  0.3% (109 of 31878)                      <= 35%               PASS
    lane     hold-buffer share    2.44% (2222 cells, 133.7 um2)            <= 10% of cell area  PASS
    lane     IR drop              0.27% (build/signoff/lane-record2)       <= 1.5%              PASS
    cluster  channel 0-1          10.81 um                                 0 to 12 um           PASS
    cluster  channel 2-3          10.81 um                                 0 to 12 um           PASS
    cluster  SLVT share of cells  11.5% (5307 of 46298)                    <= 35%               PASS
    cluster  hold-buffer share    7.07% (9379 cells, 566.3 um2)            <= 10% of cell area  PASS
    cluster  IR drop              missing: no report matches build/signoff/cluster-*/report.json   FAIL
    both     IR drop sum          missing: a level has no figure           -                    FAIL
    flat     clock insertion      446.8 ps (func_slow)                     <= 595 ps            PASS
    flat     clock skew           82.2 ps (func_slow)                      <= 100 ps            PASS
    targets: FAIL (2 failed)

The hold-buffer share counts the cells that hold repair names ``hold<N>``
and every other delay cell (``HB*``) as well, so it is above the flow's own
figure (1.96% for the lane, 5.38% for the cluster). An IR figure is taken
only from a sign-off report whose DEF hash matches the DEF checked. The
cluster's IR drop fails as missing until its sign-off run has written a
report.

ECO projection
--------------

At the next stepping's targets (10 ps of hold uncertainty, 120 ps data
transition), one touched instance is counted for each net over its transition
limit at SS or FF and for each endpoint failing hold at FF. The lane is timed
alone with its own SDC and also flat, and a fix found in several lane copies
counts once.

=======  =========  =============  =======  =========  =====  ===============
level    slew nets  hold ends      touched  instances  share  verdict
=======  =========  =============  =======  =========  =====  ===============
lane     3          0              3        31,886     0.01%  within the 2% plan
cluster  305        1              306      46,308     0.66%  within the 2% plan
=======  =========  =============  =======  =========  =====  ===============

The lane alone keeps +3.4 ps of hold at FF with 10 ps of uncertainty. The
cluster's count rests on its unfinished closure: at SS, 101 data pins are
already over today's 160 ps limit, and 22 clock pins over the 70 ps clock
limit (the SRAM clock buffers among them). The one hold endpoint is
``u_verify.half_context[12]`` at -0.5 ps.

Broken inputs
-------------

=================================  ==================================================================
input                              result
=================================  ==================================================================
SDC copy with a 600 ps period      ``flat period_600 slow: FAIL setup slack -376.0 ps``
``u_lane2`` SPEF not read          ``FAIL 32286 loaded nets without parasitics``, hold -19.9 ps at FF
lane DEF with every cell SLVT      ``lane SLVT share of cells 100.0% (31878 of 31878) <= 35% FAIL``
lane report with 2.0% IR drop      ``lane IR drop 2.00% (build/checks/bad/lane_ir) <= 1.5% FAIL``
ECO SDC with a 60 ps transition    lane 17.05%, cluster 18.01%, both over the 4% allowance
=================================  ==================================================================

Open
----

* Flat functional setup misses by 100.4 ps on ``scan_out`` (TNS -1539.7 ps).
* The cluster's IR drop and the summed drop are unchecked until the
  cluster's sign-off report exists.
* The cluster route is not clean, so its SPEF, slack, slews and ECO counts
  are provisional. They must be rerun on the final route.
* Every figure that rests on the SRAMs uses their typical-only view.
