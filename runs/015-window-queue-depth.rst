Lane: window as context store and the queue depth
=================================================

Runs: lane synthesis of commit ``b4c2208`` at D = 6, 7 and 8 (the synthesis
script on ``designs/lane.json``'s files with ``QUEUE_DEPTH`` edited in a copy
of ``rtl/``, 4 threads each), the cluster's own synthesis (``make
synth-cluster``), and the bench's workload at each depth on three data seeds.

The window now keeps the last 64 bytes and the hashed bytes below the tap
are the context store. Hash, steer and scoreboard no longer carry a 17-byte
copy of the context, and a slot keeps a 6-bit tap count instead. That took
136 flops from hash and steer each and 1,632 from the scoreboard, and added
376 flops of store and the slots' counts. At D = 8 the lane fell from 25,584
cells (7,637 flops) to 24,362 (6,206 flops).

D is the depth in 6 to 12 that brings the cluster nearest 113,000 cells,
provided the workload keeps 7.2 bytes a cycle or more on three seeds. The
cluster's own logic gave 25,642 cells at this synthesis (24,884 at the first),
so the cluster is over 113,000 at every depth and the rule picks the smallest
depth whose rate holds.

====  ==========  ==========  ==================  =============================
D     lane cells  lane flops  cluster cells       workload B/cycle, seeds 1/2/3
====  ==========  ==========  ==================  =============================
6     22,040      5,718       113,802             7.53 / 7.49 / 7.48
7     24,065      5,958       121,902             7.74 / 7.73 / 7.72
8     24,362      6,206       123,090             7.86 / 7.85 / 7.86
====  ==========  ==========  ==================  =============================

Seed 1 is the committed ``workload`` case. Seeds 2 and 3 are the same case
generated with the case's seed set to 2 and 3. Every run ended ``BENCH PASS``.
D = 6 holds 7.48 bytes a cycle at worst, 0.28 above the requirement, and puts
the cluster 0.7% over 113,000 cells. The cell steps between depths are uneven
(1,525 then 297 cells), because synthesis maps the queues' selects
differently at each depth.

The first cut read the context through the slot multiplexer and a
subtraction of tap counts, and synthesis timed ``cand_context`` at -50 ps
before any repair. The head's tap count and its lag are now registered, and
the read path starts at those flops (-29 ps at synthesis, most of it fan-out
of the shift selects that placement buffers).

Unchecked here: the depths were not laid out, so only the chosen one has
layout figures (the next records).
