#!/usr/bin/env python3
import argparse
import pathlib
import random

import lma_packets as packets
from lma_hash import CLASS_BYTES, bloom_fields, bloom_hash, bloom_probe, choice_bits, set_addresses
from lma_loader import class_window, load, meta_field, random_literals, table_words
from lma_model import Transfer, lane_candidates, parse_stream, probe, simulate, tables_from_load
from lma_packets import config_beats, data_beat, segment_beats

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
STIM_END = 0xFF << 92
EXPECT_END = "f" * 39
LANE_STIM_END = 0xFF << 37
LANE_EXPECT_END = "f" * 43


# HEX LINES

def stim_line(beat):
    value = (beat.gap << 92 | beat.tuser << 73 | int(beat.tlast) << 72 | beat.tkeep << 64 | beat.tdata)
    return f"{value:025x}"


def expect_line(tdata, tuser, tlast):
    return f"{tuser << 65 | int(tlast) << 64 | tdata:039x}"


def lane_stim_line(transfer):
    data = int.from_bytes(transfer.data.ljust(2, b"\0"), "little")
    value = (transfer.gap << 37 | int(transfer.drain) << 36 | int(transfer.first) << 35 | int(transfer.last) << 34
             | len(transfer.data) << 32 | transfer.flow << 16 | data)
    return f"{value:012x}"


def lane_expect_line(candidate):
    if candidate["drain"]:
        return f"{1 << 169:043x}"
    context = int.from_bytes(candidate["context"].ljust(16, b"\0"), "little")
    value = (candidate["hits"] << 167 | candidate["class"] << 165 | candidate["length"] << 160
             | candidate["offset"] << 144 | candidate["flow"] << 128 | context)
    return f"{value:043x}"


def write_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")


# DATA

def random_bytes(generator, count):
    return bytes(generator.getrandbits(8) for _ in range(count))


def plant(generator, data, literal):
    data = bytearray(data)
    start = generator.randrange(len(data) - len(literal) + 1)
    data[start:start + len(literal)] = literal
    return bytes(data)


def conflict_bytes(generator, count, banks=(0, 1)):
    """Bytes whose windows of every class mostly hash into a few banks, so the bank queues fill."""
    data = bytearray(random_bytes(generator, 8))
    while len(data) < count + 8:
        best = None
        best_score = -1
        for value in generator.sample(range(256), 256):
            trial = data + bytes([value])
            score = sum(bloom_fields(bloom_hash(bytes(trial[-k:])))[0] in banks for k in (4, 6, 8))
            if score > best_score:
                best, best_score = value, score
            if score == 3:
                break
        data.append(best)
    return bytes(data[8:])


def loaded_bytes(generator, count, bank):
    """Bytes whose new windows hash into one bank by a random number of classes, 1 to 3, so that the bank's
    queue stays full while the mix of probes in each group varies."""
    data = bytearray(random_bytes(generator, 8))
    while len(data) < count + 8:
        wanted = generator.choice((1, 2, 2, 3))
        best = None
        best_score = -1
        for value in generator.sample(range(256), 256):
            trial = data + bytes([value])
            score = sum(bloom_fields(bloom_hash(bytes(trial[-k:])))[0] == bank for k in (4, 6, 8))
            if score == wanted:
                best = value
                break
            if score > best_score:
                best, best_score = value, score
        data.append(best)
    return bytes(data[8:])


def interleave(generator, lanes_beats):
    """Merge per-lane beat lists in random lane order, keeping each lane's own order."""
    queues = [list(beats) for beats in lanes_beats]
    merged = []
    while any(queues):
        lane = generator.choice([index for index, queue in enumerate(queues) if queue])
        merged.append(queues[lane].pop(0))
    return merged


def round_robin(lanes_beats):
    queues = [list(beats) for beats in lanes_beats]
    merged = []
    while any(queues):
        for queue in queues:
            if queue:
                merged.append(queue.pop(0))
    return merged


# CLUSTER CASES

class ClusterCase:
    def __init__(self, name, seed):
        self.name = name
        self.generator = random.Random(seed)
        self.beats = []
        self.literals = []
        self.rules = []
        self.result = None
        self.tables = None
        self.load_beats = []
        self.prelude = []
        self.next_flow = 0x100 + seed % 0x100

    def flow(self):
        self.next_flow = (self.next_flow + 0x101) & 0xFFFF
        return self.next_flow

    def load(self, literals, first_seeds=None):
        self.literals = list(literals)
        self.rules = list(range(len(literals)))
        self.result = load(self.literals, first_seeds=first_seeds)
        self.tables = tables_from_load(self.literals, self.rules, self.result)
        for words in load_packets(self.literals, self.rules, self.result):
            self.beats += config_beats(words)
        self.load_beats = list(self.beats)

    def config(self, words, gap=0):
        self.beats += config_beats(words, gap)

    def send(self, beats):
        self.beats += beats

    def placement(self, literal):
        return self.result.placements[self.literals.index(literal)]

    def write(self, root):
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        expected, _ = simulate(self.beats)
        write_lines(folder / "stim.hex", [stim_line(beat) for beat in self.beats] + [f"{STIM_END:025x}"])
        write_lines(folder / "expect.hex", [expect_line(*beat) for beat in expected] + [EXPECT_END])
        if self.prelude:
            write_lines(folder / "before.hex", [stim_line(beat) for beat in self.load_beats + self.prelude]
                        + [f"{STIM_END:025x}"])
        data_beats = [beat for beat in self.beats if not beat.tuser & packets.MARK]
        info = {
            "literals loaded": len(self.literals),
            "literals unplaced": len(self.result.unplaced),
            "seeds": "{:02x} {:02x}".format(*self.result.seeds),
            "seed attempts": len(self.result.attempts),
            "input beats": len(self.beats),
            "configuration beats": len(self.beats) - len(data_beats),
            "data beats": len(data_beats),
            "data bytes": sum(bin(beat.tkeep).count("1") for beat in data_beats),
            "report beats": sum(1 for beat in expected if not beat[1] & 1),
            "read-back beats": sum(1 for beat in expected if beat[1] & 1),
        }
        if self.prelude:
            info["beats before the reset"] = len(self.prelude)
        write_lines(folder / "info.txt", [f"{key}: {value}" for key, value in info.items()])
        return expected


