#!/usr/bin/env python3

import argparse
import glob
import os
import re
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def lef_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def netlist_cells(path):
    cell = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
    skip = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    masters = []
    with open(path) as netlist:
        for line in netlist:
            found = cell.match(line)
            if found and found.group(1) not in skip:
                masters.append(found.group(1))
    return masters


def def_cells(path):
    masters = []
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.append(line.split()[2])
    return masters


def kind(master):
    if master.startswith("fakeram"):
        return "macros"
    if "_ASAP7_" not in master:
        return "blocks"
    base = master.split("_ASAP7_")[0]
    if base.startswith("TAPCELL") or base.startswith("FILLER") or base.startswith("DECAP"):
        return "taps and fill"
    if base.startswith("SDF"):
        return "scan flops"
    if base.startswith("DFF"):
        return "flops"
    if base.startswith("ICG"):
        return "clock gates"
    if base.startswith(("BUF", "HB", "INV")):
        return "buffers and inverters"
    if base.startswith("TIE"):
        return "ties"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Counts the cells of a netlist or a layout by kind and flavour.")
    parser.add_argument("design", help="netlist (.v) or layout (.def)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    arguments = parser.parse_args()

    masters = def_cells(arguments.design) if arguments.design.endswith(".def") else netlist_cells(arguments.design)
    sizes = lef_sizes(arguments.platform)
    kinds = Counter(kind(master) for master in masters)
    areas = Counter()
    for master in masters:
        areas[kind(master)] += sizes.get(master, 0.0)

    standard = [m for m in masters if "_ASAP7_" in m and kind(m) != "taps and fill"]
    flavours = Counter(m.rsplit("_", 1)[1] for m in standard)

    print(f"| kind | cells | area (um2) |")
    print(f"|---|---:|---:|")
    for name in ("logic", "buffers and inverters", "flops", "scan flops", "clock gates", "ties",
                 "taps and fill", "macros", "blocks"):
        if kinds[name]:
            print(f"| {name} | {kinds[name]} | {areas[name]:.1f} |")
    print(f"| all | {len(masters)} | {sum(areas.values()):.1f} |")
    print()
    print(f"| flavour | cells | share |")
    print(f"|---|---:|---:|")
    for tag, name in FLAVOURS.items():
        print(f"| {name} | {flavours[tag]} | {100.0 * flavours[tag] / max(len(standard), 1):.1f}% |")


if __name__ == "__main__":
    main()
