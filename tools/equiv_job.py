#!/usr/bin/env python3

import argparse
import json
import os
import sys

# Kinds of reference findings that only name what is in the design.
NAMES = {"wire", "memory", "module", "file", "box"}

# Kinds for which the reference holds an x that synthesis was free to fill.
DONT_CARE = {"x", "undriven", "full_case", "parallel_case"}

# Kinds that this job cannot check.
REFUSED = {"stop", "z"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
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
    if args.trace:
        lines.append(f"trace_vcd: '{args.trace}'")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# A bad netlist passes only with a verdict of not equivalent (exit 1), a refuted
# difference at the broken port and its trace. No answer (exit 2) is not a difference.
def check_difference(args):
    if not os.path.exists(args.report):
        sys.exit(f"equiv: no report {args.report} (exit {args.status})")
    with open(args.report) as stream:
        report = json.load(stream)
    comparison = report.get("comparison") or {}
    print(f"equiv: exit {args.status}, verdict {report.get('verdict')}: {report.get('why')}")
    if args.status != 1 or report.get("exit_code") != 1 or report.get("verdict") != "NOT-EQUIVALENT":
        sys.exit("equiv: the bad netlist was not found different")
    found = [item for item in comparison.get("differences", [])
             if args.port in (item.get("golden"), item.get("candidate")) and item.get("witness")]
    if comparison.get("difference_kind") != "refuted" or not found:
        sys.exit(f"equiv: no refuted difference with a witness at {args.port}")
    if not os.path.exists(args.trace) or os.path.getsize(args.trace) == 0:
        sys.exit(f"equiv: no trace of the difference in {args.trace}")
    print(f"equiv: difference at {args.port} in frame {found[0].get('frames')}, trace {args.trace}")


def main():
    parser = argparse.ArgumentParser(description="Writes the job file of an equivalence check, or checks the difference found in a bad netlist.")
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("job", help="writes the job file against the RTL")
    job.add_argument("--top", required=True)
    job.add_argument("--golden", required=True, help="reference, relative to the job's folder")
    job.add_argument("--candidate", required=True, help="netlist, relative to the job's folder")
    job.add_argument("--findings", required=True, help="findings of the reference")
    job.add_argument("--lib", action="append", default=[])
    job.add_argument("--clock", action="append", default=[])
    job.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    job.add_argument("--hints", action="append", default=[])
    job.add_argument("--budget", type=int, default=600, help="wall seconds")
    job.add_argument("--threads", type=int, default=8)
    job.add_argument("--trace", help="waves of a difference, relative to the job's folder")
    job.add_argument("-o", "--output", required=True)
    job.set_defaults(run=write_job)

    difference = commands.add_parser("difference", help="passes only on a difference found at a port")
    difference.add_argument("--status", type=int, required=True, help="exit code of the check")
    difference.add_argument("--report", required=True)
    difference.add_argument("--trace", required=True)
    difference.add_argument("--port", required=True)
    difference.set_defaults(run=check_difference)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
