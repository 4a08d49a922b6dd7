Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second reading of the plan added the cases
S1 to S5, the change of the lane's window into the context store added W1 to
W4, and the spare cells of stepping 1.1 added E1 to E5. Each finding below
names the test or run that covers it. Bench runs
are the plusargs of the cluster bench (``tb/lma_cluster_tb.sv``) or the lane
bench (``tb/lma_lane_tb.sv``), model tests are in ``tests/test_model.py``, and
runs are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One set hash of the first 4 bytes over 512 x 4 ways leaves about 400 of 2,048 random literals unplaced, and five literals starting "GET " cannot all be stored.
     - serious
     - Four places per literal (two halves by two set hashes over the class window). The Bloom word records the choice used, a lookup reads one set per half and compares 8 ways, and the loader places by maximum matching. At most 16 literals share a class window.
     - model tests ``test_random_sets_all_placed`` and ``test_seventeen_sharing_a_window``; bench ``+test=workload`` loads 2,048 literals
   * - R2
     - A class-8 hit retired before bytes 8 to 15 of a 16-byte literal had arrived, so a gap in the stream lost the match.
     - serious
     - Positions are hashed only when their 16 context bytes are present or their segment has ended. The context is read from the window's store when the hit retires, and the scoreboard asserts on every retire that it is still there (28 bytes below the tap at most).
     - bench ``+test=gap16+multimatch+duplicate``; lane bench ``+test=lane_window_lead``; ``make context-lag-bad``
   * - R3
     - Clearing the window at a segment start lost hits at the end of the previous segment, and cleared zeros or stale bytes gave false reports across flows.
     - serious
     - No clearing. Segment tags, no window crosses a segment, context cut at the segment end, and a way matches only when L is at most the context length.
     - bench ``+test=segments+tail``; lane bench ``+test=lane_segments``
   * - R4
     - A contiguous 1,500-byte segment on one lane holds the stream at 2.1 B/cycle, and a run of zero bytes sends every probe to one bank word.
     - serious
     - ``s_axis_lane_ready`` and the interleaving rule, a constant term in each H3 class, and merged identical probes.
     - bench ``+test=workload`` (7.53 B/cycle at D = 6), ``+test=zeros`` (rate check), ``+test=contiguous``
   * - R5
     - Ready arrives two registers late on ``in_`` and ``cand_``.
     - minor
     - Credit flow control on both lane streams.
     - credit assertions in the RTL, in every run; lane bench ``+credit=random``
   * - R6
     - The kit's SRAM model ORs writes and drives X with ``ce_in`` low.
     - serious
     - Own macro models with plain writes; read data used only in the cycle after a read; every table word written by the loader.
     - lane bench (a word written twice reads back the second value); four-state reset check ``make xcheck-cluster``
   * - R7
     - A Bloom write behind lane 2's last beat changed a word that a queued probe had still to read.
     - serious
     - Drain markers through every lane; the packet is applied when all four are back and the verify pipeline is empty.
     - bench ``+test=barrier``
   * - R8
     - With the stall true at power-up the frozen stages never saw a reset edge, and unequal reset depth let a pre-reset candidate through.
     - serious
     - Registered reset ORed into every clock-gate enable, equal reset depth at both levels, minimum length derived.
     - bench ``+test=reset_random``, ``+test=reset_mid``; lane bench ``+test=lane_reset``
   * - R9
     - A beat taken in the first cycle of reset was silently lost.
     - minor
     - Specified: that beat is discarded, and the ready outputs are low from the next cycle until the logic leaves reset.
     - bench ``+test=reset_beat``; ``+test=reset_config`` (the last beat of a META_WR, BLOOM_WR, BYTES_WR and SEED_WR packet moves at that edge, and the old word and seeds read back)
   * - R10
     - A port register on ``scan_en`` would become a scan flop.
     - minor
     - ``clk``, ``scan_en`` and the chain ends are not port-registered.
     - scan shift simulations ``make scan-lane-final`` and ``make scan-cluster`` on the routed netlists, through all 20 cluster chains
   * - R11
     - The ten table SRAMs did not fit the spine's east half.
     - serious
     - Spine sized from its macros (110 um high), table block of 197 um at the east end, arbiter west of the centre.
     - runs 2, 4 and 5: global route with no overflow
   * - R12
     - A 40 ps early SRAM tap cannot meet the 55 ps derated hold at FF.
     - serious
     - Early tap of at most 30 ps at SS plus hold cells on the SRAM inputs.
     - run 3 (lane: taps 8 to 15 ps early, hold into SRAMs +21.3 ps at FF); run 9 (cluster: three table SRAMs 33 to 37 ps early, still open); run 51, release 1.4, with the SRAM checks derated to 55 ps: hold into the SRAM inputs +17.4 ps at FF in the base revision and +12.4 ps in the ECO and fix revisions, setup +52.1 ps at SS, earliest tap 15.2 ps ahead at SS (flat timing)
   * - R13
     - Spine capture registers clocked after the lane's port flops fail hold at 10 ps for about 944 bits, over the ECO allowance.
     - serious
     - Capture side clocked no later than launch side, margins kept in the base, ECO touch count held at 2%.
     - run 8: projected ECO touch count 0.01% of the lane and 0.66% of the cluster; flat hold +4.5 ps at FF. Runs 22 and 23, the ECO itself: 14 lane and 44 cluster instances added (0.05% and 0.10%), no boundary hold repair needed, flat hold +4.0 ps at FF with 10 ps of uncertainty. The capture-before-launch rule itself is not checked pin by pin
   * - R14
     - The 8-cycle latency fits only with a fall-through report FIFO.
     - minor
     - Fall-through report FIFO.
     - latency assertion in ``rtl/lma_cluster.sv``, exercised by ``+test=config`` and by ``+test=packet_latency`` (a header of every opcode taken 16 to 31 cycles behind a candidate)
   * - S1
     - Fixed set hashes leave about one full literal set in 22 without a complete placement, whatever the matching.
     - serious
     - An 8-bit seed per half, written by configuration and kept through reset, is XORed into choice 1's set address, and the loader retries with other seeds.
     - model test ``test_seed_retry_places_a_set_that_fails_with_seeds_zero``; bench ``+test=config`` (seed write and read-back)
   * - S2
     - One candidate matching three ways sent three beats, so later matches missed the 8-cycle limit.
     - serious
     - One report beat per lookup with every matching rule ID in ``m_axis_tuser``. The second lookup's beat leaves in cycle 8.
     - bench ``+test=gap16+multimatch+duplicate``; model test ``test_multimatch_one_beat_three_rules``; latency assertion
   * - S3
     - A drain marker that entered the pipeline on arrival returned before the tail of a finished segment was hashed.
     - serious
     - The marker returns only after every position that can be hashed has retired, and the barrier defines "before the packet" by that rule.
     - bench ``+test=segments+tail``; lane bench ``+test=lane_drain``; model tests ``test_open_segment_positions_split_at_sixteen_bytes`` and ``test_report_follows_the_barrier``
   * - S4
     - Both choices addressing one set in a half reported one occurrence twice.
     - serious
     - A half whose set address equals the first lookup's is not compared in the second lookup.
     - bench ``+test=gap16+multimatch+duplicate``; model test ``test_duplicate_reports_once_per_occurrence``
   * - S5
     - A data beat between a configuration packet's beats hangs the input.
     - serious
     - The interface note states that a configuration packet's beats are contiguous, and the cluster asserts it at its input.
     - input assertion in ``rtl/lma_cluster_config.sv`` (seen to fire on such a stream, run 6); model test ``test_data_beat_inside_packet_is_an_error``
   * - W1
     - A segment ends, one byte of the next segment arrives, then a drain marker. The tail flush shifts while that byte stands above the tap, so the byte could be shifted past the tap or the ended segment's tail never reaches it.
     - serious
     - Only the bytes up to the segment's last byte shift in the tail flush, with empty bytes entering behind, so the tail reaches the tap alone. The marker returns after the tail's positions, and the next segment's first position follows it.
     - bench ``+test=window_split``; lane bench ``+test=lane_window_split``
   * - W2
     - A reset in mid-traffic leaves bytes of an open segment in the 64-byte window, and a literal that straddles the reset is reported from them.
     - serious
     - A segment open at the reset is gone, and the lane takes the next beat for it as a new segment. No report comes from bytes taken before the reset.
     - bench ``+test=reset_straddle``
   * - W3
     - Once the context copies are gone the lane shrinks, and choosing D to bring a lane nearest its 24,000-cell estimate would pick a deeper queue whose extra cells serve only the count.
     - serious
     - D is set to bring the whole cluster nearest 113,000 cells while the workload keeps 7.2 bytes a cycle on three seeds. With the cluster's own logic above its estimate that is the smallest depth whose rate holds.
     - run record of the queue depth choice: D = 6, lane 22,040 cells, cluster 113,802, workload 7.53, 7.49 and 7.48 B/cycle
   * - W4
     - The scoreboard fills while a bank queue is also full. A hit that waits for a candidate credit keeps its slot, and its context is read from the window as far below the tap as the tap has advanced, at most about 28 bytes.
     - serious
     - Every tap advance takes a scoreboard slot, and the stall freezes window, hash and steer together, so a retiring hit's bytes are still in the window.
     - lane bench ``+test=lane_window_banks`` (every candidate and probe result in order), ``+test=lane_window_tail+lane_window_lead+lane_window_drain`` (hit at the scoreboard's head with credits held); bench ``+test=window_tail+window_lead+window_barrier`` (report stream held until the lanes stop)
   * - E1
     - A spare DFF with its clock tied is an unclocked register. The placement stage's constraint gate and sign-off's constrained check stop on it, a plain DFF breaks full scan, and a scan-swapped one puts an unclocked flop into a chain.
     - serious
     - The spare flop is a scan flop on ``clk`` from before the tree (free-running), D tied low, swapped and stitched with the rest. Chains stay within 5% of their average.
     - placement gate with no constraint gap at both levels; ``make check-floorplan-lane`` and ``check-floorplan-cluster`` (chains of 1,437 to 1,438 and 1,804 to 1,805 flops, 0.0% over average); scan shift through every chain of both routed levels of both revisions (``make scan-lane-final``, ``scan-cluster``, ``scan-eco``); the stitch stops the flow when a lane's chain end does not reach its port straight (seen on the unheld trial placement, run 29); sign-off structure, constrained and slack in runs 26 and 32; spare-reach check (every spare flop in a chain and on the free-running clock)
   * - E2
     - A fix that needs a register fails. A spare flop hung on the nearest leaf net is a new sink that the frozen tree refuses, near the verify compare most leaves are gated, and a plain DFF loses full scan.
     - serious
     - Spare flops are tree sinks and chain members from the start, so a fix rewires only D and Q. A register behind a clock gate in the RTL gets a hold multiplexer on D from spare gates.
     - run 37, a trial on a copy of the ECO revision that is not shipped: one new register on the free-running clock (the report FIFO's ``stage_drop`` one cycle late) made with grid module g25's flop and inverter, only D and QN rewired; sign-off's frozen check keeps the clock tree and placement with 0 changes, its equiv proves the spare flop against the patched RTL's register, paired by behaviour, and scan shift passes through all 20 chains. A register behind a clock gate (the hold multiplexer) was not tried. The spare-reach check shows every spare flop on the free-running clock and in a chain
   * - E3
     - Weak spares cannot drive the reach. A NOR2xp33 on 25 um of route rises in about 168 ps at SS, over the ECO revision's 120 ps, and a metal-only change cannot resize or buffer it.
     - serious
     - x1 drives for every spare gate.
     - the specification's spare table (Spare cells), generated from the Liberty; sign-off's electrical check of ``cluster_fix`` (run 34) with 32 spare gates and 2 spare buffers wired in, and the fix stage's transition step, which buffers a changed net over 108 ps on the estimate (2 nets)
   * - E4
     - A netlist difference does not isolate a fix, because synthesis renumbers every combinational cell and the routed netlist carries repair buffers, hold cells and scan flops.
     - serious
     - Equivalence between the release netlist and the patched synthesis names the registers whose next state changed, the edit is written in those cones with the nearest spares, and the same check proves it.
     - release 1.2's metal-only change (run 34): ``make equiv-fix-find`` fails the ECO netlist against the patched synthesis on 98 points, all in the report stage's beat register, which located the edit at the 8 ways' compare gates; ``make equiv-fix`` proves the fix netlist equal to the patched synthesis, and sign-off's equiv of ``cluster_fix`` proves it against the patched RTL (6 of 6 items); release 1.3 (run 46): ``make equiv-fix-find`` proves the ECO netlist equal to the patched synthesis once the report stage's ``stage_beat``, ``stage_push`` and ``stage_drop`` are cut from both, and finds a difference with ``stage_beat`` alone cut
   * - E5
     - Modules for dense units cannot be placed beside them before global placement, since the floorplan gives the units no region.
     - minor
     - Grid modules are fixed before global placement, and per-unit modules are placed where their reach takes in most of the unit's registers, from a trial timing-driven placement that is undone, and fixed before timing-driven placement. The lanes' chain-end nets are held through the trial, whose repair would buffer them.
     - spare-reach check on the placed lane in CI and on both routed levels in ``make signoff`` (every logic cell within 25 um, each unit with its own module); ``make spare-reach-bad`` fails on a copy with a module removed and on one with a spare input left open
