#!/usr/bin/env python3
import argparse
import random
from collections import Counter
from dataclasses import dataclass, field

from lma_hash import bloom_probe, choice_bits, class_of_length, set_addresses

WAYS = 4
SETS = 256
MAX_ATTEMPTS = 64
SEED_SEQUENCE = 0x5EED


@dataclass
class Placement:
    half: int
    set: int
    way: int
    choice: int


@dataclass
class LoadResult:
    seeds: tuple
    placements: dict                      # literal index -> Placement
    unplaced: list
    attempts: list = field(default_factory=list)   # (seeds, unplaced count) per attempt


def class_window(literal):
    return bytes(literal[:class_of_length(len(literal))])


# MATCHING

def literal_options(window, seeds):
    """Distinct (node, choice) places of a class window, choice 0 of both halves first."""
    addresses = set_addresses(window, seeds)
    options = []
    for choice in range(2):
        for half in range(2):
            node = half * SETS + addresses[half, choice]
            if all(node != known for known, _ in options):
                options.append((node, choice))
    return options


def augment(start, options, assigned, occupants):
    parent = {}
    queue = [start]
    for literal in queue:
        for node, choice in options[literal]:
            if node in parent:
                continue
            parent[node] = (literal, choice)
            if len(occupants[node]) < WAYS:
                move_along(node, parent, assigned, occupants)
                return True
            queue.extend(occupants[node])
    return False


def move_along(node, parent, assigned, occupants):
    while True:
        literal, choice = parent[node]
        previous = assigned[literal]
        occupants[node].append(literal)
        assigned[literal] = (node, choice)
        if previous is None:
            return
        occupants[previous[0]].remove(literal)
        node = previous[0]


def place(windows, seeds):
    """Maximum matching of literals to sets; returns (placements, unplaced)."""
    options = [literal_options(window, seeds) for window in windows]
    assigned = [None] * len(windows)
    occupants = [[] for _ in range(2 * SETS)]

    waiting = []
    for literal, places in enumerate(options):
        for node, choice in places:
            if len(occupants[node]) < WAYS:
                occupants[node].append(literal)
                assigned[literal] = (node, choice)
                break
        else:
            waiting.append(literal)

    unplaced = [literal for literal in waiting if not augment(literal, options, assigned, occupants)]

    placements = {}
    for node, members in enumerate(occupants):
        for way, literal in enumerate(sorted(members)):
            placements[literal] = Placement(node // SETS, node % SETS, way, assigned[literal][1])
    return placements, unplaced


# SEED RETRY

def least_unplaced(windows):
    """Literals that no seed can place: more than 16 sharing one class window."""
    counts = Counter(windows)
    return sum(max(0, count - 2 * 2 * WAYS) for count in counts.values())


def seed_sequence():
    generator = random.Random(SEED_SEQUENCE)
    yield (0, 0)
    while True:
        yield (generator.getrandbits(8), generator.getrandbits(8))


def load(literals, max_attempts=MAX_ATTEMPTS, first_seeds=None):
    """Place every literal, retrying with other seeds while some are left over."""
    windows = [class_window(literal) for literal in literals]
    bound = least_unplaced(windows)
    best = None
    attempts = []
    seeds_iterator = seed_sequence()
    for attempt in range(max_attempts):
        seeds = next(seeds_iterator)
        if attempt == 0 and first_seeds is not None:
            seeds = first_seeds
        placements, unplaced = place(windows, seeds)
        attempts.append((seeds, len(unplaced)))
        if best is None or len(unplaced) < len(best.unplaced):
            best = LoadResult(seeds, placements, unplaced)
        if len(unplaced) <= bound:
            break
    best.attempts = attempts
    return best


# TABLE WORDS

def meta_field(literal, rule):
    return 1 << 15 | (len(literal) - 1) << 11 | (rule & 0x7FF)


def table_words(literals, rules, result):
    """Bloom, metadata and bytes words of a load, as dicts keyed by address."""
    bloom = {}
    meta = {}
    data = {}
    for index, spot in result.placements.items():
        literal = literals[index]
        address, i0, i1 = bloom_probe(class_window(literal))
        bloom[address] = bloom.get(address, 0) | choice_bits(i0, i1, spot.choice)
        meta_address = spot.half * SETS + spot.set
        meta[meta_address] = meta.get(meta_address, 0) | meta_field(literal, rules[index]) << (16 * spot.way)
        data[spot.half * 1024 + spot.way * SETS + spot.set] = int.from_bytes(literal.ljust(16, b"\0"), "little")
    return bloom, meta, data


# STATISTICS

def random_literals(generator, count):
    literals = set()
    while len(literals) < count:
        length = generator.randint(4, 16)
        literals.add(bytes(generator.getrandbits(8) for _ in range(length)))
    return sorted(literals)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=100)
    parser.add_argument("--literals", type=int, default=2048)
    arguments = parser.parse_args()

    first_pass = 0
    with_retry = 0
    attempts_used = Counter()
    for trial in range(arguments.trials):
        literals = random_literals(random.Random(trial), arguments.literals)
        result = load(literals)
        first_pass += result.attempts[0][1] == 0
        with_retry += not result.unplaced
        attempts_used[len(result.attempts)] += 1
        if result.unplaced:
            print(f"trial {trial}: {len(result.unplaced)} unplaced after {len(result.attempts)} attempts")
    print(f"{arguments.trials} sets of {arguments.literals} literals")
    print(f"all placed with seeds 0:   {first_pass}")
    print(f"all placed with seed retry: {with_retry}")
    print("attempts used: " + ", ".join(f"{count} in {sets} sets" for count, sets in sorted(attempts_used.items())))


if __name__ == "__main__":
    main()
