#!/usr/bin/env python3

import argparse
import sys

# Kinds of reference findings that only name what is in the design.
NAMES = {"wire", "memory", "module", "file", "box"}

# Kinds for which the reference holds an x that synthesis was free to fill.
DONT_CARE = {"x", "undriven", "full_case", "parallel_case"}

# Kinds that this job cannot check.
REFUSED = {"stop", "z"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Writes the job file of an equivalence check against the RTL.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True, help="reference, relative to the job's folder")
    parser.add_argument("--candidate", required=True, help="netlist, relative to the job's folder")
    parser.add_argument("--findings", required=True, help="findings of the reference")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--budget", type=int, default=600, help="wall seconds")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    notable = []
    with open(args.findings) as stream:
        for line in stream:
            kind, _, place = line.strip().partition(" ")
            if kind and kind not in NAMES:
                notable.append((kind, place))
    for kind, place in notable:
        print(f"equiv: reference finding {kind}: {place}")
    refused = [kind for kind, _ in notable if kind in REFUSED]
    if refused:
        sys.exit(f"equiv: the reference has findings of kind {', '.join(sorted(set(refused)))}, which this job cannot check")

    # An x of the reference may take any value only where the findings show one.
    dont_care = any(kind in DONT_CARE for kind, _ in notable)
    boxes = args.golden + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([args.golden, boxes])}",
        f"  - {quoted([args.candidate, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if dont_care else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if args.constant:
        held = ", ".join(f"{name}: {value}" for name, value in (item.split("=", 1) for item in args.constant))
        lines.append(f"constants: {{{held}}}")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
