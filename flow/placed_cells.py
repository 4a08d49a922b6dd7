#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from floorplan_targets import PLATFORM_LEFS, read_def, read_lef_sizes, statements  # noqa: E402

CLASSES = ["logic", "repair buffers", "clock tree", "hold cells", "spare cells", "tie cells",
           "taps and end caps", "fill and decap", "macros"]

MACRO = re.compile(r"^(fakeram|lma_)")
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|INV|CKINV)")
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^HB\d")
SPARE = re.compile(r"^u_spare_")
SPARE_MODULE_CELLS = 13
TREE_NAME = re.compile(r"^(clkbuf|clkload|bank_clkbuf|sram_clkbuf|tap_clkbuf|lane_clkbuf)_")
REPAIR_NAME = re.compile(r"^(input|output|rebuffer|split|wire|load_slew|max_length)\d+$")
REMAP_NAME = re.compile(r"^remap\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
NOT_INSTANCE = {"module", "input", "output", "inout", "wire", "assign", "reg"}


# NETLISTS

def read_netlist(path):
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            found = INSTANCE.match(line)
            if found and found.group(1) not in NOT_INSTANCE:
                cells[found.group(2).lstrip("\\")] = found.group(1)
    if not cells:
        raise SystemExit("placed cells: no cell instances in %s" % path)
    return cells


def clock_nets(path):
    with open(path) as layout:
        text = layout.read()
    clocks = set()
    for item in statements(text, "NETS"):
        head = item.split(";")[0]
        if re.search(r"\+\s*USE\s+CLOCK\b", head):
            clocks.add(item.split()[0].replace("\\", ""))
    return clocks


# CLASSES
# The first rule that matches gives the class. Hold repair and the repair of slew and
# timing both use the HB delay cells, so an HB master is counted as a hold cell whatever
# its name, as the targets count it.

def classify(component, synthesized, output_on_clock):
    name, master = component["name"], component["master"]
    if MACRO.match(master):
        return "macros"
    if FILL.match(master):
        return "fill and decap"
    if TAP.match(master):
        return "taps and end caps"
    if SPARE.match(name):
        return "spare cells"
    if HOLD_NAME.match(name) or HOLD_MASTER.match(master):
        return "hold cells"
    if TREE_NAME.match(name) and BUFFER.match(master) and output_on_clock(name):
        return "clock tree"
    if REPAIR_NAME.match(name) and BUFFER.match(master):
        return "repair buffers"
    if TIE.match(master):
        return "tie cells"
    if name in synthesized or REMAP_NAME.match(name):
        return "logic"
    return None


def count_layout(def_path, netlist, sizes):
    design = read_def(def_path)
    clocks = clock_nets(def_path)
    driven = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if pin == "Y":
                driven[inst.replace("\\", "")] = net.replace("\\", "")

    counts = {c: [0, 0.0] for c in CLASSES}
    notes = {"hold named": 0, "hold other": {}, "remap": 0, "components": len(design["components"])}
    unmatched = []
    for component in design["components"]:
        kind = classify(component, netlist, lambda name: driven.get(name) in clocks)
        if kind is None:
            unmatched.append("%s (%s)" % (component["name"], component["master"]))
            continue
        if component["master"] not in sizes:
            raise SystemExit("placed cells: no LEF size for %s" % component["master"])
        width, height = sizes[component["master"]]
        counts[kind][0] += 1
        counts[kind][1] += width * height
        if kind == "hold cells":
            if HOLD_NAME.match(component["name"]):
                notes["hold named"] += 1
            else:
                prefix = re.sub(r"\d+$", "", component["name"])
                notes["hold other"][prefix] = notes["hold other"].get(prefix, 0) + 1
        elif REMAP_NAME.match(component["name"]):
            notes["remap"] += 1

    notes["unmatched"] = unmatched
    notes["lanes"] = sum(1 for c in design["components"] if c["master"] == "lma_lane")
    notes["lane area"] = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                             for c in design["components"] if c["master"] == "lma_lane")
    notes["kept"] = sum(1 for c in design["components"] if c["name"] in netlist)
    return counts, notes


def count_netlist(netlist):
    counts = {c: 0 for c in CLASSES}
    for master in netlist.values():
        if MACRO.match(master):
            counts["macros"] += 1
        elif TIE.match(master):
            counts["tie cells"] += 1
        else:
            counts["logic"] += 1
    return counts


# TABLES

def whole_cluster(lane, cluster):
    # Each lane macro is replaced by its own cells.
    (lane_counts, lane_synth), (cluster_counts, cluster_synth, lanes, lane_area) = lane, cluster
    counts = {}
    synth = {}
    for kind in CLASSES:
        cells = cluster_counts[kind][0] + lanes * lane_counts[kind][0]
        area = cluster_counts[kind][1] + lanes * lane_counts[kind][1]
        if kind == "macros":
            cells -= lanes
            area -= lane_area
        counts[kind] = [cells, area]
        synth[kind] = cluster_synth[kind] + lanes * lane_synth[kind] - (lanes if kind == "macros" else 0)
    return counts, synth


