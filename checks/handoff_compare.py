#!/usr/bin/env python3

import argparse
import glob
import json
import os
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
KINDS = {"setup_ps": "setup", "hold_ps": "hold"}


def main():
    parser = argparse.ArgumentParser(description="Hand-off timing sessions against the sign-off run's slack.")
    parser.add_argument("timing_dir", help="folder of MODE_CORNER.txt summaries")
    parser.add_argument("report", help="the sign-off run's report.json")
    parser.add_argument("--tolerance-ps", type=float, default=2.0, help="how far the hand-off may read better")
    parser.add_argument("--pessimism-ps", type=float, default=float("inf"), help="how far it may read worse")
    parser.add_argument("--binding", action="store_true",
                        help="judge hold everywhere and setup only at the slow corner of the first mode; "
                             "list the other setup figures without judging them")
    args = parser.parse_args()

    label = os.path.dirname(os.path.abspath(args.timing_dir))
    label = "/".join(label.split(os.sep)[-2:])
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


if __name__ == "__main__":
    sys.exit(main())
