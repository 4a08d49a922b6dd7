import filecmp
import pathlib
import random
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import h3_gen  # noqa: E402
import lma_packets as packets  # noqa: E402
from lma_hash import bloom_hash, bloom_hits, bloom_probe, set_addresses  # noqa: E402
from lma_loader import SETS, class_window, load, place, random_literals  # noqa: E402
from lma_model import Tables, apply_packet, parse_stream, positions_by_epoch, simulate  # noqa: E402


# COMMON STEPS

def reports(expected):
    """Report beats as dicts, read-back beats left out."""
    found = []
    for tdata, tuser, _ in expected:
        if tuser & 1:
            continue
        mask = (tdata >> 32) & 0xFF
        found.append({
            "flow": tdata & 0xFFFF,
            "offset": (tdata >> 16) & 0xFFFF,
            "mask": mask,
            "choice": (tdata >> 42) & 1,
            "lane": (tdata >> 43) & 3,
            "rules": sorted((tuser >> (11 * index + 1)) & 0x7FF for index in range(8) if (mask >> index) & 1),
        })
    return found


def occurrences(case):
    """Every (lane, flow, offset, rule) at which a loaded literal lies wholly inside a segment."""
    segments, _, _ = parse_stream(case.beats)
    found = set()
    for segment in segments:
        data = bytes(segment.data)
        for rule, literal in zip(case.rules, case.literals):
            start = data.find(literal)
            while start >= 0:
                found.add((segment.lane, segment.flow, start, rule))
                start = data.find(literal, start + 1)
    return found


def reported(expected):
    found = []
    for report in reports(expected):
        for rule in report["rules"]:
            found.append((report["lane"], report["flow"], report["offset"], rule))
    return found


def epochs(beats):
    segments, _, barriers = parse_stream(beats)
    groups = positions_by_epoch(segments, barriers)
    return {(segment.lane, position): epoch
            for (epoch, _), members in groups.items() for segment, position in members}


# LOADER

def test_random_sets_all_placed():
    for trial in range(20):
        literals = random_literals(random.Random(1000 + trial), 2048)
        result = load(literals)
        assert result.unplaced == [], f"set {trial}: {len(result.unplaced)} unplaced"
        ways = {(spot.half, spot.set, spot.way) for spot in result.placements.values()}
        assert len(ways) == 2048


def test_seventeen_sharing_a_window():
    literals = [b"sharedwd" + bytes([index]) for index in range(17)]
    literals += random_literals(random.Random(7), 100)
    result = load(literals)
    assert len(result.unplaced) == 1
    assert result.unplaced[0] < 17


def gf2_solve(columns, target):
    """Subset of columns (as a bit mask) whose XOR is target, or None."""
    basis = {}
    for index, column in enumerate(columns):
        vector, combination = column, 1 << index
        while vector:
            top = vector.bit_length() - 1
            if top not in basis:
                basis[top] = (vector, combination)
                break
            vector ^= basis[top][0]
            combination ^= basis[top][1]
    vector, combination = target, 0
    while vector:
        top = vector.bit_length() - 1
        if top not in basis:
            return None
        vector ^= basis[top][0]
        combination ^= basis[top][1]
    return combination


def swapped_window(window):
    """A class 8 window whose choice 0 and choice 1 sets are those of window, swapped, with seeds 0."""
    names = ["h0c0", "h0c1", "h1c0", "h1c1"]
    partner = {"h0c0": "h0c1", "h0c1": "h0c0", "h1c0": "h1c1", "h1c1": "h1c0"}
    plain = set_addresses(window, (0, 0))
    columns = []
    for bit in range(64):
        column = 0
        for slot, name in enumerate(names):
            column |= h3_gen.SET[name]["rows"][bit] << (8 * slot)
        columns.append(column)
    target = 0
    for slot, name in enumerate(names):
        half, choice = int(partner[name][1]), int(partner[name][3])
        wanted = plain[half, choice]
        table = h3_gen.SET[name]
        offset = table["constant"] ^ table["rows"][65]
        target |= (wanted ^ offset) << (8 * slot)
    solution = gf2_solve(columns, target)
    assert solution is not None
    return solution.to_bytes(8, "little")


def test_seed_retry_places_a_set_that_fails_with_seeds_zero():
    first = b"retry-me"
    second = swapped_window(first)
    assert second != first
    a = set_addresses(first, (0, 0))
    b = set_addresses(second, (0, 0))
    assert {a[h, c] for h, c in a if h == 0} == {b[h, c] for h, c in b if h == 0}
    literals = [first + bytes([index]) for index in range(10)] + [second + bytes([index]) for index in range(10)]
    windows = [class_window(literal) for literal in literals]

    _, unplaced = place(windows, (0, 0))
    assert len(unplaced) == 4

    result = load(literals)
    assert result.attempts[0] == ((0, 0), 4)
    assert len(result.attempts) >= 2
    assert result.unplaced == []
    assert result.seeds != (0, 0)


