#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from floorplan_targets import PLATFORM_LEFS, read_def, read_lef_sizes, statements  # noqa: E402

SPARE_NAME = re.compile(r"^u_spare_([A-Za-z0-9]+)_([A-Za-z0-9]+)$")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram|lma_lane|TIE)")
REACH_UM = 25.0
TIE_NETS = re.compile(r"^u_spare_[A-Za-z0-9]+_(hi|lo)$")
OUTPUTS = {"Y", "QN", "H", "L"}
KINDS = {"inv": ("inv0", "inv1"), "nand2": ("nand0", "nand1"), "nor2": ("nor0", "nor1"), "aoi22": ("aoi",),
         "oai22": ("oai",), "xor2": ("xor",), "buf": ("buf",), "flop": ("flop",)}


# ROUTES

def routes(path):
    """Wire length per layer (um) and via count per via name, for each net."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    result = {}
    for item in statements(text, "NETS"):
        name = item.split()[0].replace("\\", "")
        routed = re.split(r"\+\s*ROUTED\s", item, maxsplit=1)
        if len(routed) < 2:
            result[name] = ({}, {})
            continue
        wires, vias = {}, {}
        for chunk in re.split(r"\sNEW\s", routed[1].split(";")[0]):
            words = chunk.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            points, tail, index = [], [], 1
            while index < len(words):
                if words[index] == "(":
                    close = words.index(")", index)
                    points.append(words[index + 1:close])
                    index = close + 1
                elif words[index] == "RECT":
                    close = words.index(")", index)
                    index = close + 1
                else:
                    tail.append(words[index])
                    index += 1
            last = None
            for point in points:
                x = last[0] if point[0] == "*" else int(point[0])
                y = last[1] if point[1] == "*" else int(point[1])
                if last is not None:
                    wires[layer] = wires.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
            for word in tail:
                if re.match(r"^[A-Za-z]", word) and word not in ("MASK", "VIRTUAL", "TAPER", "STYLE"):
                    vias[word] = vias.get(word, 0) + 1
        result[name] = (wires, vias)
    return result


# REPORT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="routed DEF of the ECO revision")
    parser.add_argument("final", help="routed DEF of the fix revision")
    parser.add_argument("changes", help="fix_changes.txt of the edit")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs beside the kit's")
    parser.add_argument("--run", required=True, help="the run that made the layout")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(PLATFORM_LEFS + args.lef)
    start = read_def(args.start)
    final = read_def(args.final)
    cells = {component["name"]: component for component in final["components"]}

    def centre(name):
        component = cells[name]
        width, height = sizes.get(component["master"], (0.0, 0.0))
        return component["x"] + width / 2, component["y"] + height / 2

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # CELLS UNCHANGED
    before = {component["name"]: component for component in start["components"]}
    changed = [name for name, component in cells.items()
               if name not in before or any(before[name][key] != component[key] for key in ("master", "x", "y", "orient"))]
    removed = [name for name in before if name not in cells]

    # EDIT
    ways = []
    buffers = []
    touched = []
    for line in open(args.changes):
        line = line.strip()
        if line.startswith("net "):
            touched.append(line[4:])
        elif line.startswith("buffer "):
            buffers.append(line[7:])
        elif line and not line.startswith("#"):
            ways.append(line)

    # SPARE CELLS USED
    used = []
    for name, component in cells.items():
        match = SPARE_NAME.match(name)
        if not match or match.group(2) in ("tiehi", "tielo"):
            continue
        pins = {pin: net for net, terminals in final["connections"].items() for inst, pin in terminals if inst == name}
        nets = sorted(set(pins.values()))
        # A spare flop sits on the clock and a scan chain from the start, so it counts
        # as used only once its D leaves the tie net.
        judged = [pins.get("D")] if match.group(2) == "flop" else nets
        if not nets or all(net is None or TIE_NETS.match(net) for net in judged):
            continue
        # An input joins a net that is already there, so its new wire reaches the
        # nearest other cell of that net; an output carries its net to every load.
        stub, reach = 0.0, 0.0
        for pin, net in pins.items():
            if net is None or TIE_NETS.match(net) or pin in ("CLK", "SE", "SI"):
                continue
            others = [distance(centre(name), centre(inst)) for inst, _ in final["connections"][net]
                      if inst != name and inst in cells]
            if not others:
                continue
            if pin in OUTPUTS:
                reach = max(reach, max(others))
            else:
                stub = max(stub, min(others))
        used.append((match.group(1), match.group(2), component["master"], centre(name), nets, stub, reach))

    # NETS CUT AND ADDED
    added_nets = sorted(set(final["connections"]) - set(start["connections"]))
    moved_terminals = []
    for net in sorted(set(touched)):
        old = set(start["connections"].get(net, []))
        new = set(final["connections"].get(net, []))
        for inst, pin in sorted(old - new):
            moved_terminals.append((net, inst, pin, "cut"))
        for inst, pin in sorted(new - old):
            moved_terminals.append((net, inst, pin, "added"))

    # WIRE
    start_routes = routes(args.start)
    final_routes = routes(args.final)
    rerouted = [net for net in final_routes if start_routes.get(net) != final_routes[net]]
    layers = sorted({layer for net in rerouted for layer in final_routes[net][0]} |
                    {layer for net in rerouted if net in start_routes for layer in start_routes[net][0]})
    via_names = sorted({via for net in rerouted for via in final_routes[net][1]} |
                       {via for net in rerouted if net in start_routes for via in start_routes[net][1]})

    def total(table, net, kind, key):
        if net not in table:
            return 0
        return table[net][kind].get(key, 0)

    # SPARE REACH LEFT
    modules = {}
    for name, component in cells.items():
        match = SPARE_NAME.match(name)
        if match:
            modules.setdefault(match.group(1), []).append(name)
    used_modules = {module for module, *_ in used}
    used_cells = {(module, cell) for module, cell, *_ in used}
    logic = [centre(name) for name, component in cells.items()
             if not SPARE_NAME.match(name) and not NOT_LOGIC.match(component["master"]) and component["x"] is not None]
    kind_reach = []
    for kind, slots in KINDS.items():
        places = [centre(name) for name in cells
                  if SPARE_NAME.match(name) and SPARE_NAME.match(name).group(2) in slots
                  and (SPARE_NAME.match(name).group(1), SPARE_NAME.match(name).group(2)) not in used_cells]
        left = len(places)
        far = [min(distance(point, place) for place in places) for point in logic] if places else []
        kind_reach.append((kind, left, max(far) if far else None, sum(1 for value in far if value > REACH_UM)))
    free_centres = [
        (module, [centre(name) for name in names if name.endswith("_aoi")][0])
        for module, names in modules.items() if module not in used_modules
    ]
    worst, worst_cell = 0.0, None
    for name, component in cells.items():
        if SPARE_NAME.match(name) or NOT_LOGIC.match(component["master"]) or component["x"] is None:
            continue
        point = centre(name)
        nearest = min(distance(point, place) for _, place in free_centres)
        if nearest > worst:
            worst, worst_cell = nearest, name
    out_of_reach = 0
    for name, component in cells.items():
        if SPARE_NAME.match(name) or NOT_LOGIC.match(component["master"]) or component["x"] is None:
            continue
        point = centre(name)
        if min(distance(point, place) for _, place in free_centres) > REACH_UM:
            out_of_reach += 1

    # WRITE
    lines = []
    out = lines.append
    out(".. Generated by eco/fix_report.py from the fix revision's layout; do not edit.")
    out("")
    out("Fix revision change report")
    out("==========================")
    out("")
    out(f"Layout of {args.run}. The start is the ECO revision's routed cluster.")
    out(f"Cells added, removed, moved or resized against the start: {len(changed) + len(removed)}.")
    out("")
    out("Ways edited")
    out("-----------")
    out("")
    out("Each line gives the half, the way, the spare module, the compare pin, the net it")
    out("left, the net it now takes, the taps (valid bit, then length bits 3 to 0, each at")
    out("its flop's QN polarity) and the spare cells used.")
    out("")
    out("::")
    out("")
    for way in ways:
        out("   " + way)
    out("")
    out("Nets that the edit made too slow on the global route's estimate (over 108 ps), each")
    out("with the spare buffer that now drives the loads the edit added and the count of")
    out("loads it drives; where a register output stayed slow with the buffer on it, the")
    out("buffer also took the register's old loads, which the count includes:")
    out("")
    out("::")
    out("")
    for entry in buffers or ["none"]:
        out("   " + entry)
    out("")
    out("Spare cells used")
    out("----------------")
    out("")
    out("=========  ======  ===========================  ===================  =========  =========")
    out("module     cell    master                       place (um)           input      output")
    out("=========  ======  ===========================  ===================  =========  =========")
    for module, cell, master, place, _, stub, reach in sorted(used):
        out(f"{module:<9}  {cell:<6}  {master:<27}  {place[0]:7.2f}, {place[1]:7.2f}     {stub:7.1f}    {reach:7.1f}")
    out("=========  ======  ===========================  ===================  =========  =========")
    out("")
    out("Distances are centre to centre (Manhattan, um). The input column is the farthest")
    out("that any input of the cell lies from the nearest other cell of the net it joins;")
    out("the output column is the farthest load of the net that the cell drives.")
    out("")
    out("Nets")
    out("----")
    out("")
    out(f"Nets added: {len(added_nets)} ({', '.join(added_nets)}).")
    out("")
    out("Terminals cut from a net or added to one:")
    out("")
    out("::")
    out("")
    for net, inst, pin, kind in moved_terminals:
        out(f"   {kind:<6} {inst}/{pin} on {net}")
    out("")
    out("Wire")
    out("----")
    out("")
    out(f"Nets whose wires changed: {len(rerouted)} (the edited nets and the neighbours that the router moved).")
    out("")
    out("=========  ============  ============  ============")
    out("layer      before (um)   after (um)    added (um)")
    out("=========  ============  ============  ============")
    for layer in layers:
        old = sum(total(start_routes, net, 0, layer) for net in rerouted)
        new = sum(total(final_routes, net, 0, layer) for net in rerouted)
        out(f"{layer:<9}  {old:12.2f}  {new:12.2f}  {new - old:12.2f}")
    out("=========  ============  ============  ============")
    out("")
    out("===============================  ======  =====  =====")
    out("via                              before  after  added")
    out("===============================  ======  =====  =====")
    for via in via_names:
        old = sum(total(start_routes, net, 1, via) for net in rerouted)
        new = sum(total(final_routes, net, 1, via) for net in rerouted)
        out(f"{via:<31}  {old:6d}  {new:5d}  {new - old:5d}")
    out("===============================  ======  =====  =====")
    out("")
    out("Spares left")
    out("-----------")
    out("")
    out(f"Modules used: {len(used_modules)} of {len(modules)} ({', '.join(sorted(used_modules))}); "
        f"{len(free_centres)} stay whole.")
    out(f"Worst distance from a logic cell to a whole module: {worst:.1f} um ({worst_cell}); "
        f"logic cells beyond {REACH_UM:.0f} um of one: {out_of_reach}.")
    out("")
    out("Free spare cells by kind, with the worst distance from a logic cell to the nearest")
    out("free one and the logic cells beyond 25 um of any:")
    out("")
    out("=======  ====  ===========  ==========")
    out("kind     free  worst (um)   beyond 25")
    out("=======  ====  ===========  ==========")
    for kind, left, worst_kind, beyond in kind_reach:
        shown = f"{worst_kind:11.1f}" if worst_kind is not None else "        n/a"
        out(f"{kind:<7}  {left:4d}  {shown}  {beyond:10d}")
    out("=======  ====  ===========  ==========")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if changed or removed:
        sys.exit(f"fix_report: {len(changed) + len(removed)} cells changed; the fix is not metal-only")


if __name__ == "__main__":
    main()
