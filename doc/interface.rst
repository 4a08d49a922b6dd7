Kununurra-LMA interface
=======================

Kununurra-LMA takes interleaved flow segments on a 64-bit AXI4-Stream, scans
them for up to 2,048 literals of 4 to 16 bytes, and returns one report beat for
each table lookup that matched, on a second 64-bit AXI4-Stream. Configuration
packets on the input stream write and read the tables. This note gives what is
seen at the cluster's ports and at the lane partition's ports, fully enough to
verify the block from them. Sizes and their derivation are in the block
specification.

Both streams and every port are synchronous to ``clk``. All multi-byte fields
are little-endian: byte 0 of a vector is bits [7:0] and is the earliest byte
of the stream.

Cluster ports
-------------

================================  =====  ====  =================================================
port                              dir    edge  use
================================  =====  ====  =================================================
``clk``                           in     west  the only clock
``rst_n``                         in     west  synchronous reset, active low
``s_axis_tdata[63:0]``            in     west  8 bytes, byte 0 earliest
``s_axis_tkeep[7:0]``             in     west  valid bytes, contiguous from bit 0
``s_axis_tuser[18:0]``            in     west  flow ID, lane and configuration mark
``s_axis_tlast``                  in     west  last beat of a segment or of a configuration packet
``s_axis_tvalid``                 in     west  beat valid
``s_axis_tready``                 out    west  beat accepted when high with ``s_axis_tvalid``
``s_axis_lane_ready[3:0]``        out    west  lane k can take 4 more beats
``m_axis_tdata[63:0]``            out    east  report or read-back data
``m_axis_tuser[88:0]``            out    east  beat kind and rule IDs
``m_axis_tlast``                  out    east  last beat of a report or read-back packet
``m_axis_tvalid``                 out    east  beat valid
``m_axis_tready``                 in     east  beat taken when high with ``m_axis_tvalid``
``scan_en``                       in     west  scan shift enable, 0 in functional mode
``scan_in[19:0]``                 in     west  scan chain inputs
``scan_out[19:0]``                out    east  scan chain outputs
================================  =====  ====  =================================================

Every port except ``clk``, ``scan_en``, the scan chain ends and
``m_axis_tready`` is registered next to its pin. ``m_axis_tready`` enables the
report output register directly, because a sink's ready must act in the cycle
in which it is seen. Both streams follow AXI4-Stream: a beat moves in a cycle in
which ``tvalid`` and ``tready`` are both high, and a source holds a beat until
it moves.

Input stream
------------

``s_axis_tuser`` fields:

=========  ============  ==================================================================
bits       field         meaning
=========  ============  ==================================================================
[15:0]     flow ID       copied into every report of the segment (ignored on configuration)
[17:16]    lane          lane that scans a data beat (ignored on configuration)
[18]       mark          1 for a configuration beat, 0 for a data beat
=========  ============  ==================================================================

Data beats
~~~~~~~~~~

A segment is the run of data beats for one lane from the first beat after that
lane's previous ``s_axis_tlast`` up to and including the next beat with
``s_axis_tlast`` high. Every beat of a segment carries the same flow ID. A
lane scans one segment at a time, so the beats of one lane never mix two
segments, but beats for different lanes may interleave in any order, beat by
beat. ``s_axis_tkeep`` has its low n bits set, 1 <= n <= 8. The first byte of
a segment has offset 0, and offsets count modulo 65,536.

``s_axis_lane_ready[k]`` is registered. While it is high, lane k's input FIFO
can take 4 more beats beyond every beat accepted so far. A source sends a beat
for lane k only while it sees ``s_axis_lane_ready[k]`` high, and sends beats
for other lanes while it is low. ``s_axis_tready`` falls only when the beat at
the head of the input register slice cannot move on: its lane's FIFO is full,
or a configuration packet is in progress. A packet is in progress from its
header until it has been applied, and a read packet until the last beat of its
read-back has a place in the report stream. The report stream holds 5 beats,
reports and read-back together, that have not left on ``m_axis_`` (the four
entries of the report FIFO and the output register). A read packet therefore
ends only after all but the last 5 beats of its read-back have left, and a
stalled report stream holds ``s_axis_tready`` low behind it. A source that
ignores ``s_axis_lane_ready`` is served correctly but can block every lane
behind one full FIFO.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet is a run of beats with the mark bit set, from a header
beat to the beat with ``s_axis_tlast`` high. Its beats are contiguous on the
stream: no data beat may stand between the header and ``s_axis_tlast``. The
cluster asserts this rule at its input (a data beat accepted while a
configuration packet is open is an error in simulation), because the data beat
could never move while the packet waits for its own tail. ``s_axis_tkeep``
is ignored on configuration beats.