def load_packets(literals, rules, result):
    """Seeds, every Bloom word of every lane, every metadata word and the bytes of each used way."""
    bloom, meta, data = table_words(literals, rules, result)
    words = [packets.seed_write(*result.seeds)]
    words.append(packets.write_packet(packets.BLOOM_WR, 0, [bloom.get(a, 0) for a in range(2048)], lane_mask=0xF))
    words.append(packets.write_packet(packets.META_WR, 0, [meta.get(a, 0) for a in range(512)]))
    run = []
    for address in sorted(data):
        if run and address != run[-1] + 1:
            words.append(packets.write_packet(packets.BYTES_WR, run[0], [data[a] for a in run]))
            run = []
        run.append(address)
    if run:
        words.append(packets.write_packet(packets.BYTES_WR, run[0], [data[a] for a in run]))
    return words


def random_segments(case, total, shortest, longest, literals, plants):
    """Per-lane lists of (flow, bytes) of random data with planted literals."""
    generator = case.generator
    lanes = [[] for _ in range(4)]
    for lane in range(4):
        remaining = total // 4
        while remaining > 0:
            length = min(remaining, generator.randint(shortest, longest))
            remaining -= length
            lanes[lane].append([case.flow(), random_bytes(generator, length)])
    every = [segment for lane in lanes for segment in lane]
    for _ in range(plants):
        literal = generator.choice(literals)
        segment = generator.choice([segment for segment in every if len(segment[1]) >= len(literal)])
        segment[1] = plant(generator, segment[1], literal)
    return lanes


def lane_beats(lane, segments, generator=None, partial=False):
    beats = []
    for flow, data in segments:
        sizes = None
        if partial:
            sizes = [generator.randint(1, 8) for _ in range(len(data))]
        beats += segment_beats(lane, flow, data, sizes)
    return beats


def case_workload():
    case = ClusterCase("workload", 1)
    literals = random_literals(case.generator, 2048)
    case.load(literals)
    lanes = random_segments(case, 32768, 64, 1500, literals, 160)
    case.send(round_robin([lane_beats(lane, segments) for lane, segments in enumerate(lanes)]))
    return case


def case_backpressure():
    case = ClusterCase("backpressure", 2)
    literals = random_literals(case.generator, 64)
    case.load(literals)
    lanes = random_segments(case, 4096, 20, 400, literals, 120)
    beats = interleave(case.generator, [lane_beats(lane, segments, case.generator, True)
                                        for lane, segments in enumerate(lanes)])
    for beat in beats:
        beat.gap = case.generator.choice([0, 0, 0, 1, 2, 5])
    case.send(beats)
    return case


def case_reset():
    case = ClusterCase("reset", 3)
    literals = random_literals(case.generator, 40)
    case.load(literals)
    lanes = random_segments(case, 3072, 40, 600, literals, 60)
    beats = [lane_beats(lane, segments) for lane, segments in enumerate(lanes)]

    # a whole segment in one beat, for the beat taken as rst_n falls
    short = min((literal for literal in literals if len(literal) <= 7), key=len)
    beats[2] = segment_beats(2, case.flow(), b"\x5a" + short) + beats[2]
    case.send(interleave(case.generator, beats))
    return case


def case_gap16():
    case = ClusterCase("gap16", 4)
    literal = b"ABCDEFGHIJKLMNOP"
    case.load([literal] + random_literals(case.generator, 15))
    flow = case.flow()
    case.send([data_beat(0, flow, random_bytes(case.generator, 8), False),
               data_beat(0, flow, literal[:8], False)])
    others = [lane_beats(lane, [(case.flow(), random_bytes(case.generator, 64))]) for lane in (1, 2, 3)]
    case.send(round_robin(others))
    case.send([data_beat(0, flow, literal[8:], False, gap=200),
               data_beat(0, flow, random_bytes(case.generator, 8), True)])

    # the same literal with its second half in a partial beat
    flow = case.flow()
    case.send([data_beat(1, flow, literal[:5], False), data_beat(2, case.flow(), b"filler", True),
               data_beat(1, flow, literal[5:13], False, gap=120), data_beat(1, flow, literal[13:], True)])
    return case


