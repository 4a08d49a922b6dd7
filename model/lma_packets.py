from dataclasses import dataclass

BLOOM_WR = 0x1
BLOOM_RD = 0x2
BYTES_WR = 0x3
BYTES_RD = 0x4
META_WR = 0x5
META_RD = 0x6
SEED_WR = 0x7
SEED_RD = 0x8

MARK = 1 << 18
MASK64 = (1 << 64) - 1


@dataclass
class Beat:
    tdata: int
    tkeep: int
    tuser: int
    tlast: bool
    gap: int = 0


# HEADER

def header(opcode, address=0, count=1, tag=0, lane_mask=0):
    assert 1 <= count <= 2048
    return ((opcode & 0xF) << 60 | (lane_mask & 0xF) << 56 | (count - 1) << 32
            | (tag & 0xFFFF) << 16 | (address & 0x7FF))


def decode_header(word):
    return {
        "opcode": (word >> 60) & 0xF,
        "lane_mask": (word >> 56) & 0xF,
        "count": ((word >> 32) & 0x7FF) + 1,
        "tag": (word >> 16) & 0xFFFF,
        "address": word & 0x7FF,
    }


# PACKETS AS WORDS

def write_packet(opcode, address, words, lane_mask=0, tag=0):
    """Header and data words of a write packet; bytes words are 128-bit."""
    data = []
    for word in words:
        if opcode == BYTES_WR:
            data += [word & MASK64, word >> 64]
        else:
            data.append(word)
    count = min(max(len(words), 1), 2048)
    return [header(opcode, address, count, tag, lane_mask)] + data


def read_packet(opcode, address=0, count=1, lane_mask=0, tag=0):
    return [header(opcode, address, count, tag, lane_mask)]


def seed_write(seed0, seed1, tag=0):
    return [header(SEED_WR, tag=tag), (seed1 & 0xFF) << 8 | (seed0 & 0xFF)]


def seed_read(tag=0):
    return [header(SEED_RD, tag=tag)]


# BEATS

def config_beats(words, gap=0):
    beats = []
    for index, word in enumerate(words):
        beats.append(Beat(word, 0xFF, MARK, index == len(words) - 1, gap if index == 0 else 0))
    return beats


def data_beat(lane, flow, chunk, last, gap=0):
    assert 1 <= len(chunk) <= 8
    return Beat(int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, (lane & 3) << 16 | (flow & 0xFFFF),
                last, gap)


def segment_beats(lane, flow, data, sizes=None, last=True):
    """Beats of one segment (or of its first part when last is False), 8 bytes each unless sizes says otherwise."""
    beats = []
    position = 0
    index = 0
    while position < len(data):
        size = 8 if sizes is None else sizes[index % len(sizes)]
        chunk = data[position:position + size]
        position += len(chunk)
        index += 1
        beats.append(data_beat(lane, flow, chunk, last and position == len(data)))
    return beats


def beat_bytes(beat):
    count = 0
    while count < 8 and (beat.tkeep >> count) & 1:
        count += 1
    if beat.tkeep != (1 << count) - 1 or count == 0:
        raise ValueError(f"tkeep {beat.tkeep:02x} is not contiguous from bit 0")
    return beat.tdata.to_bytes(8, "little")[:count]