def rows(columns):
    table = []
    for kind in CLASSES:
        row = [kind]
        for counts, synth in columns:
            row += ["{:,}".format(counts[kind][0]), "{:,.1f}".format(counts[kind][1]), "{:,}".format(synth[kind])]
        table.append(row)
    total = ["total"]
    for counts, synth in columns:
        total += ["{:,}".format(sum(c[0] for c in counts.values())),
                  "{:,.1f}".format(sum(c[1] for c in counts.values())),
                  "{:,}".format(sum(synth.values()))]
    table.append(total)
    return table


def print_text(headings, table):
    top = ["%-18s" % ""] + ["%32s" % h for h in headings]
    print(" ".join(top))
    sub = ["%-18s" % "class"] + ["%9s %12s %9s" % ("placed", "area um2", "synth")] * len(headings)
    print(" ".join(sub))
    for row in table:
        cells = ["%-18s" % row[0]]
        for index in range(1, len(row), 3):
            cells.append("%9s %12s %9s" % tuple(row[index:index + 3]))
        print(" ".join(cells))


def print_rst(headings, table):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["class"]
    for heading in headings:
        header += ["%s placed" % heading, "%s area (um2)" % heading, "%s synthesis" % heading]
    for row in [header] + table:
        print("   * - %s" % row[0])
        for value in row[1:]:
            print("     - %s" % value)


def main():
    parser = argparse.ArgumentParser(description="Placed cells of each level by class, beside the synthesized netlist.")
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-netlist", required=True, help="the lane's synthesized netlist")
    parser.add_argument("--cluster-def")
    parser.add_argument("--cluster-netlist", help="the cluster's synthesized netlist")
    parser.add_argument("--lef", action="append", default=[], help="more LEFs, such as the lane's abstract")
    parser.add_argument("--rst", action="store_true", help="print the table as RST")
    args = parser.parse_args()
    if bool(args.cluster_def) != bool(args.cluster_netlist):
        parser.error("--cluster-def and --cluster-netlist go together")

    sizes = read_lef_sizes(PLATFORM_LEFS + args.lef)
    levels = [("lane", args.lane_def, args.lane_netlist)]
    if args.cluster_def:
        levels.append(("cluster", args.cluster_def, args.cluster_netlist))

    failures = []
    results = {}
    for level, def_path, netlist_path in levels:
        for path in (def_path, netlist_path):
            if not os.path.exists(path):
                raise SystemExit("placed cells: %s not found" % path)
        netlist = read_netlist(netlist_path)
        counts, notes = count_layout(def_path, netlist, sizes)
        synth = count_netlist(netlist)
        results[level] = (counts, synth, notes, len(netlist))
        if notes["unmatched"]:
            failures.append("%s: %d cells match no class, such as %s" % (
                level, len(notes["unmatched"]), ", ".join(notes["unmatched"][:5])))
        classified = sum(c[0] for c in counts.values())
        if classified != notes["components"]:
            failures.append("%s: %d classified of %d components" % (level, classified, notes["components"]))
        if counts["spare cells"][0] % SPARE_MODULE_CELLS:
            failures.append("%s: %d spare cells is not a whole number of %d-cell modules" % (
                level, counts["spare cells"][0], SPARE_MODULE_CELLS))

    headings = ["lane"]
    columns = [results["lane"][:2]]
    if "cluster" in results:
        counts, synth, notes, _ = results["cluster"]
        headings += ["cluster own", "cluster in all"]
        columns.append((counts, synth))
        columns.append(whole_cluster(results["lane"][:2], (counts, synth, notes["lanes"], notes["lane area"])))
        in_all = sum(c[0] for c in columns[-1][0].values())
        expected = notes["components"] - notes["lanes"] + notes["lanes"] * results["lane"][2]["components"]
        if in_all != expected:
            failures.append("cluster in all: %d cells, %d expected from the components" % (in_all, expected))

    table = rows(columns)
    if args.rst:
        print_rst(headings, table)
    else:
        print_text(headings, table)
        print()
        for level, (counts, synth, notes, synthesized) in results.items():
            others = ", ".join("%s %d" % item for item in sorted(notes["hold other"].items()))
            if notes["unmatched"]:
                print("%s: %d of %s DEF components unclassified" % (
                    level, len(notes["unmatched"]), "{:,}".format(notes["components"])))
            else:
                print("%s: %s DEF components, all classified" % (level, "{:,}".format(notes["components"])))
            print("%s: hold cells %s named hold<N>, %s HB cells under other names (%s)" % (
                level, "{:,}".format(notes["hold named"]), "{:,}".format(counts["hold cells"][0] - notes["hold named"]),
                others or "none"))
            print("%s: logic holds %d cells restructured by repair (remap<N>), and %s of the %s synthesized"
                  " instances keep their names" % (level, notes["remap"], "{:,}".format(notes["kept"]),
                                                   "{:,}".format(synthesized)))
            standard = notes["components"] - sum(counts[k][0] for k in ("taps and end caps", "fill and decap", "macros"))
            print("%s: %s placed cells without taps, end caps, fill, decap and macros" % (level, "{:,}".format(standard)))

    for failure in failures:
        print("placed cells: FAIL %s" % failure, file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
