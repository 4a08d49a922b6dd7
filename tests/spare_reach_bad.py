#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "checks"))
from floorplan_targets import PLATFORM_LEFS, read_def, read_lef_pins, read_lef_sizes  # noqa: E402
from spare_reach import (GRID_TAG, REACH_UM, SPARE_NAME, Netlist, centre, logic_cells,  # noqa: E402
                         module_centres, nearest)


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def split_nets(text):
    match = re.search(r"^NETS\s+\d+\s*;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit("spare_reach_bad: no NETS section")
    chunks = [c for c in re.split(r"(?m)^(?=\s*- )", match.group(1)) if c.strip()]
    return match, chunks


def chunk_name(chunk):
    return chunk.split()[1]


def join_nets(text, match, chunks):
    body = "".join(chunks)
    text = text[:match.start(1)] + body + text[match.end(1):]
    return re.sub(r"^NETS\s+\d+\s*;", "NETS %d ;" % len(chunks), text, count=1, flags=re.M)


# MODULE TO REMOVE

def critical_module(design, sizes):
    # For every logic cell the nearest and second-nearest module: removing a grid
    # module moves the cells that it serves to their second choice.
    modules = {}
    for component in design["components"]:
        match = SPARE_NAME.match(component["name"])
        if match:
            modules.setdefault(match.group(1), {})[match.group(2)] = component
    centres = module_centres(modules, sizes)
    if len(centres) < 2:
        sys.exit("spare_reach_bad: fewer than two placed spare modules")
    worst = {}
    for component in logic_cells(design):
        if component["x"] is None:
            continue
        point = centre(component, sizes)
        ranked = sorted((abs(point[0] - spot[0]) + abs(point[1] - spot[1]), tag) for tag, spot in centres.items())
        (_, first), (second_reach, _) = ranked[0], ranked[1]
        if GRID_TAG.match(first):
            worst[first] = max(worst.get(first, 0.0), second_reach)
    if not worst or max(worst.values()) <= REACH_UM:
        sys.exit("spare_reach_bad: no single grid module leaves a logic cell beyond %g um" % REACH_UM)
    tag = max(worst, key=worst.get)

    # The check lists the first cells beyond reach in DEF order, so the first is expected.
    remaining = {other: spot for other, spot in centres.items() if other != tag}
    for component in logic_cells(design):
        if component["x"] is not None:
            reach, other = nearest(centre(component, sizes), remaining)
            if reach > REACH_UM:
                break
    expect = "FAIL reach %s: %.1f um from the nearest module (%s)" % (component["name"], reach, other)
    return tag, modules[tag], worst[tag], expect


def remove_module(text, design, sizes, lef_pins):
    tag, cells, worst, expect = critical_module(design, sizes)
    netlist = Netlist(design, lef_pins)
    names = {c["name"] for c in cells.values()}

    text, removed = re.subn(r"^\s*- (%s) \S+.*?;\s*\n" % "|".join(re.escape(escape(n)) for n in names), "", text,
                            flags=re.M | re.S)
    if removed != len(names):
        sys.exit("spare_reach_bad: removed %d of %d cells of u_spare_%s" % (removed, len(names), tag))
    count = int(re.search(r"^COMPONENTS\s+(\d+)", text, re.M).group(1))
    text = re.sub(r"^COMPONENTS\s+\d+\s*;", "COMPONENTS %d ;" % (count - removed), text, count=1, flags=re.M)

    # Close the chain over the removed flop, so that only the reach rule is broken.
    flop = cells["flop"]["name"]
    into = netlist.net_of.get((flop, "SI"))
    out_of = netlist.net_of.get((flop, "QN"))
    if into is None or out_of is None:
        sys.exit("spare_reach_bad: %s is not on a chain" % flop)
    carried = [t for t in netlist.loads[out_of] if t != (flop, "QN")]
    dropped = {"u_spare_%s_lo" % tag, "u_spare_%s_hi" % tag, out_of}
    terminal = re.compile(r"\(\s*(?:%s)\s+\S+\s*\)\s?" % "|".join(re.escape(escape(n)) for n in names))

    match, chunks = split_nets(text)
    kept = []
    for chunk in chunks:
        name = chunk_name(chunk)
        if name in {escape(n) for n in dropped}:
            continue
        chunk = terminal.sub("", chunk)
        if name == escape(into):
            extra = " ".join("( %s %s )" % (escape(inst), pin) for inst, pin in carried)
            chunk = re.sub(r"^(\s*- \S+ )", lambda m: m.group(1) + extra + " ", chunk, count=1)
        kept.append(chunk)
    return join_nets(text, match, kept), "u_spare_%s (worst cell %.1f um after removal)" % (tag, worst), expect


# OPEN GATE INPUT

def open_input(text, design):
    gates = sorted(c["name"] for c in design["components"]
                   if SPARE_NAME.match(c["name"]) and c["name"].endswith("_nand0") and
                   GRID_TAG.match(SPARE_NAME.match(c["name"]).group(1)))
    if not gates:
        sys.exit("spare_reach_bad: no grid module with a nand0")
    gate = gates[0]
    text, opened = re.subn(r"\(\s*%s\s+A\s*\)\s?" % re.escape(escape(gate)), "", text, count=1)
    if opened != 1:
        sys.exit("spare_reach_bad: %s/A is on no net" % gate)
    return text, "%s/A" % gate, "FAIL ties %s/A: input open" % gate


def main():
    parser = argparse.ArgumentParser(description="Broken copies of a placed DEF with spare modules.")
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    text = open(args.def_file).read()
    design = read_def(args.def_file)
    sizes = read_lef_sizes(PLATFORM_LEFS)
    lef_pins = read_lef_pins(PLATFORM_LEFS)
    if re.search(r"^\s*\+\s*ROUTED", split_nets(text)[0].group(1), re.M):
        sys.exit("spare_reach_bad: %s is routed, a placed DEF is wanted" % args.def_file)

    os.makedirs(args.out_dir, exist_ok=True)
    for copy, (broken, what, expect) in (("no_module", remove_module(text, design, sizes, lef_pins)),
                                         ("open_input", open_input(text, design))):
        with open(os.path.join(args.out_dir, copy + ".def"), "w") as handle:
            handle.write(broken)
        with open(os.path.join(args.out_dir, copy + ".expect"), "w") as handle:
            handle.write(expect + "\n")
        print("%s: %s, expecting %s" % (copy, what, expect))


if __name__ == "__main__":
    sys.exit(main())