def case_segments():
    case = ClusterCase("segments", 5)
    zero_literal = b"\0\0\0\0\xde\xad\xbe\xef"
    named = [b"tailword", b"spanning", zero_literal, b"password12"]
    case.load(named + random_literals(case.generator, 12))
    generator = case.generator

    lane0 = [(case.flow(), random_bytes(generator, 37) + b"tailword"),
             (case.flow(), zero_literal + random_bytes(generator, 20)),
             (case.flow(), random_bytes(generator, 30) + b"span"),
             (case.flow(), b"ning" + random_bytes(generator, 20))]
    lane1 = [(case.flow(), random_bytes(generator, 12) + b"password"),
             (case.flow(), b"12" + random_bytes(generator, 30)),
             (case.flow(), random_bytes(generator, 10) + b"\0\0\0\0"),
             (case.flow(), b"\xde\xad\xbe\xef" + random_bytes(generator, 12))]
    lane2 = [(case.flow(), b"\xde\xad\xbe\xef" + random_bytes(generator, 12)),
             (case.flow(), b"password12"),
             (case.flow(), b"tailword")]
    lane3 = [(case.flow(), random_bytes(generator, length)) for length in (1, 2, 3, 5, 7)]
    lane3 += [(case.flow(), b"xx" + b"password12" + b"tailword")]
    beats = [lane_beats(0, lane0), lane_beats(1, lane1), lane_beats(2, lane2, generator, True),
             lane_beats(3, lane3, generator, True)]
    case.send(round_robin(beats))
    return case


def case_zeros():
    case = ClusterCase("zeros", 6)
    case.load([b"\0" * 8, b"\0" * 12] + random_literals(case.generator, 20))
    case.send(lane_beats(1, [(case.flow(), bytes(1200))]))
    case.send(lane_beats(0, [(case.flow(), random_bytes(case.generator, 64))]))
    return case


def case_contiguous():
    case = ClusterCase("contiguous", 7)
    literals = random_literals(case.generator, 200)
    case.load(literals)
    for lane in (2, 3):
        data = random_bytes(case.generator, 1500)
        for _ in range(20):
            data = plant(case.generator, data, case.generator.choice(literals))
        case.send(lane_beats(lane, [(case.flow(), data)]))
    return case


def case_barrier():
    case = ClusterCase("barrier", 8)
    literal = b"barrier!"
    case.load([literal] + random_literals(case.generator, 30))
    generator = case.generator
    address, _, _ = bloom_probe(literal)

    # lane 1 stays open across the packets
    open_flow = case.flow()
    case.send(segment_beats(1, open_flow, random_bytes(generator, 8) + literal + random_bytes(generator, 16),
                            last=False))
    case.send(segment_beats(1, open_flow, random_bytes(generator, 4) + literal, last=False))

    case.send(segment_beats(2, case.flow(), conflict_bytes(generator, 160) + literal))
    case.config(packets.read_packet(packets.BLOOM_RD, address, 1, lane_mask=0x4, tag=0xB001))
    case.config(packets.write_packet(packets.BLOOM_WR, address, [0], lane_mask=0xF, tag=0xB002))
    case.config(packets.read_packet(packets.BLOOM_RD, address, 1, lane_mask=0x4, tag=0xB003))

    case.send(segment_beats(2, case.flow(), conflict_bytes(generator, 80) + literal))
    case.send(segment_beats(1, open_flow, random_bytes(generator, 20) + literal))
    return case


def case_tail():
    case = ClusterCase("tail", 9)
    case.load([b"abcd"] + random_literals(case.generator, 10))
    spot = case.placement(b"abcd")
    meta_address = spot.half * 256 + spot.set
    meta = case.tables.meta[meta_address] & ~(0xFFFF << (16 * spot.way))

    case.send(segment_beats(0, case.flow(), random_bytes(case.generator, 20) + b"abcd"))
    case.config(packets.write_packet(packets.META_WR, meta_address, [meta], tag=0x7A11))
    case.send(segment_beats(0, case.flow(), random_bytes(case.generator, 20) + b"abcd"))
    return case


def case_multimatch():
    case = ClusterCase("multimatch", 10)
    case.load([b"abcdefgh", b"abcdefghi", b"abcdefghij"] + random_literals(case.generator, 10))
    generator = case.generator
    case.send(segment_beats(3, case.flow(), random_bytes(generator, 5) + b"abcdefghij" + random_bytes(generator, 9)))
    case.send(segment_beats(3, case.flow(), random_bytes(generator, 3) + b"abcdefghi"))
    case.send(segment_beats(2, case.flow(), b"abcdefgh"))
    return case


def duplicate_literal(generator):
    """A 4-byte literal whose half 0 sets agree for both choices and whose Bloom indices differ in bit 5 only."""
    while True:
        literal = random_bytes(generator, 4)
        addresses = set_addresses(literal, (0, 0))
        _, i0, i1 = bloom_probe(literal)
        if addresses[0, 0] == addresses[0, 1] and i0 ^ i1 == 32:
            return literal