Header beat:

=========  ===========  =====================================================
bits       field        meaning
=========  ===========  =====================================================
[63:60]    opcode       see the table below
[59:56]    lane mask    Bloom writes: lanes written; Bloom reads: lowest set bit names the lane (0 reads lane 0)
[55:43]    reserved     written as 0, ignored
[42:32]    count - 1    reads: number of words to read, 1 to 2,048
[31:16]    tag          copied into the read-back header
[15:11]    reserved     written as 0, ignored
[10:0]     address      first word, see below
=========  ===========  =====================================================

============  ==========  ===================================================  ============================
opcode        name        address                                              data beats
============  ==========  ===================================================  ============================
``0x1``       BLOOM_WR    {bank[2:0], word[7:0]}                               one per word
``0x2``       BLOOM_RD    {bank[2:0], word[7:0]}                               none
``0x3``       BYTES_WR    {half, way[1:0], set[7:0]}                           two per word (bytes 0-7, then 8-15)
``0x4``       BYTES_RD    {half, way[1:0], set[7:0]}                           none
``0x5``       META_WR     {half, set[7:0]} in bits [8:0], bits [10:9] ignored  one per word
``0x6``       META_RD     {half, set[7:0]} in bits [8:0], bits [10:9] ignored  none
``0x7``       SEED_WR     ignored                                              one: [7:0] half 0, [15:8] half 1
``0x8``       SEED_RD     ignored                                              none
other         none        ignored                                              any, ignored
============  ==========  ===================================================  ============================

A write packet writes one word for each data beat (each pair of beats for
BYTES_WR; an unpaired last beat is dropped) at consecutive addresses from the
header's address, wrapping within the address field (2,048 words for Bloom
and bytes, 512 for metadata). Writes ignore the count field and return
nothing. A SEED_WR with several data beats writes each in turn, so the last
one stands. A read packet carries only its header and reads its count of words
at consecutive addresses in the same way, and SEED_RD returns one data beat
whatever its count. A packet with another opcode is consumed with no effect.

A metadata word holds the four ways of one set of one half, way w in bits
[16w+15:16w]:

=========  ===========  =====================================================
bits       field        meaning
=========  ===========  =====================================================
[15]       valid        the way holds a literal
[14:11]    L - 1        literal length L, 4 to 16. From release 1.2 a valid
                        way with L of 1 to 3 never matches. Release 1.1 and
                        earlier compare it as class 4 (see Matching, Verify)
[10:0]     rule ID      reported on a match
=========  ===========  =====================================================

A metadata word reads back as it was written, whatever its length fields
hold. A bytes word holds the literal's bytes 0 to 15, byte 0 in bits [7:0].
Bytes beyond L are not compared. The two 8-bit seeds are registers of the
cluster.

The tables and the seeds are undefined at power-up and keep their contents
through a reset, so software writes every word and both seeds before the first
data beat.

Barrier
~~~~~~~