def test_choice_one_recorded_for_overflow():
    literals = [b"seed" + bytes([ord("a") + index]) for index in range(9)]
    result = load(literals)
    assert [result.placements[index].choice for index in range(9)] == [0] * 8 + [1]
    assert all(spot.set < SETS for spot in result.placements.values())


# PACKETS

def test_header_round_trip():
    generator = random.Random(3)
    for _ in range(200):
        fields = {"opcode": generator.randrange(16), "lane_mask": generator.randrange(16),
                  "count": generator.randint(1, 2048), "tag": generator.randrange(1 << 16),
                  "address": generator.randrange(2048)}
        word = packets.header(fields["opcode"], fields["address"], fields["count"], fields["tag"],
                              fields["lane_mask"])
        assert (word >> 43) & 0x1FFF == 0
        assert (word >> 11) & 0x1F == 0
        assert packets.decode_header(word) == fields


def test_write_then_read_round_trip():
    tables = Tables()
    generator = random.Random(4)
    bloom = [generator.getrandbits(64) for _ in range(3)]
    data = [generator.getrandbits(128) for _ in range(2)]
    meta = [generator.getrandbits(64) for _ in range(2)]
    apply_packet(tables, packets.write_packet(packets.BLOOM_WR, 2046, bloom, lane_mask=0x6))
    apply_packet(tables, packets.write_packet(packets.BYTES_WR, 100, data))
    apply_packet(tables, packets.write_packet(packets.META_WR, 511, meta))
    apply_packet(tables, packets.seed_write(0x12, 0x34))

    out = apply_packet(tables, packets.read_packet(packets.BLOOM_RD, 2046, 3, lane_mask=0x4, tag=9))
    assert [beat[0] for beat in out[1:]] == bloom
    assert [beat[2] for beat in out] == [False, False, False, True]
    assert all(beat[1] == 1 for beat in out)
    assert packets.decode_header(out[0][0])["tag"] == 9
    out = apply_packet(tables, packets.read_packet(packets.BYTES_RD, 100, 2))
    assert [beat[0] for beat in out[1:]] == [data[0] & packets.MASK64, data[0] >> 64,
                                            data[1] & packets.MASK64, data[1] >> 64]
    out = apply_packet(tables, packets.read_packet(packets.META_RD, 511, 2))
    assert [beat[0] for beat in out[1:]] == meta
    out = apply_packet(tables, packets.seed_read())
    assert out[1][0] == 0x3412
    assert tables.bloom[0][2046] is None


def test_config_beats_mark_and_last():
    beats = packets.config_beats(packets.write_packet(packets.BYTES_WR, 0, [1, 2, 3]))
    assert len(beats) == 7
    assert all(beat.tuser & packets.MARK for beat in beats)
    assert [beat.tlast for beat in beats] == [False] * 6 + [True]


# BARRIER

def test_open_segment_positions_split_at_sixteen_bytes():
    beats = packets.segment_beats(0, 5, bytes(range(24)), last=False)
    beats += packets.config_beats(packets.seed_write(0, 0))
    beats += packets.segment_beats(0, 5, bytes(8))
    epoch = epochs(beats)
    assert [epoch[0, position] for position in range(32)] == [0] * 9 + [1] * 23


def test_closed_segment_is_wholly_before():
    beats = packets.segment_beats(1, 6, bytes(20))
    beats += packets.config_beats(packets.seed_write(0, 0))
    assert set(epochs(beats).values()) == {0}


def test_other_lane_beats_do_not_move_positions():
    beats = packets.segment_beats(2, 7, bytes(8), last=False)
    beats += packets.segment_beats(3, 8, bytes(64))
    beats += packets.segment_beats(2, 7, bytes(8), last=False)
    beats += packets.config_beats(packets.seed_write(0, 0))
    beats += packets.segment_beats(2, 7, bytes(8))
    epoch = epochs(beats)
    assert [epoch[2, position] for position in range(24)] == [0] + [1] * 23
    assert {epoch[3, position] for position in range(64)} == {0}


def test_report_follows_the_barrier():
    case = gen_cases.ClusterCase("barrier_example", 30)
    case.load([b"boundary"] + random_literals(random.Random(5), 8))
    spot = case.placement(b"boundary")
    address = spot.half * 256 + spot.set
    cleared = case.tables.meta[address] & ~(0xFFFF << (16 * spot.way))
    prefix = bytes(8)
    case.send(packets.segment_beats(0, 1, prefix + b"boundary" + bytes(8), last=False))
    case.send(packets.segment_beats(1, 2, b"boundary" + bytes(7), last=False))
    case.config(packets.write_packet(packets.META_WR, address, [cleared]))
    case.send(packets.segment_beats(0, 1, bytes(8)))
    case.send(packets.segment_beats(1, 2, bytes(8)))
    expected, _ = simulate(case.beats)
    assert [(report["lane"], report["offset"]) for report in reports(expected)] == [(0, 8)]