def case_duplicate():
    case = ClusterCase("duplicate", 11)
    literal = duplicate_literal(case.generator)
    case.load([literal] + random_literals(case.generator, 10))
    generator = case.generator
    data = random_bytes(generator, 10) + literal + random_bytes(generator, 20) + literal + random_bytes(generator, 3)
    case.send(segment_beats(0, case.flow(), data))
    case.send(segment_beats(1, case.flow(), literal))
    return case


def case_config():
    case = ClusterCase("config", 12)
    named = [b"config-literal", b"readback", b"ordered-after"]
    shared = [b"seed" + bytes([ord("a") + index]) for index in range(9)]
    case.load(named + shared + random_literals(case.generator, 16), first_seeds=(0x3C, 0xA7))
    generator = case.generator
    bloom_address, _, _ = bloom_probe(class_window(b"readback"))
    spot = case.placement(b"readback")
    meta_address = spot.half * 256 + spot.set
    bytes_address = spot.half * 1024 + spot.way * 256 + spot.set
    moved = shared[-1]
    assert case.placement(moved).choice == 1

    # reads after reports of lane 0
    case.send(segment_beats(0, case.flow(), random_bytes(generator, 9) + b"readback" + b"config-literal"))
    case.config(packets.read_packet(packets.BLOOM_RD, bloom_address, 3, lane_mask=0x4, tag=0xC001))
    case.config(packets.read_packet(packets.META_RD, meta_address, 2, tag=0xC002))
    case.config(packets.read_packet(packets.BYTES_RD, bytes_address, 1, tag=0xC003))
    case.config(packets.seed_read(tag=0xC004))

    # one lane written twice, the others untouched
    case.config(packets.write_packet(packets.BLOOM_WR, bloom_address, [0x0123456789ABCDEF], lane_mask=0x2))
    case.config(packets.write_packet(packets.BLOOM_WR, bloom_address, [0xFEDCBA9876543210], lane_mask=0x2))
    case.config(packets.read_packet(packets.BLOOM_RD, bloom_address, 1, lane_mask=0x2, tag=0xC005))
    case.config(packets.read_packet(packets.BLOOM_RD, bloom_address, 1, lane_mask=0x0, tag=0xC006))
    case.config(packets.read_packet(packets.BLOOM_RD, bloom_address, 1, lane_mask=0xC, tag=0xC007))

    # every bank of every lane written on its own and read back, then restored on all lanes
    pairs = [bank * 256 + 255 for bank in (0, 2, 4, 6)]
    for lane in range(4):
        for address in pairs:
            words = [0x1111_1111_1111_1111 * (lane + 1) ^ (address + index) << 40 for index in range(2)]
            case.config(packets.write_packet(packets.BLOOM_WR, address, words, lane_mask=1 << lane))
    for lane in range(4):
        for address in pairs:
            case.config(packets.read_packet(packets.BLOOM_RD, address, 2, lane_mask=1 << lane, tag=0xC100 + address))
    for address in pairs:
        words = [case.tables.bloom[0][address], case.tables.bloom[0][(address + 1) % 2048]]
        case.config(packets.write_packet(packets.BLOOM_WR, address, words, lane_mask=0xF))

    # a segment open across packets
    open_flow = case.flow()
    case.send(segment_beats(3, open_flow, random_bytes(generator, 6) + b"ordered-after" + b"xy", last=False))

    # wrapping writes, an unpaired bytes beat and foreign opcodes
    case.config(packets.write_packet(packets.BLOOM_WR, 2047, [0x8000000000000001, 0x00000000FFFF0000], lane_mask=0x8))
    case.config(packets.read_packet(packets.BLOOM_RD, 2046, 4, lane_mask=0x8, tag=0xC008))
    case.config(packets.write_packet(packets.META_WR, 511, [0x7ABC7DEF12345678, 0x0123456701234567], tag=0xC009))
    case.config(packets.read_packet(packets.META_RD, 511, 2, tag=0xC00A))
    words = packets.write_packet(packets.BYTES_WR, 2047, [(1 << 128) - 2, 0x0F0E0D0C0B0A09080706050403020100])
    case.config(words + [0x5555AAAA5555AAAA])
    case.config(packets.read_packet(packets.BYTES_RD, 2047, 2, tag=0xC00B))
    case.config([0x0 << 60 | 0x123, 0x1111, 0x2222])
    case.config([0xF << 60 | 0x456])
    case.config(packets.read_packet(packets.META_RD, meta_address, 1, tag=0xC00C))

    # new seeds move every choice 1 set, so the literal placed under choice 1 is lost until they return
    case.send(segment_beats(3, open_flow, moved + random_bytes(generator, 17)))
    case.config(packets.seed_write(case.result.seeds[0] ^ 0x5A, case.result.seeds[1] ^ 0xA5))
    case.config(packets.seed_read(tag=0xC00D))
    case.send(segment_beats(0, case.flow(), moved + b"readback" + b"config-literal"))
    case.config(packets.seed_write(*case.result.seeds))
    case.config(packets.seed_read(tag=0xC00E))
    case.send(segment_beats(1, case.flow(), moved + b"readback" + b"config-literal"))
    return case


