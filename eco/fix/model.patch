--- a/model/lma_model.py
+++ b/model/lma_model.py
@@ -9,6 +9,7 @@
 
 LANES = 4
 CONTEXT_BYTES = 16
+SHORTEST_LITERAL = 4
 
 
 class UndefinedRead(Exception):
@@ -106,7 +107,9 @@
     for way in range(4):
         entry = (meta >> (16 * way)) & 0xFFFF
         length = ((entry >> 11) & 0xF) + 1
-        if not entry >> 15:
+        # From release 1.2 a valid way of 1 to 3 bytes never matches (interface document, Matching).
+        # Release 1.1 and earlier compared it as class 4 on its L bytes.
+        if not entry >> 15 or length < SHORTEST_LITERAL:
             continue
         length_class = 8 if length >= 8 else 6 if length >= 6 else 4
         if length_class != klass or length > len(context):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -4,7 +4,7 @@
 import random
 
 import lma_packets as packets
-from lma_hash import CLASS_BYTES, bloom_fields, bloom_hash, bloom_probe, choice_bits, set_addresses
+from lma_hash import CLASS_BYTES, bloom_fields, bloom_hash, bloom_hits, bloom_probe, choice_bits, set_addresses
 from lma_loader import class_window, load, meta_field, random_literals, table_words
 from lma_model import Transfer, lane_candidates, parse_stream, probe, simulate, tables_from_load
 from lma_packets import config_beats, data_beat, segment_beats
@@ -130,6 +130,7 @@
         self.tables = None
         self.load_beats = []
         self.prelude = []
+        self.short_sets = []
         self.next_flow = 0x100 + seed % 0x100
 
     def flow(self):
@@ -671,10 +672,75 @@
     return case
 
 
+# WAYS OF 1 TO 3 BYTES
+# One set in each half under each choice holds a literal of 4 bytes and three ways of
+# 1, 2 and 3 bytes with the same bytes word. Release 1.1 reported all four ways.
+
+SHORT_SETS = ((0, 0), (0, 1), (1, 0), (1, 1))   # (half, choice)
+
+
+def way_field(length, rule):
+    return 1 << 15 | (length - 1) << 11 | rule
+
+
+def short_set_literal(case, bloom, meta, half, choice):
+    """A 4-byte literal with no Bloom hit so far whose set of (half, choice) is empty. Its Bloom bits for
+    that choice are entered in bloom."""
+    while True:
+        literal = random_bytes(case.generator, 4)
+        address, i0, i1 = bloom_probe(literal)
+        meta_address = half * 256 + set_addresses(literal, case.result.seeds)[half, choice]
+        word = bloom.get(address, case.tables.bloom[0][address])
+        if not bloom_hits(word, i0, i1) and case.tables.meta[meta_address] == 0 and meta_address not in meta:
+            bloom[address] = word | choice_bits(i0, i1, choice)
+            return literal, meta_address
+
+
+def case_short_ways():
+    case = ClusterCase("short_ways", 20)
+    generator = case.generator
+    case.load(random_literals(generator, 16), first_seeds=(0x96, 0x2D))
+    bloom = {}
+    meta = {}
+    for index, (half, choice) in enumerate(SHORT_SETS):
+        literal, meta_address = short_set_literal(case, bloom, meta, half, choice)
+        stored = int.from_bytes(literal + random_bytes(generator, 12), "little")
+        lengths = [1, 2, 3]
+        lengths.insert(index, 4)
+        meta[meta_address] = 0
+        for way, length in enumerate(lengths):
+            rule = 0x100 + index if length == 4 else 0x400 | index << 4 | length
+            meta[meta_address] |= way_field(length, rule) << (16 * way)
+            bytes_address = half * 1024 + way * 256 + meta_address % 256
+            case.config(packets.write_packet(packets.BYTES_WR, bytes_address, [stored]))
+        case.short_sets.append((literal, half, choice, meta_address))
+    for address, word in bloom.items():
+        case.config(packets.write_packet(packets.BLOOM_WR, address, [word], lane_mask=0xF))
+    for address, word in meta.items():
+        case.config(packets.write_packet(packets.META_WR, address, [word]))
+
+    # read-back before and after the lookups
+    for index, address in enumerate(meta):
+        case.config(packets.read_packet(packets.META_RD, address, 1, tag=0x5100 + index))
+
+    # every literal on every lane, and one ending a segment with a context of 4 bytes
+    literals = [literal for literal, _, _, _ in case.short_sets]
+    lanes = []
+    for lane in range(4):
+        order = generator.sample(literals, 4)
+        data = b"".join(random_bytes(generator, generator.randint(3, 20)) + literal for literal in order)
+        lanes.append(lane_beats(lane, [(case.flow(), data + random_bytes(generator, 9)),
+                                       (case.flow(), random_bytes(generator, 11) + literals[lane])]))
+    case.send(round_robin(lanes))
+    for index, address in enumerate(meta):
+        case.config(packets.read_packet(packets.META_RD, address, 1, tag=0x5200 + index))
+    return case
+
+
 CLUSTER_CASES = [case_workload, case_config, case_backpressure, case_gap16, case_segments, case_zeros,
                  case_contiguous, case_barrier, case_tail, case_multimatch, case_duplicate, case_reset, case_dense,
                  case_window_tail, case_window_lead, case_window_barrier, case_window_split, case_reset_straddle,
-                 case_overrun]
+                 case_overrun, case_short_ways]
 
 
 # LANE CASES
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -15,7 +15,8 @@
 import lma_packets as packets  # noqa: E402
 from lma_hash import bloom_hash, bloom_hits, bloom_probe, set_addresses  # noqa: E402
 from lma_loader import SETS, class_window, load, place, random_literals  # noqa: E402
