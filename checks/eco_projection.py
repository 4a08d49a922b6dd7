#!/usr/bin/env python3

import argparse
import sys

PLAN_PCT = 2.0
ALLOWANCE_PCT = 4.0
LEVELS = ("lane", "cluster")


def read_lists(paths):
    instances = {}
    slew = {level: set() for level in LEVELS}
    hold = {level: set() for level in LEVELS}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 3)
                if words[0] == "instances":
                    instances[words[1]] = int(words[2])
                elif words[0] == "slew":
                    slew[words[2]].add(words[3].strip())
                elif words[0] == "hold" and words[1] == "fast":
                    hold[words[2]].add(words[3].strip())
    return instances, slew, hold


def main():
    parser = argparse.ArgumentParser(description="Instances an ECO to the next stepping's targets would touch, per level.")
    parser.add_argument("lists", nargs="+", help="item lists written by eco_projection.tcl, one a session")
    args = parser.parse_args()

    try:
        instances, slew, hold = read_lists(args.lists)
    except (OSError, IndexError, KeyError, ValueError) as error:
        print(f"eco projection: FAIL, unreadable input: {error}")
        return 1

    # One fix a slow net at any corner and one a failing hold endpoint at FF, each counted once.
    failed = False
    print(f"{'level':8} {'slew nets':>9} {'hold ends':>9} {'touched':>8} {'instances':>9} {'share':>7}  verdict")
    for level in LEVELS:
        if not instances.get(level):
            print(f"{level:8} no instance count in the inputs: FAIL")
            failed = True
            continue
        touched = len(slew[level]) + len(hold[level])
        share = 100.0 * touched / instances[level]
        if share > ALLOWANCE_PCT:
            verdict = f"FAIL, over the ECO's {ALLOWANCE_PCT:g}% allowance"
            failed = True
        elif share > PLAN_PCT:
            verdict = f"PASS, within {ALLOWANCE_PCT:g}% but over the {PLAN_PCT:g}% plan"
        else:
            verdict = f"PASS, within the {PLAN_PCT:g}% plan"
        print(f"{level:8} {len(slew[level]):9d} {len(hold[level]):9d} {touched:8d} {instances[level]:9d} {share:6.2f}%  {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