def literal_run(generator, pool, count, ending):
    """Literals back to back after a few random bytes, the last one ending 0 to 7 bytes before the segment end."""
    data = random_bytes(generator, generator.randint(0, 6))
    for _ in range(count):
        data += generator.choice(pool)
    return data + generator.choice(ending) + random_bytes(generator, generator.randint(0, 7))


def case_dense():
    case = ClusterCase("dense", 13)
    literals = random_literals(case.generator, 2048)
    case.load(literals)
    generator = case.generator
    second = [literal for literal in literals if case.placement(literal).choice == 1]
    long = [literal for literal in literals if len(literal) >= 8]

    # queues of one bank at a time, every bank on every lane
    blocks = [loaded_bytes(generator, 320, bank) for bank in range(8)]
    case.send(round_robin([lane_beats(lane, [(case.flow(), blocks[(bank + 2 * lane) % 8]) for bank in range(8)])
                           for lane in range(4)]))

    # literals back to back, so that every bank, slot and probe unit of a lane sees hits of both choices
    pool = literals + second * 3
    lanes = [[(case.flow(), literal_run(generator, pool, generator.randint(2, 12), long)) for _ in range(200)]
             for _ in range(4)]
    case.send(round_robin([lane_beats(lane, segments) for lane, segments in enumerate(lanes)]))

    # with the choice 1 Bloom bits left out, literals placed under choice 1 are missed
    first_only = [0] * 2048
    for index, spot in case.result.placements.items():
        if spot.choice == 0:
            address, i0, i1 = bloom_probe(class_window(literals[index]))
            first_only[address] |= choice_bits(i0, i1, 0)
    case.config(packets.write_packet(packets.BLOOM_WR, 0, first_only, lane_mask=0xF, tag=0xD001))
    lanes = [[(case.flow(), literal_run(generator, second, generator.randint(4, 12), second)) for _ in range(120)]
             for _ in range(4)]
    case.send(round_robin([lane_beats(lane, segments) for lane, segments in enumerate(lanes)]))
    case.config(packets.write_packet(packets.BLOOM_WR, 0, case.tables.bloom[0], lane_mask=0xF, tag=0xD002))
    case.send(round_robin([lane_beats(lane, [(case.flow(), literal_run(generator, second, 8, long))])
                           for lane in range(4)]))
    return case


# WINDOW AS CONTEXT STORE
# Three lanes fill the report path with hits of their own while the report stream is
# held, so that the test lane's candidate buffer takes exactly its 8 candidates and the
# ninth hit waits at the head of the lane's scoreboard.

def lead_literals(generator, count):
    return [random_bytes(generator, generator.randint(8, 12)) for _ in range(count)]


def hit_run(generator, literals):
    return b"".join(literal + random_bytes(generator, generator.randint(2, 5)) for literal in literals)


def cluster_hits(case, lane):
    """Candidates of one lane in output order, as (flow, position, context)."""
    segments, _, _ = parse_stream(case.beats)
    found = []
    for segment in segments:
        if segment.lane != lane:
            continue
        data = bytes(segment.data)
        for position in range(len(data)):
            for klass in CLASS_BYTES:
                if position + klass <= len(data) and probe(case.tables.bloom[lane], data[position:position + klass]):
                    found.append((segment.flow, position, data[position:position + 16]))
    return found


def flood_beats(case, lanes, pool):
    return [segment_beats(lane, case.flow(), random_bytes(case.generator, 4) + hit_run(case.generator, pool[:6]))
            for lane in lanes]


def waiting_hit(case, lane, flow, position):
    hits = cluster_hits(case, lane)
    return len(hits) > 8 and hits[8][:2] == (flow, position)


def case_window_tail():
    case = ClusterCase("window_tail", 14)
    generator = case.generator
    while True:
        case.beats = []
        pool = lead_literals(generator, 14)
        tail = random_bytes(generator, 7)
        case.load(pool + [tail] + random_literals(generator, 32))
        flow = case.flow()
        head = random_bytes(generator, 240) + hit_run(generator, pool[6:]) + random_bytes(generator, 12)
        ending = random_bytes(generator, generator.randint(0, 4))
        test = (segment_beats(0, flow, head + tail + ending)
                + segment_beats(0, case.flow(), random_bytes(generator, 160), sizes=[2]))
        case.send(round_robin([test] + flood_beats(case, (1, 2, 3), pool)))
        if waiting_hit(case, 0, flow, len(head)) and len(cluster_hits(case, 0)) == 9:
            return case


def case_window_lead():
    case = ClusterCase("window_lead", 15)
    generator = case.generator
    while True:
        case.beats = []
        pool = lead_literals(generator, 14)
        literal = random_bytes(generator, 16)
        case.load(pool + [literal] + random_literals(generator, 32))
        flow = case.flow()
        head = random_bytes(generator, 240) + hit_run(generator, pool[6:]) + random_bytes(generator, 6)
        test = (segment_beats(3, flow, head + literal[:8], last=False)
                + segment_beats(3, flow, literal[8:] + random_bytes(generator, 160), sizes=[2]))
        case.send(round_robin(flood_beats(case, (0, 1, 2), pool) + [test]))
        if waiting_hit(case, 3, flow, len(head)) and len(cluster_hits(case, 3)) == 9:
            return case


