import bisect
import copy
from dataclasses import dataclass, field

import lma_packets as packets
from lma_hash import CLASS_BYTES, CLASS_CODE, bloom_hits, bloom_probe, set_addresses
from lma_loader import table_words
from lma_packets import MASK64, beat_bytes

LANES = 4
CONTEXT_BYTES = 16


class UndefinedRead(Exception):
    pass


# TABLES

@dataclass
class Tables:
    bloom: list = field(default_factory=lambda: [[None] * 2048 for _ in range(LANES)])
    meta: list = field(default_factory=lambda: [None] * 512)
    data: list = field(default_factory=lambda: [None] * 2048)   # {half, way, set}
    seeds: list = field(default_factory=lambda: [None, None])

    def defined(self, value, what):
        if value is None:
            raise UndefinedRead(f"{what} read before it was written")
        return value


def tables_from_load(literals, rules, result, lanes=LANES):
    """Tables as the loader would write them, with every Bloom and metadata word defined."""
    bloom, meta, data = table_words(literals, rules, result)
    tables = Tables()
    for lane in range(lanes):
        tables.bloom[lane] = [bloom.get(address, 0) for address in range(2048)]
    tables.meta = [meta.get(address, 0) for address in range(512)]
    for address, word in data.items():
        tables.data[address] = word
    tables.seeds = list(result.seeds)
    return tables


# CONFIGURATION PACKETS

def readback_beats(words):
    return [(word, 1, index == len(words) - 1) for index, word in enumerate(words)]


