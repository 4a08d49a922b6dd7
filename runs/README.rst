Runs
====

One row for each run that decided something. WNS, TNS and hold are setup and
hold slack at SS (hold at FF once clocks are built), in ps. Overflow is the
global router's total, maximum and overflowed nets. Area is standard-cell area
(no fill, decap or taps) in um2. A record of each run is beside this file, and
``signoff.csv`` holds the figures that sign-off's ``record`` check compares.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - 1
     - 4827619
     - lane
     - placed
     - +42.2
     - 0
     - +20.6
     - not run
     - --
     - 5,270
     - ``001-lane-first-placement.rst``
   * - 2
     - 2e7640c
     - cluster
     - global route (stub lane)
     - -220.6
     - -13,204
     - --
     - 0/0/0
     - --
     - --
     - ``002-cluster-first-placement.rst``
   * - 3
     - d0e10d9
     - lane
     - routed, GDS, sign-off OPEN
     - +54.8
     - 0
     - +7.7
     - 0/0/0
     - 0
     - 5,480
     - ``003-lane-route-signoff.rst``
   * - 4
     - e0c4ed8
     - cluster
     - global route
     - -209.6
     - -3,940
     - --
     - 0/0/0
     - --
     - --
     - ``004-cluster-spine-timing.rst``
   * - 5
     - b3459a9
     - cluster
     - global route and repair
     - -22.8
     - -22.8
     - --
     - 0/0/0
     - --
     - --
     - ``004-cluster-spine-timing.rst``
   * - 6
     - b3459a9
     - cluster
     - RTL simulation
     - --
     - --
     - --
     - --
     - --
     - --
     - ``006-s5-contiguity-assertion.rst``
   * - 7
     - dd05735
     - lane
     - sign-off PASS
     - +54.8
     - 0
     - +7.7
     - 0/0/0
     - 0
     - 5,480
     - ``007-lane-signoff-pass.rst``
   * - 8
     - f4e2190
     - both, flat
     - routed cluster with faults, flat timing
     - -100.4
     - -1,539.7
     - +4.5
     - --
     - --
     - --
     - ``008-flat-timing-targets.rst``

   * - 9
     - a8caa0b
     - cluster
     - routed, GDS, sign-off FAIL
     - -62.6
     - -510
     - +4.4
     - 2 tracks
     - 5,223
     - 8,013
     - ``009-cluster-route-signoff.rst``

   * - 10
     - f2a4f9b
     - lane
     - sign-off PASS, record compared
     - +54.8
     - 0
     - +7.7
     - 0/0/0
     - 0
     - 5,480
     - ``010-lane-signoff-final.rst``

   * - 11
     - f2a4f9b
     - cluster
     - routed, --only routing, slack, electrical, ir
     - +12.6 (scan out -32.4)
     - --
     - +8.3
     - --
     - 308
     - --
     - ``011-cluster-band-and-grid.rst``

   * - 12
     - 070302d
     - cluster
     - routed, GDS, sign-off OPEN
     - scan out -32.4
     - -58.9
     - +8.3
     - --
     - 308
     - --
     - ``012-cluster-signoff-open.rst``

   * - 13
     - c1e49a1
     - lane
     - routed, GDS, sign-off PASS, recorded
     - +79.9
     - 0
     - +6.6
     - 0/0/0
     - 0
     - 5,475
     - ``013-lane-scan-output-budget.rst``

   * - 14
     - dd7845a
     - cluster
     - routed, GDS, sign-off FAIL (stale pending rows), slew open
     - +38.5
     - 0
     - +7.8
     - --
     - 0
     - 7,840
     - ``014-cluster-signoff-band-mesh.rst``

   * - 15
     - b4c2208
     - lane
     - synthesis at D = 6, 7, 8; workload on three seeds
     - --
     - --
     - --
     - --
     - --
     - 3,551 (D = 6)
     - ``015-window-queue-depth.rst``

   * - 16
     - 01ff7ca
     - lane
     - routed, GDS, sign-off PASS, recorded
     - +52.5
     - 0
     - +8.6
     - 0/0/0
     - 0
     - 4,524
     - ``016-lane-new-rtl-signoff.rst``

   * - 17
     - 07966b5
     - cluster
     - detailed route, 3,027 markers
     - --
     - --
     - --
     - 7 tracks
     - 3,027
     - 7,956
     - ``017-cluster-new-lane.rst``

   * - 18
     - 07966b5 + far taps
     - cluster
     - detailed route, 3,251 markers
     - --
     - --
     - --
     - --
     - 3,251
     - 7,985
     - ``017-cluster-new-lane.rst``

   * - 19
     - f8b196a
     - cluster
     - routed, GDS, sign-off OPEN (slew)
     - +7.8
     - 0
     - +9.9
     - 3 tracks
     - 0
     - 7,890
     - ``017-cluster-new-lane.rst``

   * - 20
     - d0cf795
     - cluster
     - routed, GDS, sign-off PASS, recorded
     - +39.3
     - 0
     - +12.0
     - 1 track
     - 0
     - 7,907
     - ``018-cluster-signoff-pass.rst``

   * - 21
     - dd37259
     - both
     - make signoff from an empty build/, SIGNOFF PASS at both levels
     - --
     - --
     - --
     - --
     - --
     - --
     - ``019-clean-make-signoff.rst``

   * - 22
     - be00d8f
     - lane ECO
     - ECO on the routed lane, GDS, views, sign-off PASS (lane_eco), recorded
     - +52.5
     - 0
     - +3.6
     - --
     - 0
     - 4,524
     - ``020-lane-eco.rst``

   * - 23
     - be00d8f
     - cluster ECO
     - ECO on the routed cluster with the ECO lanes, sign-off PASS (cluster_eco), recorded
     - +39.2
     - 0
     - +7.0
     - --
     - 0
     - 7,911
     - ``021-cluster-eco.rst``

   * - 24
     - be4d51b
     - both, both revisions
     - release: make signoff from an empty build/, SIGNOFF PASS on all four configurations, hand-off
     - --
     - --
     - --
     - --
     - --
     - --
     - ``022-release.rst``

   * - 25
     - be4d51b
     - cluster
     - extraction correlation: flow's SPEF against sign-off's, net by net
     - +14.3 / +39.3
     - --
     - --
     - --
     - --
     - --
     - ``023-extraction-correlation.rst``

   * - 26
     - c7ebc96
     - lane
     - spare cells, routed, sign-off PASS (lane), recorded
     - +40.2
     - 0
     - +8.6
     - --
     - 0
     - 4,608
     - ``024-spare-cells.rst``

   * - 27
     - 40ff43f
     - lane ECO
     - ECO on the lane with spares: no change; sign-off fails frozen only (tool row)
     - +40.2
     - 0
     - +3.6
     - --
     - 0
     - 4,608
     - ``024-spare-cells.rst``

   * - 28
     - c7ebc96
     - cluster, both revisions
     - spare cells, routed; base 26 checks pass, power/IR/levels not run; ECO slew fails at 22 port pins
     - +25.6
     - 0
     - +13.7
     - --
     - 0
     - 8,018
     - ``024-spare-cells.rst``

   * - 29
     - a70a835
     - cluster, base
     - routed; chains balanced again; flat setup fails at scan_out[16] (flow's RC)
     - -19.1 (flat)
     - -19.1
     - +8.6
     - --
     - --
     - --
     - ``025-cluster-spares-closure.rst``

   * - 30
     - 1dbe8ac
     - cluster, both revisions
     - own chains west to east; sign-off slew fails at 3 scan_en pins (337 ps)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``025-cluster-spares-closure.rst``

   * - 31
     - 017b1c7
     - cluster, both revisions
     - scan_en live in the routed repair; base slew fails at 1 pin (164.9 ps); ECO passes what ran
     - --
     - --
     - --
     - --
     - --
     - --
     - ``025-cluster-spares-closure.rst``

   * - 32
     - 862ba3b
     - cluster, both revisions
     - scan_en tree held; cluster SIGNOFF PASS (29), cluster_eco 29 pass, levels reads lane_eco's report
     - +45.0
     - 0
     - +11.3
     - --
     - 0
     - 7,973
     - ``025-cluster-spares-closure.rst``

   * - 33
     - 13c29da
     - both levels, both revisions
     - release 1.1: make signoff --release on a clean clone, 69 min; lane, cluster SIGNOFF PASS; lane_eco fails frozen (tool row), cluster_eco levels; hand-off timing 6 setup misses
     - +45.0
     - 0
     - +11.3
     - --
     - 0
     - 7,973
     - ``026-release-1-1.rst``

   * - 34
     - 3d042ee
     - cluster, fix revision
     - metal-only fix of the verify compare on the ECO revision, four rounds of the stage; cluster_fix 29 checks pass, record written after, levels on an older lane_eco report
     - +44.1
     - 0
     - +6.3
     - --
     - 0
     - 7,982
     - ``027-cluster-fix.rst``

   * - 35
     - 75bbb5d
     - both levels, three revisions
     - release 1.2: make signoff --release on a clean clone, 122 min; all five configurations SIGNOFF PASS; hand-off timing 3 of 80 items missed (FF setup on the hand-off SPEF)
     - +44.1
     - 0
     - +6.3
     - --
     - 0
     - 7,982
     - ``028-release-1-2.rst``

   * - 36
     - 75bbb5d
     - both levels, release 1.2 layouts
     - area baseline: cell classes, repair buffers by step, cause and net, buffer trial, hold classes; no layout rebuilt
     - --
     - --
     - --
     - --
     - --
     - 4,608 / 7,973
     - ``029-area-baseline.rst``
   * - 37
     - 41b78a2
     - cluster, E2 trial
     - one register added in metal on spare module g25's flop and inverter, on a copy of the ECO revision (not shipped); frozen, equiv and timing pass (PARTIAL), scan shift through 20 chains
     - +43.6
     - 0
     - +6.3
     - --
     - 0 (router)
     - 7,982
     - ``030-e2-spare-flop-trial.rst``
   * - 38
     - e1f54a8
     - both levels, three revisions
     - release 1.3 layouts in the working copy: placement keeps no repair of its own, scan restitched by clock leaf, two drivers on each lane clock pin; lane, lane_eco, cluster and cluster_eco SIGNOFF PASS with --record; cluster_fix FAIL on electrical only (13 pins over 120 ps, 129.6 ps)
     - +17.7
     - 0
     - +12.9
     - --
     - 0
     - 4,494 / 7,458
     - ``031-area-recovery.rst``
   * - 39
     - c21a7de
     - cluster, fix revision
     - fix stage gives a slow register's old loads to its spare buffer; cluster_fix --only electrical, slack, frozen, equiv: all pass, worst data slew 108.4 ps, 146 nets rerouted
     - +17.9
     - 0
     - +8.0
     - --
     - 0
     - 7,466
     - ``031-area-recovery.rst``
   * - 40
     - c21a7de
     - both levels, three revisions
     - make signoff --release on a clean clone: all five configurations SIGNOFF PASS; the fix's model tests failed for want of pytest on the new machine (No module named pytest)
     - +17.7
     - 0
     - +12.9
     - --
     - 0
     - 4,494 / 7,458
     - ``032-release-1-3.rst``
   * - 41
     - c21a7de
     - both levels, three revisions
     - make signoff --release on a second clean clone with pytest installed; lane and lane_eco SIGNOFF PASS, stopped during the cluster sign-offs (no cluster verdict)
     - +40.0
     - 0
     - +11.3
     - --
     - 0
     - 4,494
     - ``032-release-1-3.rst``
   * - 42
     - 9023ab0
     - both levels, three revisions, hand-off only
     - hand-off rebuilt on run 40's layouts and sign-off runs with sign-off's extraction as the SPEF; hand-off timing 25 pass, 15 listed, no miss of 40 items (lane hold at SS 28.0 ps, equal to sign-off)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``032-release-1-3.rst``
   * - 43
     - 9023ab0
     - both levels, three revisions
     - release 1.3: make signoff --release on a clean clone, 230 min; all five configurations SIGNOFF PASS; hand-off timing no miss of 40 items; equiv-fix-find failed because the report held no list of differing points
     - +17.7
     - 0
     - +12.9
     - --
     - 0
     - 4,494 / 7,458
     - ``032-release-1-3.rst``
   * - 44
     - dbb7e55
     - both levels, release 1.3 layouts
     - repair buffers by inserting step, cause and net (make cell-classes); every replay ends on its stage database; no layout rebuilt
     - --
     - --
     - --
     - --
     - --
     - 4,494 / 7,458
     - ``031-area-recovery.rst``
   * - 45
     - 19fc836
     - both levels, three revisions
     - release 1.3: make signoff --release on a clean clone, 226 min; the same five layouts; all five configurations SIGNOFF PASS; hand-off timing no miss of 40 items; equiv-fix-find failed again because the report held no list of differing points (none in 12 reruns either)
     - +17.7
     - 0
     - +12.9
     - --
     - 0
     - 4,494 / 7,458
     - ``032-release-1-3.rst``
   * - 46
     - 7ff6946
     - cluster, ECO and fix revisions, run 45's build
     - the new find check: the ECO netlist differs from the patched synthesis (exit 1), equals it with the report stage's three registers cut from both (exit 0), and differs with stage_beat alone cut (exit 1); equiv-fix EQUIVALENT; 50 s
     - --
     - --
     - --
     - --
     - --
     - --
     - ``032-release-1-3.rst``
   * - 47
     - 7ff6946
     - both levels, three revisions
     - make signoff --release on a clean clone, ended after 36 min in the cluster sign-offs; the same five layouts; lane and lane_eco SIGNOFF PASS; no cluster verdict, no own step
     - --
     - --
     - --
     - --
     - --
     - --
     - ``032-release-1-3.rst``
   * - 48
     - c3b9448
     - both levels, three revisions
     - make signoff --release on a clean clone; lane and lane_eco SIGNOFF PASS; cluster and cluster_eco sign-offs killed for lack of memory; stopped
     - --
     - --
     - --
     - --
     - --
     - --
     - ``032-release-1-3.rst``
   * - 49
     - 39a7a63, b3869f1
     - both levels, three revisions
     - release 1.4's RTL and constraints laid out; the fix stage stopped on renamed gates, then left 16 nets over 108 ps
     - -20.9 (fix, flow)
     - --
     - --
     - --
     - --
     - --
     - ``033-reset-edge-and-sram-checks.rst``
   * - 50
     - 68255c6
     - cluster, three revisions
     - a fifth unit spare module at the compare; fix clean, verify unit's spare reach 79%; sign-off timing of the base only
     - +12.1
     - 0
     - +14.0
     - --
     - --
     - --
     - ``033-reset-edge-and-sram-checks.rst``
   * - 51
     - d3da8e9
     - both levels, three revisions
     - release 1.4's layouts: the verify unit's module at its compare; spare reach passes, fix clean; own checks
     - +5.0 (flat)
     - 0
     - +12.0 (flat)
     - --
     - --
     - lane 4,523.4, spine 7,584.0
     - ``033-reset-edge-and-sram-checks.rst``
   * - 52
     - c3b9448
     - both levels, three revisions
     - make signoff --release on a clean clone, 136 min, exit 0; release 1.3's layouts; all five SIGNOFF PASS and every own step
     - +17.7
     - 0
     - +12.9
     - --
     - clean
     - lane 4,494.1, spine 7,457.5
     - ``032-release-1-3.rst``
   * - 53
     - 2e699bf
     - both levels, three revisions
     - sign-off with --record in the working copy on run 51's layouts, with the new tests: all five SIGNOFF PASS (lane 28, lane_eco 29, cluster 29, cluster_eco 30, cluster_fix 30 passed; record written)
     - +24.3
     - 0
     - +11.7
     - --
     - clean
     - lane 4,523.4
     - ``033-reset-edge-and-sram-checks.rst``
   * - 54
     - 96c9fd0
     - both levels, three revisions
     - make signoff --release on a clean clone, 122 min, exit 0; run 51's layouts rebuilt (equal DEFs); all five SIGNOFF PASS with record compared, and every own step; release 1.4 signed off
     - +24.3
     - 0
     - +11.7
     - --
     - clean
     - lane 4,523.4, spine 7,584.0
     - ``033-reset-edge-and-sram-checks.rst``
   * - 55
     - 96fac72
     - cluster, three revisions
     - the cluster laid out again from its tree stage, with SRAM taps moved off an overloaded tree net; flat clock-path slew 64.2 / 55.0 / 52.7 ps at SS / TT / FF, none over 70; sign-off --only slack, electrical, clocks passes at all three cluster configurations
     - +15.5
     - 0
     - +13.5
     - --
     - --
     - spine 7,551.9
     - ``034-clock-path-slew.rst``
   * - 56
     - efba505
     - both levels, three revisions
     - make signoff --release on a clean clone; run 55's layouts rebuilt (equal DEFs); exit 0; all five SIGNOFF PASS with record compared; placed-cells printed FAIL (the tree's new tap driver copy matched no class) while its make step passed, because the recipe lost the script's status (mended in 47121d7); every other own step passed
     - +15.5
     - 0
     - +13.5
     - --
     - clean
     - lane 4,523.4, spine 7,551.9
     - ``034-clock-path-slew.rst``
   * - 57
     - 494852a
     - both levels, three revisions
     - make signoff --release on a clean clone; run 55's layouts rebuilt (equal DEFs); lane and lane_eco SIGNOFF PASS; the cluster sign-offs and own steps had not finished when this was recorded, so nothing else of it counts
     - +15.5
     - 0
     - +13.5
     - --
     - clean
     - lane 4,523.4, spine 7,551.9
     - ``034-clock-path-slew.rst``


Run 3's DRC is the router's count under the technology LEF's rules and the
KLayout deck on 100 of 247 windows; run 9's is the router's count, and the
deck found 699 markers beyond the stock rules on 274 of 1,368 windows. Runs 2, 4 and 5 stop at global route, so
they have no hold or DRC figure. The ECO runs' hold is at 10 ps of
uncertainty; their overflow is not given because the ECO routes only the
changed nets incrementally, and their DRC is sign-off's (clean beyond the stock
rules).