def renamed_rule(case, literal, rule, meta):
    """META_WR words that give a literal another rule ID, and the metadata word after it."""
    spot = case.placement(literal)
    address = spot.half * 256 + spot.set
    word = meta.get(address, case.tables.meta[address])
    word = word & ~(0xFFFF << (16 * spot.way)) | meta_field(literal, rule) << (16 * spot.way)
    meta[address] = word
    return address, packets.write_packet(packets.META_WR, address, [word])


def case_window_barrier():
    case = ClusterCase("window_barrier", 16)
    generator = case.generator
    while True:
        case.beats = []
        pool = lead_literals(generator, 14)
        literal = random_bytes(generator, 16)
        case.load(pool + [literal] + random_literals(generator, 32))
        flow = case.flow()
        head = random_bytes(generator, 240) + hit_run(generator, pool[6:]) + random_bytes(generator, 6)
        test = (segment_beats(1, flow, head + literal, last=False)
                + segment_beats(1, flow, random_bytes(generator, 56), sizes=[2], last=False))
        flood = flood_beats(case, (0, 2, 3), pool)
        case.send(round_robin([flood[0], test, flood[1], flood[2]]))

        # the literal's rule changes at the barrier, so a report shows the table it was looked up in
        address, words = renamed_rule(case, literal, case.literals.index(literal) | 0x400, {})
        case.config(packets.read_packet(packets.META_RD, address, 1, tag=0xE001))
        case.config(words)
        case.send(segment_beats(1, flow, random_bytes(generator, 20) + literal + random_bytes(generator, 20),
                                sizes=[2]))
        if waiting_hit(case, 1, flow, len(head)):
            return case


def case_window_split():
    case = ClusterCase("window_split", 17)
    generator = case.generator
    tails = [random_bytes(generator, length) for length in (5, 7, 12)]
    heads = [random_bytes(generator, length) for length in (4, 6, 9)]
    case.load(tails + heads + random_literals(generator, 24))
    meta = {}
    for lane, (tail, head) in enumerate(zip(tails, heads)):
        flow = case.flow()
        case.send(segment_beats(lane, case.flow(), random_bytes(generator, 30) + tail))
        case.send([data_beat(lane, flow, head[:1], False)])
        address, words = renamed_rule(case, head, case.literals.index(head) | 0x400, meta)
        case.config(packets.read_packet(packets.META_RD, address, 1, tag=0xE100 + lane))
        case.config(words)
        case.send(segment_beats(lane, flow, head[1:] + random_bytes(generator, 20)))
    return case


def case_reset_straddle():
    """A literal whose first 6 bytes are taken before a reset and the rest after it, on every lane. The
    bytes after the reset start a new segment, so no report may come from the literal."""
    case = ClusterCase("reset_straddle", 18)
    generator = case.generator
    pool = lead_literals(generator, 8)
    literal = random_bytes(generator, 14)
    case.load(pool + [literal] + random_literals(generator, 24))
    flows = [case.flow() for _ in range(4)]
    before = []
    for lane in range(4):
        closed = random_bytes(generator, 40) + hit_run(generator, pool[2 * lane:2 * lane + 2])
        open_part = random_bytes(generator, 30) + literal[:6]
        before.append(segment_beats(lane, case.flow(), closed) + segment_beats(lane, flows[lane], open_part, last=False))
    case.prelude = round_robin(before)
    after = []
    for lane in range(4):
        rest = literal[6:] + random_bytes(generator, 20)
        again = random_bytes(generator, 20) + literal + random_bytes(generator, 10) + pool[lane]
        after.append(segment_beats(lane, flows[lane], rest) + segment_beats(lane, case.flow(), again))
    case.send(round_robin(after))
    return case


def case_overrun():
    """Lane 0 takes random bytes at full rate and lane 3 bytes whose probes all go to one bank, so that
    lane 3's beat FIFO drains slowly."""
    case = ClusterCase("overrun", 19)
    literals = random_literals(case.generator, 64)
    case.load(literals)
    fast = random_bytes(case.generator, 1600)
    slow = conflict_bytes(case.generator, 400, banks=(3,))
    for _ in range(8):
        fast = plant(case.generator, fast, case.generator.choice(literals))
    for _ in range(3):
        slow = plant(case.generator, slow, case.generator.choice(literals))
    case.send(round_robin([lane_beats(0, [(case.flow(), fast)]), lane_beats(3, [(case.flow(), slow)])]))
    return case


CLUSTER_CASES = [case_workload, case_config, case_backpressure, case_gap16, case_segments, case_zeros,
                 case_contiguous, case_barrier, case_tail, case_multimatch, case_duplicate, case_reset, case_dense,
                 case_window_tail, case_window_lead, case_window_barrier, case_window_split, case_reset_straddle,
                 case_overrun]


# LANE CASES