A configuration packet is a barrier between the data beats before it and those
after it. A position (the offset of a window's first byte) belongs before the
packet if its segment ended before the packet, or if at least 16 bytes of its
segment from that position onwards came before the packet. Every other position
belongs after it, including the last 15 positions of a segment that is still
open. Every position before the packet is looked up in the old tables and every
position after it in the new ones, whatever the timing. Segments may stay open
across any number of packets.

Inside the cluster the decoder stops the distributor, sends a drain marker
down every lane, waits until each lane has hashed and retired every position
before the packet and returned its marker, and until the candidate arbiter and
the verify pipeline are empty. It then applies the packet and releases the
distributor. The read-back of a read packet leaves on the report stream after
every report of a position before the packet and before any report of a
position after it.

Report stream
-------------

``m_axis_tuser[0]`` gives the beat kind: 0 for a report, 1 for read-back.

Reports
~~~~~~~

A report is one beat with ``m_axis_tlast`` high, for one lookup that matched at
least one way.

=================  ============  ===================================================
bits               field         meaning
=================  ============  ===================================================
tdata[15:0]        flow ID       of the segment
tdata[31:16]       offset        offset of the literal's first byte in its segment
tdata[39:32]       match mask    bit 4h+w: way w of half h matched
tdata[41:40]       class         window class of the candidate: 0 is 4 bytes, 1 is 6, 2 is 8
tdata[42]          choice        placement choice of this lookup
tdata[44:43]       lane          lane that scanned the segment
tdata[63:45]       zero
tuser[88:1]        rule IDs      bits [11i+11:11i+1] hold way i's rule ID, i = 4h+w; 0 where its mask bit is 0
=================  ============  ===================================================

Read-back
~~~~~~~~~

A read packet returns its header beat unchanged, then its data: one beat per
Bloom, metadata or seed word, two per bytes word (bytes 0-7 first). For
SEED_RD the data beat holds half 0's seed in [7:0], half 1's in [15:8] and
zeros above. ``m_axis_tlast`` is high on the last beat and ``m_axis_tuser[88:1]``
is zero on every read-back beat.

Matching
--------

Window classes
~~~~~~~~~~~~~~

A literal of length L belongs to window class 8 if L >= 8, class 6 if L is 6
or 7, and class 4 if L is 4 or 5. Its class window is its first 4, 6 or 8
bytes. A lane probes the Bloom filter at every position of a segment with the
class windows of 4, 6 and 8 bytes that lie wholly inside the segment. A window
that crosses from one segment into the next is never probed.

Hashes
~~~~~~

Every hash is H3: the exclusive OR of a constant and of one matrix row for
each set bit of the input. Input bit 8j+b is bit b of window byte j. The
matrices and constants are fixed and generated, and the reference model uses
the same ones.

* Bloom hash of class k (one per class, 8k input bits, 23 output bits):
  bank = h[2:0], word = h[10:3], first bit index i0 = h[16:11], second bit
  index i1 = h[22:17].
* Set hash of half h and choice c (four, 66 input bits: the class window zero
  extended to 8 bytes in bits [63:0] and the class code in bits [65:64], 8
  output bits). Choice 1's set address of half h is its hash XOR that half's
  seed. Choice 0 uses no seed.

Bloom filter
~~~~~~~~~~~~

Each lane holds 8 banks of 256 words of 64 bits, bit i of a word being bit i of
its data. A probe reads the word at (bank, word) and hits choice 0 when bits
i0 and i1 are both set, and choice 1 when bits i0 XOR 32 and i1 XOR 32 are both
set. A literal placed under choice c is entered by setting choice c's two bits
in the word that its class window addresses.

Verify
~~~~~~

A candidate is a position and window class whose probe hit at least one
choice. It carries the 16 bytes from its position onwards, cut at the end of
the segment, and their number n (the context length). For each choice that hit,
choice 0 first, one lookup reads the choice's set in each half and compares all
8 ways. Way w of half h matches when it is valid with L of 4 or more, its
length class equals the candidate's class, L <= n, and its first L bytes equal
the context's first L bytes. A lookup with at least one match gives one
report. In the second lookup of a candidate that hit both choices, a half whose
set address equals the one that the first lookup read in that half is not
compared, so that one stored literal is never reported twice for one position.

A valid way with L of 1 to 3 is a table error, which the releases treat
differently:

================  ==============================================================
release           valid way with L of 1 to 3
================  ==============================================================
1.1 and earlier   taken as class 4 and compared on its L bytes, so it can report
                  a match on 1 to 3 bytes
1.2               never matches
================  ==============================================================

Only the compare changed in release 1.2. Every way with L of 4 to 16 matches as
before, and the read-back of the metadata word is the same in both.

Order
~~~~~

* The reports of one lane leave in the order of their positions on the lane's
  stream. At one position they leave by class (4, 6, 8), and for one candidate
  choice 0 before choice 1.
* The order between reports of different lanes is free.
* Read-back is ordered against reports as the barrier says.
* Identical probes of one position group (same bank, word and bit indices)
  share one read. This is not visible at the ports.

Reset
-----

``rst_n`` is sampled at the west edge and reaches every register through 3
register stages. Counting the cycle that follows a sampling edge as the first,
the logic is in reset from the third cycle after ``rst_n`` is first sampled
low, and the third cycle after it is first sampled high is the first cycle out
of reset. ``rst_n`` must stay low for at least 8 cycles. A shorter pulse is not
supported.

* ``s_axis_tready``, ``s_axis_lane_ready`` and ``m_axis_tvalid`` are low from
  the cycle after ``rst_n`` is first sampled low until the logic leaves reset.
  No transfer is accepted or offered in that time.
* A beat accepted in the cycle in which ``rst_n`` is first sampled low is
  discarded, with every beat, position, candidate, report and packet in
  flight. A report beat that was offered in that cycle and not taken is
  withdrawn.
* The tables and the seeds keep their contents. Of a write packet that a reset
  cuts, the words or seeds of some of its first beats that were accepted before
  the edge that first samples ``rst_n`` low may be written, and nothing else,
  so software sends the packet again.
* In the first cycle out of reset, ``s_axis_tready`` and every
  ``s_axis_lane_ready`` bit are high, and a beat offered in it moves at the
  edge that ends it and is scanned normally. A segment that was open at the
  reset is gone: its lane takes the next beat for it as the start of a new
  segment.

Scan
----

``scan_en`` high shifts every chain by one bit each clock. The cluster has 20
chains, ``scan_in[i]`` to ``scan_out[i]``, whose flops invert on the way, since
the kit's scan flop has an inverted output only. In functional mode
``scan_en`` must be 0. Until the chains are stitched, ``scan_out`` is tied low.

A shift changes every flop, the seeds included, and can write the tables,
because the SRAMs' enables come from flops that shift. After a shift the block
is therefore reset as at power-up before functional use, and software writes
the tables and both seeds again.

Lane partition ports
--------------------

The lane (``lma_lane``) is a hardened partition placed four times. It has no
parameter, and its number is only known from the cluster's wiring. Every lane
port is registered inside the lane.

==========================  =====  =========================================================
port                        dir    use
==========================  =====  =========================================================
``clk``, ``rst_n``          in     clock and the registered reset from the cluster
``scan_en``                 in     scan shift enable
``scan_in[3:0]``            in     chain inputs
``scan_out[3:0]``           out    chain outputs
``in_valid``                in     a transfer of bytes or a drain marker
``in_data[15:0]``           in     up to two bytes, byte 0 earliest
``in_count[1:0]``           in     bytes in the transfer, 1 or 2 (0 with a drain marker)
``in_first``                in     byte 0 of the transfer is a segment's first byte
``in_last``                 in     the transfer's last byte is its segment's last byte
``in_flow[15:0]``           in     flow ID of the segment
``in_drain``                in     the transfer is a drain marker
``in_credit``               out    one pulse for each input buffer entry freed
``cand_valid``              out    a candidate or a returned drain marker
``cand_flow[15:0]``         out    flow ID
``cand_offset[15:0]``       out    position
``cand_class[1:0]``         out    window class, 0 is 4 bytes, 1 is 6, 2 is 8
``cand_hits[1:0]``          out    bit c: choice c hit
``cand_context[127:0]``     out    16 bytes from the position, zero beyond the context length
``cand_length[4:0]``        out    context length, 1 to 16
``cand_drain``              out    the drain marker returns (other fields zero)
``cand_credit``             in     one pulse for each candidate buffer entry freed in the cluster
``cfg_valid``               in     table access request
``cfg_write``               in     1 writes, 0 reads
``cfg_bank[2:0]``           in     bank
``cfg_word[7:0]``           in     word
``cfg_wdata[63:0]``         in     write data
``cfg_rvalid``              out    read data valid, in request order
``cfg_rdata[63:0]``         out    read data
==========================  =====  =========================================================

Both lane streams use credits. The sender's counter starts after reset at the
receiver's buffer depth, 8 for ``in_`` and 8 for ``cand_``, falls by one for
each transfer and rises by one for each credit pulse. The sender transfers only
while its counter is above zero, so neither counter ever leaves 0 to 8.

A lane scans transfers in order. It returns a drain marker on ``cand_`` after
every candidate of every position before the marker (as the barrier defines
it, with the marker standing for the packet). It takes no transfer behind the
marker until the marker is out. ``cfg_`` requests arrive only between a returned
drain marker and the next transfer; a write takes effect before any later
request or probe, and a read returns the word last written.
