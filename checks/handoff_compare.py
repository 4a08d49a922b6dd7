#!/usr/bin/env python3

import argparse
import glob
import hashlib
import json
import os
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
KINDS = {"setup_ps": "setup", "hold_ps": "hold"}
# The timer holds slack in single precision, whose step at 6 ns (shift mode) is 0.5 fs.
SAME_PS = 0.0005
SAME_RELATIVE = 3e-7


def label_of(path, up):
    """REVISION/LEVEL of a hand-off folder, from a path that many levels inside it."""
    parts = os.path.abspath(path).split(os.sep)
    return "/".join(parts[-up - 2:-up])


def figures(args):
    label = label_of(args.timing_dir, 1)
    if not os.path.exists(args.report):
        print("FAIL handoff %s: no sign-off report %s" % (label, args.report))
        return 1
    figures = json.load(open(args.report)).get("figures", {})
    summaries = sorted(glob.glob(os.path.join(args.timing_dir, "*_*.txt")))
    if not summaries:
        print("FAIL handoff %s: no timing summaries in %s" % (label, args.timing_dir))
        return 1

    failures = 0
    for path in summaries:
        mode, corner = os.path.basename(path)[:-4].rsplit("_", 1)
        values = dict(line.split() for line in open(path) if line.strip())
        for key, kind in KINDS.items():
            name = "%s_slack_%s_%s_ns" % (kind, mode, CORNERS[corner])
            if key not in values or name not in figures:
                print("FAIL handoff %s %s %s %s: missing %s" % (label, mode, corner, kind, key if key not in values else name))
                failures += 1
                continue
            handoff = float(values[key])
            signoff = 1000.0 * figures[name]
            verdict = "PASS" if -args.pessimism_ps <= handoff - signoff <= args.tolerance_ps else "FAIL"
            if args.binding and kind == "setup" and (mode, corner) != ("func", "slow"):
                verdict = "NOTE"
            failures += verdict == "FAIL"
            print("%s handoff %s %s %s %s: %.1f ps, sign-off %.1f ps (%+.1f)" % (verdict, label, mode, corner, kind, handoff,
                                                                         signoff, handoff - signoff))
    return 1 if failures else 0


def read_slacks(path):
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        return {row[0]: dict(zip(header, row)) for row in (line.rstrip("\n").split("\t") for line in stream) if row[0]}


def difference(number, pin, column):
    """number minus pin in ps, 0.0 within the timer's precision or where both are the same word (no path),
    None where they disagree on that."""
    try:
        first, second = float(number[column]), float(pin[column])
    except ValueError:
        return 0.0 if number[column] == pin[column] else None
    if first == second or abs(first - second) <= SAME_PS + SAME_RELATIVE * max(abs(first), abs(second)):
        return 0.0
    return first - second


def forms(args):
    label = "%s %s" % (label_of(args.pin, 2), os.path.basename(args.pin).rsplit("_", 1)[0].replace("_", " "))
    for path in (args.pin, args.number):
        if not os.path.exists(path):
            print("FAIL forms %s: no port slacks %s" % (label, path))
            return 1
    pin, number = read_slacks(args.pin), read_slacks(args.number)
    if not pin or set(pin) != set(number):
        print("FAIL forms %s: the two sessions time different ports" % label)
        return 1

    failures = ["%s %s: number %s, reference pin %s" % (port, column, number[port][column], pin[port][column])
                for port in sorted(pin) for column in ("setup", "hold")
                if difference(number[port], pin[port], column) != 0.0]
    if failures:
        print("FAIL forms %s: %d differences, first %s" % (label, len(failures), "; ".join(failures[:3])))
        return 1
    inputs = sum(row["direction"] == "input" for row in pin.values())
    print("PASS forms %s: setup and hold the same at %d inputs and %d outputs" % (label, inputs, len(pin) - inputs))
    return 0


def signed(args):
    """The sign-off run has parasitics at every corner and was run on this layout."""
    missing = [path for path in [os.path.join(args.run, "parasitics", corner + ".spef") for corner in CORNERS.values()]
               + [os.path.join(args.run, "report.json")] if not os.path.exists(path)]
    if missing:
        print("FAIL handoff: no %s; the hand-off needs the sign-off run of this layout" % missing[0])
        return 1
    recorded = json.load(open(os.path.join(args.run, "report.json"))).get("inputs", {}).get(args.layout)
    digest = hashlib.sha256()
    with open(args.layout, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if recorded != digest.hexdigest():
        print("FAIL handoff: %s is not the layout that %s signed off" % (args.layout, args.run))
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hand-off checks against sign-off.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("figures", help="hand-off timing sessions against the sign-off run's slack")
    command.add_argument("timing_dir", help="folder of MODE_CORNER.txt summaries")
    command.add_argument("report", help="the sign-off run's report.json")
    command.add_argument("--tolerance-ps", type=float, default=2.0, help="how far the hand-off may read better")
    command.add_argument("--pessimism-ps", type=float, default=float("inf"), help="how far it may read worse")
    command.add_argument("--binding", action="store_true",
                         help="judge hold everywhere and setup only at the slow corner of the first mode; "
                              "list the other setup figures without judging them")
    command.set_defaults(check=figures)

    command = commands.add_parser("forms", help="port slacks of the number form against the reference-pin form")
    command.add_argument("pin", help="port slacks with the reference pin")
    command.add_argument("number", help="port slacks with the same arrival written as a number")
    command.set_defaults(check=forms)

    command = commands.add_parser("signed", help="the sign-off run whose parasitics the hand-off reads")
    command.add_argument("run", help="the sign-off run's folder")
    command.add_argument("layout", help="the layout's DEF, as the run's configuration names it")
    command.set_defaults(check=signed)

    args = parser.parse_args()
    return args.check(args)


if __name__ == "__main__":
    sys.exit(main())