class LaneCase:
    def __init__(self, name, seed):
        self.name = name
        self.generator = random.Random(seed)
        self.transfers = []
        self.bloom = [0] * 2048
        self.next_flow = 0x200 + seed

    def flow(self):
        self.next_flow = (self.next_flow + 0x301) & 0xFFFF
        return self.next_flow

    def load(self, literals):
        result = load(literals)
        bloom, _, _ = table_words(literals, list(range(len(literals))), result)
        self.bloom = [bloom.get(address, 0) for address in range(2048)]

    def random_bloom(self, density):
        self.bloom = [sum(1 << bit for bit in range(64) if self.generator.random() < density)
                      for _ in range(2048)]

    def segment(self, data, single=False, gap=0, pairs=False):
        flow = self.flow()
        position = 0
        while position < len(data):
            size = 1 if single else 2 if pairs else self.generator.choice((1, 2, 2, 2))
            chunk = data[position:position + size]
            self.transfers.append(Transfer(chunk, flow, position == 0, position + len(chunk) == len(data),
                                           gap=gap if position == 0 else 0))
            position += len(chunk)

    def drain(self, gap=0):
        self.transfers.append(Transfer(drain=True, gap=gap))

    def write(self, root):
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        expected = lane_candidates(self.transfers, self.bloom)
        write_lines(folder / "bloom.hex", [f"{word:016x}" for word in self.bloom])
        write_lines(folder / "lane_stim.hex", [lane_stim_line(t) for t in self.transfers]
                    + [f"{LANE_STIM_END:012x}"])
        write_lines(folder / "lane_expect.hex", [lane_expect_line(c) for c in expected] + [LANE_EXPECT_END])
        info = {
            "transfers": len(self.transfers),
            "bytes": sum(len(t.data) for t in self.transfers),
            "drain markers": sum(t.drain for t in self.transfers),
            "candidates": sum(not c["drain"] for c in expected),
        }
        write_lines(folder / "info.txt", [f"{key}: {value}" for key, value in info.items()])
        return expected


def case_lane_conflicts():
    case = LaneCase("lane_conflicts", 21)
    literals = random_literals(case.generator, 2048)
    case.load(literals)
    for _ in range(6):
        case.segment(conflict_bytes(case.generator, 120))
        data = random_bytes(case.generator, 200)
        for _ in range(6):
            data = plant(case.generator, data, case.generator.choice(literals))
        case.segment(data)
    case.segment(conflict_bytes(case.generator, 150, banks=(3,)))
    for bank in range(8):
        case.segment(loaded_bytes(case.generator, 64, bank))
    return case


def merge_windows(generator):
    """An 8-byte window whose class 4 and class 8 probes address the same bank and word."""
    while True:
        window = random_bytes(generator, 8)
        if (bloom_hash(window[:4]) ^ bloom_hash(window)) & 0x7FF == 0:
            return window


def case_lane_merge():
    case = LaneCase("lane_merge", 22)
    crafted = [merge_windows(case.generator) for _ in range(3)]
    literals = [bytes(4), bytes(6), bytes(8), b"AAAAAAAA"] + [w[:4] for w in crafted] + crafted
    case.load(literals)
    case.segment(bytes(300))
    case.segment(b"A" * 100)
    for window in crafted:
        case.segment(random_bytes(case.generator, 5) + window + random_bytes(case.generator, 5))
    case.segment(bytes(64) + b"A" * 64 + bytes(64))
    return case


def case_lane_segments():
    case = LaneCase("lane_segments", 23)
    named = [b"tailword", b"spanning", b"\0\0\0\0\xde\xad\xbe\xef", b"password12", b"abcd", b"edge66"]
    case.load(named + random_literals(case.generator, 200))
    generator = case.generator
    case.segment(random_bytes(generator, 37) + b"tailword")
    case.segment(b"\0\0\0\0\xde\xad\xbe\xef" + random_bytes(generator, 20))
    case.segment(random_bytes(generator, 30) + b"span")
    case.segment(b"ning" + random_bytes(generator, 20))
    case.segment(b"\xde\xad\xbe\xef" + random_bytes(generator, 3))
    for length in (1, 2, 3, 4, 5, 6, 7, 8):
        case.segment(b"abcdedge66"[:length], single=length % 2 == 1)
    case.segment(b"abcd", single=True)
    case.segment(b"edge66" * 3, gap=5)
    case.segment(random_bytes(generator, 15) + b"password12" + b"tailword", single=True)
    return case


def case_lane_order():
    case = LaneCase("lane_order", 24)
    case.random_bloom(0.35)
    for length in (300, 17, 1, 400, 90, 250):
        case.segment(random_bytes(case.generator, length))
    return case


def case_lane_drain():
    case = LaneCase("lane_drain", 25)
    case.random_bloom(0.3)
    generator = case.generator
    case.drain()
    case.segment(random_bytes(generator, 40))
    case.drain()
    case.drain()
    case.segment(random_bytes(generator, 3))
    case.drain(gap=3)

    # markers inside an open segment
    data = random_bytes(generator, 90)
    flow = case.flow()
    for position in range(0, 90, 2):
        case.transfers.append(Transfer(data[position:position + 2], flow, position == 0, position == 88))
        if position in (10, 40, 70):
            case.drain()
        if position == 40:
            case.drain()
    case.segment(random_bytes(generator, 25))
    case.drain()
    return case