def test_data_beat_inside_packet_is_an_error():
    beats = packets.config_beats(packets.write_packet(packets.META_WR, 0, [0, 0]))
    beats.insert(1, packets.data_beat(0, 1, b"abcd", True))
    with pytest.raises(ValueError):
        parse_stream(beats)


# CASES

def test_duplicate_reports_once_per_occurrence():
    case = gen_cases.case_duplicate()
    literal = case.literals[0]
    address, i0, i1 = bloom_probe(literal)
    assert bloom_hits(case.tables.bloom[0][address], i0, i1) == 3
    sets = set_addresses(literal, case.result.seeds)
    assert sets[0, 0] == sets[0, 1]
    assert case.placement(literal).half == 0
    expected, _ = simulate(case.beats)
    found = [report for report in reports(expected) if 0 in report["rules"]]
    assert [(report["lane"], report["offset"]) for report in found] == [(0, 10), (0, 34), (1, 0)]


def test_multimatch_one_beat_three_rules():
    case = gen_cases.case_multimatch()
    expected, _ = simulate(case.beats)
    found = {(report["lane"], report["offset"]): report["rules"] for report in reports(expected)}
    assert found[3, 5] == [0, 1, 2]
    assert found[3, 3] == [0, 1]
    assert found[2, 0] == [0]
    assert len(reports(expected)) == 3


@pytest.mark.parametrize("make", [gen_cases.case_workload, gen_cases.case_backpressure, gen_cases.case_reset,
                                  gen_cases.case_contiguous, gen_cases.case_zeros, gen_cases.case_segments,
                                  gen_cases.case_gap16, gen_cases.case_multimatch, gen_cases.case_duplicate,
                                  gen_cases.case_window_tail, gen_cases.case_window_lead, gen_cases.case_overrun])
def test_every_occurrence_reported_once(make):
    case = make()
    expected, _ = simulate(case.beats)
    found = reported(expected)
    assert len(found) == len(set(found))
    assert set(found) == occurrences(case)


def test_straddling_literal_reported_only_without_the_reset():
    case = gen_cases.case_reset_straddle()
    closed = {beat.tuser & 0xFFFF for beat in case.prelude if beat.tlast}
    flows = {beat.tuser & 0xFFFF for beat in case.prelude} - closed
    after = [report for report in reports(simulate(case.beats)[0]) if report["flow"] in flows]
    joined = [report for report in reports(simulate(case.load_beats + case.prelude + case.beats[len(case.load_beats):])[0])
              if report["flow"] in flows]
    assert after == []
    assert [report["offset"] for report in joined] == [30] * 4


# GENERATED FILES

def test_package_is_current():
    assert h3_gen.PACKAGE.read_text() == h3_gen.package_text()


def test_package_matches_model(tmp_path):
    iverilog = shutil.which("iverilog")
    assert iverilog, "iverilog is needed to check the hash package"
    generator = random.Random(8)
    lines = ["module tb;", "  import lma_h3_pkg::*;", "  initial begin"]
    expected = []
    for index in range(60):
        klass = (4, 6, 8)[index % 3]
        window = bytes(generator.getrandbits(8) for _ in range(klass)) if index >= 3 else bytes(klass)
        value = int.from_bytes(window, "little")
        code = {4: 0, 6: 1, 8: 2}[klass]
        key = f"{{2'd{code}, 64'h{value:x}}}"
        lines.append(f"    $display(\"%h %h %h %h %h\", bloom_hash{klass}({8 * klass}'h{value:x}), "
                     f"set_hash_h0c0({key}), set_hash_h0c1({key}), set_hash_h1c0({key}), set_hash_h1c1({key}));")
        sets = set_addresses(window, (0, 0))
        expected.append(f"{bloom_hash(window):06x} {sets[0, 0]:02x} {sets[0, 1]:02x} {sets[1, 0]:02x} {sets[1, 1]:02x}")
    lines += ["  end", "endmodule"]
    bench = tmp_path / "tb.sv"
    bench.write_text("\n".join(lines) + "\n")
    binary = tmp_path / "tb.vvp"
    subprocess.run([iverilog, "-g2012", "-o", str(binary), str(h3_gen.PACKAGE), str(bench)], check=True)
    run = subprocess.run(["vvp", "-n", str(binary)], check=True, capture_output=True, text=True)
    assert run.stdout.split("\n")[:len(expected)] == expected


def test_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)], check=True,
                   capture_output=True)
    committed = ROOT / "tests" / "cases"
    fresh = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    stored = sorted(path.relative_to(committed) for path in committed.rglob("*")
                    if path.is_file() and path.name != "README.rst")
    assert fresh == stored
    for relative in fresh:
        assert filecmp.cmp(tmp_path / relative, committed / relative, shallow=False), f"{relative} is stale"
