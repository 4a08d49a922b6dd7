#!/usr/bin/env python3

import argparse
import fnmatch
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_targets import NOT_COUNTED, read_def  # noqa: E402


def logic_instances(design):
    # Fillers, decaps and taps are rebuilt around every edit and are not instances of the
    # netlist, so they are left out of both the count and the share.
    return {component["name"]: component for component in design["components"]
            if not NOT_COUNTED.match(component["master"])}


def move_um(before, after):
    return abs(after["x"] - before["x"]) + abs(after["y"] - before["y"])


def main():
    parser = argparse.ArgumentParser(description="Instances that an ECO added, removed, resized or moved.")
    parser.add_argument("level")
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--max-share", type=float, default=4.0, help="percent of the base instances")
    parser.add_argument("--max-move", type=float, default=10.0, help="um, as |dx| + |dy|")
    parser.add_argument("--fixed", default="fakeram_*,lma_lane", help="masters that must not change at all")
    parser.add_argument("--list", help="file for every touched instance")
    args = parser.parse_args()

    base = logic_instances(read_def(args.base_def))
    eco = logic_instances(read_def(args.eco_def))
    if not base or not eco:
        print("FAIL %s: no instances read from %s" % (args.level, args.base_def if not base else args.eco_def))
        return 1
    fixed = args.fixed.split(",")

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized = sorted(name for name in set(base) & set(eco) if base[name]["master"] != eco[name]["master"])
    moved = {}
    for name in set(base) & set(eco):
        before, after = base[name], eco[name]
        if before["x"] is None or after["x"] is None:
            continue
        if (before["x"], before["y"], before["orient"]) != (after["x"], after["y"], after["orient"]):
            moved[name] = move_um(before, after)
    touched = set(added) | set(removed) | set(resized) | set(moved)
    share = 100.0 * len(touched) / len(base)
    largest = max(moved.items(), key=lambda item: item[1], default=("-", 0.0))

    failures = []
    if share > args.max_share:
        failures.append("touched share %.2f%% over %.1f%%" % (share, args.max_share))
    if largest[1] > args.max_move:
        failures.append("%s moved %.2f um, over %.1f um" % (largest[0], largest[1], args.max_move))
    for name in sorted((set(removed) | set(resized) | set(moved))):
        master = base[name]["master"]
        if any(fnmatch.fnmatch(master, pattern) for pattern in fixed):
            failures.append("%s (%s) changed, and %s must stay" % (name, master, master))
    unplaced = [name for name in added if eco[name]["x"] is None]
    if unplaced:
        failures.append("%d added instances are not placed (first %s)" % (len(unplaced), unplaced[0]))

    kinds = Counter(eco[name]["master"] for name in added)
    print("%s base instances      %d" % (args.level, len(base)))
    print("%s ECO instances       %d" % (args.level, len(eco)))
    print("%s added               %d  %s" % (args.level, len(added),
                                            ", ".join("%s %d" % item for item in kinds.most_common(6))))
    print("%s removed             %d" % (args.level, len(removed)))
    print("%s resized             %d" % (args.level, len(resized)))
    print("%s moved               %d" % (args.level, len(moved)))
    print("%s touched             %d (%.2f%% of base, limit %.1f%%)" % (args.level, len(touched), share, args.max_share))
    print("%s largest move        %.2f um (%s, limit %.1f um)" % (args.level, largest[1], largest[0], args.max_move))

    if args.list:
        with open(args.list, "w") as stream:
            for name in added:
                stream.write("added %s %s\n" % (name, eco[name]["master"]))
            for name in removed:
                stream.write("removed %s %s\n" % (name, base[name]["master"]))
            for name in resized:
                stream.write("resized %s %s %s\n" % (name, base[name]["master"], eco[name]["master"]))
            for name, distance in sorted(moved.items()):
                stream.write("moved %s %.3f\n" % (name, distance))

    for failure in failures:
        print("FAIL %s: %s" % (args.level, failure))
    if failures:
        return 1
    print("PASS %s ECO touch" % args.level)
    return 0


if __name__ == "__main__":
    sys.exit(main())
