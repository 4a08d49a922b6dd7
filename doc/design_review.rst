Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second reading of the plan added the cases
S1 to S5. Each finding below names the test or run that covers it. Bench runs
are the plusargs of the cluster bench (``tb/lma_cluster_tb.sv``) or the lane
bench (``tb/lma_lane_tb.sv``); model tests are in ``tests/test_model.py``.

===  ==============================================================  ========  =================================================================  ==========================================
id   failing case                                                    severity  fix                                                                covered by
===  ==============================================================  ========  =================================================================  ==========================================
R1   One set hash of the first 4 bytes over 512 x 4 ways leaves      serious   Four places per literal (two halves by two set hashes over the     model tests ``test_random_sets_placed``,
     about 400 of 2,048 random literals unplaced, and five literals              class window); the Bloom word records the choice used; a lookup    ``test_shared_window_limit``; bench
     starting "GET " cannot all be stored.                                       reads one set per half and compares 8 ways; the loader places by   ``+test=workload`` loads 2,048 literals
                                                                                 maximum matching; at most 16 literals share a class window.
R2   A class-8 hit retired before bytes 8 to 15 of a 16-byte          serious   Positions are hashed only when their 16 context bytes are present  bench ``+test=gap16``
     literal had arrived, so a tvalid gap lost the match.                        or their segment has ended; context is captured at hashing.
R3   Clearing the window at a segment start lost hits at the end     serious   No clearing; segment tags; no window crosses a segment; context     bench ``+test=segments``
     of the previous segment, and cleared zeros or stale bytes                   cut at the segment end; a way matches only when L is at most the
     gave false reports across flows.                                            context length.
R4   A contiguous 1,500-byte segment on one lane holds the stream    serious   ``s_axis_lane_ready`` and the interleaving rule; a constant term   bench ``+test=workload`` (figure),
     at 2.1 B/cycle, and a run of zero bytes sends every probe to                in each H3 class; merged probes.                                   ``+test=zeros`` (rate), ``+test=contiguous``
     one bank word.
R5   Ready arrives two registers late on ``in_`` and ``cand_``.      minor     Credit flow control on both lane streams.                          credit assertions in the RTL, every run
R6   The kit's SRAM model ORs writes and drives X with ``ce_in``     serious   Own macro models with plain writes; read data used only the        lane bench Bloom read-back (a word written
     low.                                                                        cycle after a read; tables written in full by the loader.          twice reads the second value); four-state
                                                                                                                                                    reset simulation
R7   A Bloom write behind lane 2's last beat changed a word that a    serious   Drain markers through every lane; the packet is applied when all   bench ``+test=barrier``
     queued probe had still to read.                                             four are back and the verify pipeline is empty.
R8   With the stall true at power-up the frozen stages never saw a   serious   Registered reset ORed into every clock-gate enable; equal reset    bench ``+test=reset_random``,
     reset edge; unequal reset depth let a pre-reset candidate                   depth at both levels; minimum length derived.                      ``+test=reset_mid``
     through.
R9   A beat taken in the first cycle of reset was silently lost.     minor     Specified: that beat is discarded; the ready outputs are low from  bench ``+test=reset_beat``
                                                                                 the next cycle until the logic leaves reset.
R10  A port register on ``scan_en`` would become a scan flop.        minor     ``clk``, ``scan_en`` and the chain ends are not port-registered.    scan shift simulation (not yet built)
R11  The ten table SRAMs did not fit the spine's east half.          serious   Spine sized from its macros (about 110 um high), table block      cluster floorplan and placement run,
                                                                                 200 um at the east end, arbiter west of the centre.                global-route overflow recorded
R12  A 40 ps early SRAM tap cannot meet the 55 ps derated hold at    serious   Early tap of at most 30 ps at SS plus hold cells on SRAM inputs.   first full pass (not yet run)
     FF.
R13  Spine capture registers clocked after the lane's port flops     serious   Capture side clocked no later than launch side; margins kept in    first full pass, projected ECO touch count
     fail hold at 10 ps for about 944 bits, over the ECO allowance.              the base; ECO touch count held at 2%.                              (not yet run)
R14  The 8-cycle latency fits only with a fall-through report FIFO.  minor     Fall-through FIFO.                                                 latency assertion in the cluster RTL
S1   Fixed set hashes leave about one full literal set in 22         serious   An 8-bit seed per half, written by configuration, is XORed into    model test ``test_seed_retry``
     without a complete placement, whatever the matching.                        choice 1's set address; the loader retries with other seeds.
S2   One candidate matching three ways sent three beats, so later    serious   One report beat per lookup with every matching rule ID in          bench ``+test=multimatch``; latency
     matches missed the 8-cycle limit.                                           ``m_axis_tuser``; the second lookup's beat leaves in cycle 8.      assertion in the cluster RTL
S3   A drain marker entering the pipeline on arrival returned         serious   The marker returns only after every position that can be hashed    bench ``+test=tail``; lane bench
     before the tail of a finished segment was hashed.                           (context present or segment ended) has retired; the barrier        ``+test=lane_drain``
                                                                                 defines "before the packet" by that rule.
S4   Both choices addressing one set in a half reported one          serious   A half whose set address equals the first lookup's is not          bench ``+test=duplicate``; model test
     occurrence twice.                                                           compared in the second lookup.                                     ``test_duplicate_reported_once``
S5   A data beat between a configuration packet's beats hangs the     serious   The interface states that a configuration packet's beats are      input-port assertion in the cluster RTL
     input.                                                                      contiguous; the cluster asserts it.
===  ==============================================================  ========  =================================================================  ==========================================