def case_lane_hold():
    """Exactly as many candidates as the cluster's buffer holds, then bytes without a hit, so that the
    lane must scan them with every candidate credit held back."""
    case = LaneCase("lane_hold", 26)
    generator = case.generator
    while True:
        literals = random_literals(generator, 8)
        case.load(literals)
        data = b"".join(literals) + random_bytes(generator, 400)
        case.transfers = []
        case.segment(data)
        if len(lane_candidates(case.transfers, case.bloom)) == 8:
            return case


# The lane starts with 8 candidate credits and the testbench holds every credit back,
# so the ninth candidate is the hit that waits at the head of the scoreboard.

def ninth_is(expected, context, length):
    return (len(expected) > 8 and not expected[8]["drain"] and expected[8]["context"] == context
            and expected[8]["length"] == length)


def case_lane_window_tail():
    case = LaneCase("lane_window_tail", 27)
    generator = case.generator
    while True:
        lead = lead_literals(generator, 8)
        tail = random_bytes(generator, generator.randint(6, 10))
        case.load(lead + [tail] + random_literals(generator, 24))
        ending = random_bytes(generator, generator.randint(0, 4))
        case.transfers = []
        case.segment(random_bytes(generator, 20) + hit_run(generator, lead) + random_bytes(generator, 20) + tail + ending)
        case.segment(random_bytes(generator, 160), pairs=True)
        expected = lane_candidates(case.transfers, case.bloom)
        if len(expected) == 9 and ninth_is(expected, tail + ending, len(tail + ending)):
            return case


def case_lane_window_lead():
    case = LaneCase("lane_window_lead", 28)
    generator = case.generator
    while True:
        lead = lead_literals(generator, 8)
        literal = random_bytes(generator, 16)
        case.load(lead + [literal] + random_literals(generator, 24))
        case.transfers = []
        case.segment(random_bytes(generator, 20) + hit_run(generator, lead) + random_bytes(generator, 10) + literal
                     + random_bytes(generator, 150), pairs=True)
        expected = lane_candidates(case.transfers, case.bloom)
        if len(expected) == 9 and ninth_is(expected, literal, 16):
            return case


def case_lane_window_drain():
    case = LaneCase("lane_window_drain", 29)
    generator = case.generator
    while True:
        lead = lead_literals(generator, 8)
        literal = random_bytes(generator, 16)
        case.load(lead + [literal] + random_literals(generator, 24))
        data = random_bytes(generator, 20) + hit_run(generator, lead) + random_bytes(generator, 10) + literal
        data += random_bytes(generator, 50)
        rest = random_bytes(generator, 30)
        flow = case.flow()
        case.transfers = [Transfer(data[position:position + 2], flow, position == 0)
                          for position in range(0, len(data), 2)]
        case.drain()
        case.transfers += [Transfer(rest[position:position + 2], flow, last=position + 2 >= len(rest))
                           for position in range(0, len(rest), 2)]
        case.drain()
        expected = lane_candidates(case.transfers, case.bloom)
        if len(expected) == 11 and ninth_is(expected, literal, 16) and expected[9]["drain"]:
            return case


def case_lane_window_split():
    """A segment ends, one byte of the next one follows, and a drain marker comes before the rest."""
    case = LaneCase("lane_window_split", 30)
    generator = case.generator
    tails = [random_bytes(generator, length) for length in (4, 7, 12, 16)]
    heads = [random_bytes(generator, length) for length in (5, 6, 10, 16)]
    case.load(tails + heads + random_literals(generator, 40))
    for tail, head, gap in zip(tails, heads, (0, 2, 9, 40)):
        case.segment(random_bytes(generator, 25) + tail, single=len(tail) % 2 == 1)
        flow = case.flow()
        case.transfers.append(Transfer(head[:1], flow, True, gap=gap))
        case.drain()
        rest = head[1:] + random_bytes(generator, 21)
        case.transfers += [Transfer(rest[position:position + 2], flow, last=position + 2 >= len(rest))
                           for position in range(0, len(rest), 2)]
    return case


def case_lane_window_banks():
    """Bytes that keep one bank's queue full, with a Bloom filter dense enough that most positions hit."""
    case = LaneCase("lane_window_banks", 31)
    case.random_bloom(0.3)
    for bank in range(8):
        case.segment(loaded_bytes(case.generator, 96, bank), pairs=True)
    return case


LANE_CASES = [case_lane_conflicts, case_lane_merge, case_lane_segments, case_lane_order, case_lane_drain,
              case_lane_hold, case_lane_window_tail, case_lane_window_lead, case_lane_window_drain,
              case_lane_window_split, case_lane_window_banks]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    for make in CLUSTER_CASES + LANE_CASES:
        if arguments.names and make.__name__[len("case_"):] not in arguments.names:
            continue
        case = make()
        expected = case.write(arguments.out)
        print(f"{case.name}: {len(expected)} expected beats")


if __name__ == "__main__":
    main()
