#!/usr/bin/env python3

import argparse
import glob
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_targets import NOT_COUNTED, PLATFORM_LEFS, core_box, footprint, read_def, read_lef_sizes  # noqa: E402

SLVT = re.compile(r"_SL$")
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^HB\d")


class Table:
    def __init__(self):
        self.failures = 0
        print("%-8s %-20s %-40s %-20s %s" % ("level", "target", "value", "limit", "verdict"))

    def row(self, level, target, value, limit, ok):
        print("%-8s %-20s %-40s %-20s %s" % (level, target, value, limit, "PASS" if ok else "FAIL"))
        if not ok:
            self.failures += 1

    def missing(self, level, target, why):
        self.row(level, target, "missing: " + why, "-", False)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# CELL SHARES

def standard_cells(design, sizes):
    for component in design["components"]:
        master = component["master"]
        if NOT_COUNTED.match(master) or master.startswith("fakeram") or master.startswith("lma_lane"):
            continue
        yield component, sizes[master][0] * sizes[master][1]


def check_cells(table, level, design, sizes):
    cells = list(standard_cells(design, sizes))
    if not cells:
        table.missing(level, "SLVT share", "no standard cells in the DEF")
        return
    slvt = sum(1 for component, _ in cells if SLVT.search(component["master"]))
    share = 100.0 * slvt / len(cells)
    table.row(level, "SLVT share of cells", "%.1f%% (%d of %d)" % (share, slvt, len(cells)), "<= 35%", share <= 35.0)

    # Hold repair names its buffers hold<N>; any other delay cell (HB*) is counted with them.
    area = sum(a for _, a in cells)
    hold = [(c, a) for c, a in cells if HOLD_NAME.match(c["name"]) or HOLD_MASTER.match(c["master"])]
    hold_area = sum(a for _, a in hold)
    share = 100.0 * hold_area / area
    table.row(level, "hold-buffer share", "%.2f%% (%d cells, %.1f um2)" % (share, len(hold), hold_area),
              "<= 10% of cell area", share <= 10.0)


# FLOORPLAN

def check_lane_floorplan(table, design, sizes, low, high):
    core = core_box(design)
    width, height = core[2] - core[0], core[3] - core[1]
    used = sum(a for _, a in standard_cells(design, sizes))
    used += sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"]
                if c["master"].startswith("fakeram"))
    utilization = 100.0 * used / (width * height)
    table.row("lane", "utilization", "%.1f%% of %.2f x %.2f um" % (utilization, width, height),
              "%g to %g%%" % (low, high), low <= utilization <= high)
    aspect = width / height
    table.row("lane", "aspect", "%.2f : 1" % aspect, "1.35 to 1.65", 1.35 <= aspect <= 1.65)


def check_lane_channels(table, design, sizes):
    lanes = {c["name"]: c for c in design["components"] if c["master"] == "lma_lane"}
    if sorted(lanes) != ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]:
        table.missing("cluster", "lane channel", "lanes found: %s" % " ".join(sorted(lanes)))
        return
    box = {name: footprint(c, sizes) for name, c in lanes.items()}
    for west, east in (("u_lane0", "u_lane1"), ("u_lane2", "u_lane3")):
        gap = box[east][0] - box[west][2]
        table.row("cluster", "channel %s-%s" % (west[-1], east[-1]), "%.2f um" % gap, "0 to 12 um", 0.0 <= gap <= 12.0)


# SIGN-OFF IR DROP

def ir_drop(table, level, pattern, def_path):
    # The newest report made on the DEF checked here; another layout's figure is never taken.
    reports = sorted(glob.glob(pattern), key=os.path.getmtime, reverse=True)
    if not reports:
        table.missing(level, "IR drop", "no report matches %s" % pattern)
        return None
    digest = sha256(def_path)
    others = 0
    for path in reports:
        with open(path) as handle:
            report = json.load(handle)
        value = report.get("figures", {}).get("ir_drop_pct")
        if value is None:
            continue
        if digest not in [v for k, v in report.get("inputs", {}).items() if k.endswith(".def")]:
            others += 1
            continue
        table.row(level, "IR drop", "%.2f%% (%s)" % (value, os.path.dirname(path)), "<= 1.5%", value <= 1.5)
        return value
    table.missing(level, "IR drop", "%d reports with a figure, none on this DEF" % others)
    return None


# FLAT CLOCK

def flat_clock(table, summaries):
    if not summaries:
        table.missing("flat", "insertion and skew", "no flat timing summary")
        return
    worst = {}
    for path in summaries:
        with open(path) as handle:
            figures = dict(line.split(None, 1) for line in handle if line.strip())
        for name in ("insertion_max_ps", "skew_ps"):
            try:
                value = float(figures[name])
            except (KeyError, ValueError):
                table.missing("flat", name, "not in %s" % path)
                return
            if name not in worst or value > worst[name][0]:
                worst[name] = (value, os.path.basename(path)[:-4])
    value, session = worst["insertion_max_ps"]
    table.row("flat", "clock insertion", "%.1f ps (%s)" % (value, session), "<= 595 ps", value <= 595.0)
    value, session = worst["skew_ps"]
    table.row("flat", "clock skew", "%.1f ps (%s)" % (value, session), "<= 100 ps", value <= 100.0)


def main():
    parser = argparse.ArgumentParser(description="Layout targets of both levels against their limits.")
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--lane-lef", required=True, help="the lane's abstract, for its size in the cluster")
    parser.add_argument("--lane-ir", required=True, help="glob of the lane's sign-off report.json")
    parser.add_argument("--cluster-ir", required=True, help="glob of the cluster's sign-off report.json")
    parser.add_argument("--flat", nargs="*", default=[], help="flat timing summaries")
    parser.add_argument("--util-low", type=float, default=51.0)
    parser.add_argument("--util-high", type=float, default=55.0)
    args = parser.parse_args()

    table = Table()
    sizes = read_lef_sizes(PLATFORM_LEFS + [args.lane_lef] if os.path.exists(args.lane_lef) else PLATFORM_LEFS)
    drops = []
    for level, def_path, ir_pattern in (("lane", args.lane_def, args.lane_ir), ("cluster", args.cluster_def, args.cluster_ir)):
        if not os.path.exists(def_path):
            table.missing(level, "routed DEF", def_path)
            drops.append(None)
            continue
        design = read_def(def_path)
        if level == "lane":
            check_lane_floorplan(table, design, sizes, args.util_low, args.util_high)
        elif "lma_lane" not in sizes:
            table.missing(level, "lane channel", "no lane LEF %s" % args.lane_lef)
        else:
            check_lane_channels(table, design, sizes)
        check_cells(table, level, design, sizes)
        drops.append(ir_drop(table, level, ir_pattern, def_path))

    if None in drops:
        table.missing("both", "IR drop sum", "a level has no figure")
    else:
        total = sum(drops)
        table.row("both", "IR drop sum", "%.2f%%" % total, "<= 3%", total <= 3.0)

    flat_clock(table, args.flat)
    print("targets: %s (%d failed)" % ("PASS" if table.failures == 0 else "FAIL", table.failures))
    return 1 if table.failures else 0


if __name__ == "__main__":
    sys.exit(main())