-from lma_model import Tables, apply_packet, parse_stream, positions_by_epoch, simulate  # noqa: E402
+import lma_model  # noqa: E402
+from lma_model import Tables, apply_packet, compare_half, parse_stream, positions_by_epoch, simulate  # noqa: E402
 
 
 # COMMON STEPS
@@ -304,6 +305,74 @@
     assert [report["offset"] for report in joined] == [30] * 4
 
 
+# WAYS OF 1 TO 3 BYTES
+
+@pytest.mark.parametrize("length", range(1, 17))
+def test_way_matches_from_four_bytes(length):
+    context = bytes(range(0x40, 0x50))
+    tables = Tables()
+    tables.meta[0] = gen_cases.way_field(length, 7)
+    tables.data[0] = int.from_bytes(context, "little")
+    klass = 8 if length >= 8 else 6 if length >= 6 else 4
+    assert compare_half(tables, 0, 0, klass, context) == ([(0, 7)] if length >= 4 else [])
+
+
+def short_occurrences(case):
+    """Every (lane, flow, offset) of a short-set literal, with the literal's index."""
+    segments, _, _ = parse_stream(case.beats)
+    found = {}
+    for segment in segments:
+        data = bytes(segment.data)
+        for index, (literal, _, _, _) in enumerate(case.short_sets):
+            start = data.find(literal)
+            while start >= 0:
+                found[segment.lane, segment.flow, start] = index
+                start = data.find(literal, start + 1)
+    return found
+
+
+def test_short_ways_report_only_the_four_byte_way():
+    case = gen_cases.case_short_ways()
+    assert sorted((half, choice) for _, half, choice, _ in case.short_sets) == [(0, 0), (0, 1), (1, 0), (1, 1)]
+    wanted = short_occurrences(case)
+    found = reports(simulate(case.beats)[0])
+    assert len(found) == len(wanted) == 20
+    for report in found:
+        index = wanted[report["lane"], report["flow"], report["offset"]]
+        _, half, choice, _ = case.short_sets[index]
+        assert report["mask"] == 1 << (4 * half + index)
+        assert report["choice"] == choice
+        assert report["rules"] == [0x100 + index]
+    assert {(report["lane"], report["flow"], report["offset"]) for report in found} == set(wanted)
+
+
+def test_short_ways_read_back_as_written():
+    case = gen_cases.case_short_ways()
+    _, packet_list, _ = parse_stream(case.beats)
+    written = {}
+    for words in packet_list:
+        head = packets.decode_header(words[0])
+        if head["opcode"] == packets.META_WR and len(words) == 2:
+            written[head["address"]] = words[1]
+    for _, _, _, address in case.short_sets:
+        word = written[address]
+        assert sorted((word >> (16 * way + 11)) & 0xF for way in range(4)) == [0, 1, 2, 3]
+        assert all((word >> (16 * way + 15)) & 1 for way in range(4))
+    beats = [(tdata, tlast) for tdata, tuser, tlast in simulate(case.beats)[0] if tuser & 1]
+    reads = [(packets.decode_header(beats[index][0])["address"], beats[index + 1][0])
+             for index in range(0, len(beats), 2)]
+    assert len(reads) == 8
+    assert all(word == written[address] for address, word in reads)
+
+
+def test_short_ways_all_reported_by_release_1_1(monkeypatch):
+    monkeypatch.setattr(lma_model, "SHORTEST_LITERAL", 1)
+    case = gen_cases.case_short_ways()
+    masks = [report["mask"] for report in reports(simulate(case.beats)[0])]
+    assert len(masks) == 20
+    assert all(mask in (0x0F, 0xF0) for mask in masks)
+
+
 # GENERATED FILES
 
 def test_package_is_current():
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -60,6 +60,14 @@
 stream opens with a segment of one beat that has a report of its own, which
 the testbench offers in the cycle in which ``rst_n`` falls.
 
+The ``short_ways`` case adds four sets to its load, one in each half under
+each choice. Each holds a literal of 4 bytes and three valid ways of 1, 2 and 3
+bytes with the same bytes word. From release 1.2 only the literal's way may
+match (interface document, Matching), so every occurrence gives one report
+with one mask bit. The testbench also fails any report that carries a rule ID
+held only by ways of 1 to 3 bytes. The four metadata words are read back
+before and after the lookups.
+
 Lane cases
 ----------
 
