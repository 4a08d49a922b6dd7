#!/usr/bin/env python3
import argparse
import random

from lma_hash import CLASS_BYTES, bloom_fields, bloom_hash

BANKS = 8
BEAT_FIFO_DEPTH = 8
LANE_READY_SLACK = 4


# PROBE GROUPS

def group_histograms(data):
    """Per-bank entry counts of each group of two positions, after merging equal bank and word."""
    groups = []
    for start in range(0, len(data) - 16, 2):
        targets = set()
        for position in (start, start + 1):
            for klass in CLASS_BYTES:
                bank, word, _, _ = bloom_fields(bloom_hash(data[position:position + klass]))
                targets.add((bank, word))
        histogram = [0] * BANKS
        for bank, _ in targets:
            histogram[bank] += 1
        groups.append(histogram)
    return groups


# ONE LANE

class Lane:
    def __init__(self, groups, depth):
        self.groups = groups
        self.depth = depth
        self.next_group = 0
        self.occupancy = [0] * BANKS
        self.stalls = 0
        self.peak = 0

    def step(self, bytes_ready=True):
        """One cycle; returns the bytes taken (0 or 2)."""
        histogram = self.groups[self.next_group % len(self.groups)]
        # The stall is decided from the occupancy registered at the start of the
        # cycle, so the read that leaves each queue in this cycle is not counted.
        accept = bytes_ready and all(self.occupancy[bank] + histogram[bank] <= self.depth for bank in range(BANKS))
        if bytes_ready and not accept:
            self.stalls += 1
        for bank in range(BANKS):
            if self.occupancy[bank]:
                self.occupancy[bank] -= 1
            if accept:
                self.occupancy[bank] += histogram[bank]
        self.peak = max(self.peak, max(self.occupancy))
        if accept:
            self.next_group += 1
            return 2
        return 0


def lane_rate(groups, depth, cycles):
    lane = Lane(groups, depth)
    taken = sum(lane.step() for _ in range(cycles))
    return taken / cycles, lane.stalls / cycles, lane.peak


# FOUR LANES

def cluster_rate(lane_groups, depth, cycles):
    """Four lanes behind one 8-byte input; the source sends to the next lane whose registered ready is high."""
    lanes = [Lane(groups, depth) for groups in lane_groups]
    fifo = [0] * len(lanes)                      # bytes waiting per lane
    ready = [True] * len(lanes)
    turn = 0
    taken = 0
    for _ in range(cycles):
        for offset in range(len(lanes)):
            lane = (turn + offset) % len(lanes)
            if ready[lane]:
                fifo[lane] += 8
                turn = lane + 1
                break
        for lane, unit in enumerate(lanes):
            took = unit.step(fifo[lane] >= 2)
            fifo[lane] -= took
            taken += took
        ready = [(BEAT_FIFO_DEPTH - LANE_READY_SLACK) * 8 >= level for level in fifo]
    return taken / cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    streams = [bytes(generator.getrandbits(8) for _ in range(2 * arguments.cycles + 64)) for _ in range(4)]
    lane_groups = [group_histograms(stream) for stream in streams]

    print(f"random bytes, {arguments.cycles} cycles")
    print(" D   lane B/cycle   lane stall   peak fill   cluster B/cycle")
    for depth in range(6, 13):
        rate, stall, peak = lane_rate(lane_groups[0], depth, arguments.cycles)
        total = cluster_rate(lane_groups, depth, arguments.cycles)
        print(f"{depth:2d}   {rate:12.3f}   {stall:10.3f}   {peak:9d}   {total:15.3f}")


if __name__ == "__main__":
    main()