def apply_packet(tables, words):
    """Apply one configuration packet; returns its read-back beats as (tdata, tuser, tlast)."""
    head = packets.decode_header(words[0])
    opcode = head["opcode"]
    address = head["address"]
    data = words[1:]

    if opcode == packets.BLOOM_WR:
        for index, word in enumerate(data):
            for lane in range(LANES):
                if (head["lane_mask"] >> lane) & 1:
                    tables.bloom[lane][(address + index) & 0x7FF] = word
        return []
    if opcode == packets.BYTES_WR:
        for index in range(len(data) // 2):
            tables.data[(address + index) & 0x7FF] = data[2 * index] | data[2 * index + 1] << 64
        return []
    if opcode == packets.META_WR:
        for index, word in enumerate(data):
            tables.meta[(address + index) & 0x1FF] = word
        return []
    if opcode == packets.SEED_WR:
        for word in data:
            tables.seeds = [word & 0xFF, (word >> 8) & 0xFF]
        return []

    out = [words[0]]
    count = head["count"]
    if opcode == packets.BLOOM_RD:
        mask = head["lane_mask"]
        lane = (mask & -mask).bit_length() - 1 if mask else 0
        for index in range(count):
            out.append(tables.defined(tables.bloom[lane][(address + index) & 0x7FF], "Bloom word"))
    elif opcode == packets.BYTES_RD:
        for index in range(count):
            word = tables.defined(tables.data[(address + index) & 0x7FF], "bytes word")
            out += [word & MASK64, word >> 64]
    elif opcode == packets.META_RD:
        for index in range(count):
            out.append(tables.defined(tables.meta[(address + index) & 0x1FF], "metadata word"))
    elif opcode == packets.SEED_RD:
        seed0 = tables.defined(tables.seeds[0], "seed")
        out.append(tables.seeds[1] << 8 | seed0)
    else:
        return []
    return readback_beats(out)


# LOOKUPS

def compare_half(tables, half, set_address, klass, context):
    """Matching ways of one set as a list of (way, rule)."""
    meta = tables.defined(tables.meta[half * 256 + set_address], "metadata word")
    matches = []
    for way in range(4):
        entry = (meta >> (16 * way)) & 0xFFFF
        length = ((entry >> 11) & 0xF) + 1
        if not entry >> 15:
            continue
        length_class = 8 if length >= 8 else 6 if length >= 6 else 4
        if length_class != klass or length > len(context):
            continue
        stored = tables.defined(tables.data[half * 1024 + way * 256 + set_address], "bytes word")
        if stored.to_bytes(16, "little")[:length] == context[:length]:
            matches.append((way, entry & 0x7FF))
    return matches


def report_beat(flow, offset, klass, choice, lane, matches):
    mask = 0
    rules = 0
    for half, way, rule in matches:
        index = 4 * half + way
        mask |= 1 << index
        rules |= rule << (11 * index)
    tdata = (flow | (offset & 0xFFFF) << 16 | mask << 32 | CLASS_CODE[klass] << 40 | choice << 42
             | lane << 43)
    return (tdata, rules << 1, True)


def candidate_reports(tables, lane, flow, offset, klass, context, hits):
    """Report beats of one candidate, choice 0 lookup first."""
    window = context[:klass]
    addresses = set_addresses(window, [tables.defined(seed, "seed") for seed in tables.seeds])
    reports = []
    first_sets = None
    for choice in range(2):
        if not (hits >> choice) & 1:
            continue
        matches = []
        for half in range(2):
            set_address = addresses[half, choice]
            if first_sets is not None and first_sets[half] == set_address:
                continue
            matches += [(half, way, rule) for way, rule in compare_half(tables, half, set_address, klass, context)]
        if first_sets is None:
            first_sets = [addresses[0, choice], addresses[1, choice]]
        if matches:
            reports.append(report_beat(flow, offset, klass, choice, lane, matches))
    return reports


def probe(bloom, window):
    address, i0, i1 = bloom_probe(window)
    if bloom[address] is None:
        raise UndefinedRead("Bloom word read before it was written")
    return bloom_hits(bloom[address], i0, i1)


# SEGMENTS AND BARRIERS

@dataclass
class Segment:
    lane: int
    flow: int
    data: bytearray = field(default_factory=bytearray)
    arrival: list = field(default_factory=list)   # stream index of each byte
    closed: bool = False


def completion(segment, position):
    """Stream index after which a position is fixed, or None if it never is."""
    if position + CONTEXT_BYTES <= len(segment.data):
        return segment.arrival[position + CONTEXT_BYTES - 1]
    if segment.closed:
        return segment.arrival[-1]
    return None


def positions_by_epoch(segments, barriers):
    """Group (segment, position) by the number of barriers each position comes after."""
    groups = {}
    for segment in segments:
        for position in range(len(segment.data)):
            index = completion(segment, position)
            if index is None:
                continue
            epoch = bisect.bisect_left(barriers, index)
            groups.setdefault((epoch, segment.lane), []).append((segment, position))
    return groups


def context_of(segment, position):
    return bytes(segment.data[position:position + CONTEXT_BYTES])


# STREAM

def parse_stream(beats):
    """Split an input beat list into segments and configuration packets."""
    segments = []
    open_segments = [None] * LANES
    packet_list = []
    barriers = []
    packet = None
    for index, beat in enumerate(beats):
        if beat.tuser & packets.MARK:
            if packet is None:
                packet = []
                barriers.append(index)
            packet.append(beat.tdata)
            if beat.tlast:
                packet_list.append(packet)
                packet = None
            continue
        if packet is not None:
            raise ValueError(f"data beat {index} inside a configuration packet")
        lane = (beat.tuser >> 16) & 3
        flow = beat.tuser & 0xFFFF
        segment = open_segments[lane]
        if segment is None:
            segment = Segment(lane, flow)
            segments.append(segment)
            open_segments[lane] = segment
        elif segment.flow != flow:
            raise ValueError(f"beat {index} changes the flow ID inside a segment")
        chunk = beat_bytes(beat)
        segment.data += chunk
        segment.arrival += [index] * len(chunk)
        if beat.tlast:
            segment.closed = True
            open_segments[lane] = None
    if packet is not None:
        packet_list.append(packet)
    return segments, packet_list, barriers


def position_reports(tables, segment, position):
    reports = []
    bloom = tables.bloom[segment.lane]
    context = context_of(segment, position)
    for klass in CLASS_BYTES:
        if position + klass > len(segment.data):
            continue
        hits = probe(bloom, context[:klass])
        if hits:
            reports += candidate_reports(tables, segment.lane, segment.flow, position, klass, context, hits)
    return reports


def simulate(beats, tables=None):
    """Expected output beats, as (tdata, tuser, tlast), and the final tables."""
    tables = copy.deepcopy(tables) if tables is not None else Tables()
    segments, packet_list, barriers = parse_stream(beats)
    groups = positions_by_epoch(segments, barriers)
    out = []
    for epoch in range(len(packet_list) + 1):
        for lane in range(LANES):
            for segment, position in groups.get((epoch, lane), []):
                out += position_reports(tables, segment, position)
        if epoch < len(packet_list):
            out += apply_packet(tables, packet_list[epoch])
    return out, tables


# LANE CANDIDATES

@dataclass
class Transfer:
    data: bytes = b""
    flow: int = 0
    first: bool = False
    last: bool = False
    drain: bool = False
    gap: int = 0


def parse_transfers(transfers):
    segments = []
    markers = []
    segment = None
    for index, transfer in enumerate(transfers):
        if transfer.drain:
            markers.append(index)
            continue
        if transfer.first:
            if segment is not None and not segment.closed:
                raise ValueError(f"transfer {index} starts a segment inside another")
            segment = Segment(0, transfer.flow)
            segments.append(segment)
        elif segment is None or segment.closed:
            raise ValueError(f"transfer {index} continues no open segment")
        assert 1 <= len(transfer.data) <= 2
        segment.data += transfer.data
        segment.arrival += [index] * len(transfer.data)
        segment.closed = transfer.last
    return segments, markers


def lane_candidates(transfers, bloom):
    """Expected lane outputs in order: candidate dicts and drain markers ({'drain': True})."""
    segments, markers = parse_transfers(transfers)
    groups = positions_by_epoch(segments, markers)
    out = []
    for epoch in range(len(markers) + 1):
        for segment, position in groups.get((epoch, 0), []):
            context = context_of(segment, position)
            for klass in CLASS_BYTES:
                if position + klass > len(segment.data):
                    continue
                hits = probe(bloom, context[:klass])
                if hits:
                    out.append({"drain": False, "hits": hits, "class": CLASS_CODE[klass],
                                "length": len(context), "offset": position & 0xFFFF, "flow": segment.flow,
                                "context": context})
        if epoch < len(markers):
            out.append({"drain": True})
    return out
