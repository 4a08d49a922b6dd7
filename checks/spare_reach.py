#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_targets import (NOT_COUNTED, PASS_THROUGH, PLATFORM_LEFS, SCAN_FLOP, footprint,  # noqa: E402
                               read_def, read_lef_pins, read_lef_sizes, unescape)

REACH_UM = 25.0
UNIT_SHARE = 0.8
LISTED = 20

SPARE_MASTERS = {
    "inv0": "INVx2_ASAP7_75t_L",
    "inv1": "INVx2_ASAP7_75t_L",
    "nand0": "NAND2x1_ASAP7_75t_L",
    "nand1": "NAND2x1_ASAP7_75t_L",
    "nor0": "NOR2x1_ASAP7_75t_L",
    "nor1": "NOR2x1_ASAP7_75t_L",
    "aoi": "AOI22x1_ASAP7_75t_L",
    "oai": "OAI22x1_ASAP7_75t_L",
    "xor": "XOR2x1_ASAP7_75t_L",
    "buf": "BUFx4f_ASAP7_75t_L",
    "flop": "SDFHx1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
}
TIE_OUTPUTS = {"tielo": ("L", "lo"), "tiehi": ("H", "hi")}
SPARE_NAME = re.compile(r"^u_spare_([A-Za-z0-9]+)_([A-Za-z0-9]+)$")
GRID_TAG = re.compile(r"^g\d+$")
SCAN_IN = re.compile(r"^scan_in(\[\d+\])?$")
SCAN_OUT = re.compile(r"^scan_out(\[\d+\])?$")
LANE_SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV)")
# Repair also drives the scan enable tree with clock inverters.
ENABLE_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
INVERTING = re.compile(r"^(INV|CKINV)")


def is_macro(master):
    return master.startswith("fakeram") or master == "lma_lane"


# REPORT

class Report:
    def __init__(self):
        self.rows = []
        self.listed = {}
        self.unlisted = {}

    def fail(self, check, subject, detail):
        count = self.listed.get(check, 0)
        if count < LISTED:
            print("FAIL %s %s: %s" % (check, subject, detail))
            self.listed[check] = count + 1
        else:
            self.unlisted[check] = self.unlisted.get(check, 0) + 1

    def failures(self, check):
        return self.listed.get(check, 0) + self.unlisted.get(check, 0)

    def row(self, check, value, limit):
        self.rows.append((check, value, limit, "FAIL" if self.failures(check) else "PASS"))

    def table(self):
        for check, count in sorted(self.unlisted.items()):
            print("FAIL %s: %d more failures not listed" % (check, count))
        print()
        print("%-8s %-66s %-16s %s" % ("check", "value", "limit", "verdict"))
        for row in self.rows:
            print("%-8s %-66s %-16s %s" % row)
        return sum(self.failures(check) for check, _, _, _ in self.rows)


# NETLIST VIEW

class Netlist:
    def __init__(self, design, lef_pins):
        self.masters = {c["name"]: c["master"] for c in design["components"]}
        self.loads = design["connections"]
        self.lef_pins = lef_pins
        self.port_direction = {p["name"]: p["direction"] for p in design["pins"]}
        self.net_of = {}
        for net, terminals in self.loads.items():
            for terminal in terminals:
                self.net_of[terminal] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            # A port that the block takes in drives its net.
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.port_direction.get(pin), "INOUT")
        return self.lef_pins.get(self.masters.get(inst), {}).get("pins", {}).get(pin)

    def driver(self, net):
        drivers = [t for t in self.loads.get(net, []) if self.direction(*t) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def trace_back(self, net, port, through):
        # Walk from a pin back to a port through buffers and inverters, and give the
        # inversion count, or the reason that the walk stopped.
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            source = self.driver(net)
            if source is None:
                return None, "net %s has %s driver" % (net, "no" if not self.loads.get(net) else "not exactly one")
            inst, pin = source
            if inst == "PIN":
                if pin == port:
                    return inversions, None
                return None, "reaches port %s instead of %s" % (pin, port)
            master = self.masters.get(inst, "")
            if CLOCK_GATE.match(master):
                return None, "behind clock gate %s" % inst
            if not through.match(master):
                return None, "driven by %s (%s)" % (inst, master)
            if INVERTING.match(master):
                inversions += 1
            net = self.net_of.get((inst, "A"))
            if net is None:
                return None, "%s has no input net" % inst
        return None, "loop at net %s" % net

    def chain_stage(self, net):
        # The chain elements that a net reaches through scan-path buffers, inverters
        # and hold cells.
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst == "PIN":
                    if SCAN_OUT.match(pin):
                        found.append(("out", pin))
                    continue
                master = self.masters.get(inst, "")
                lane_pin = LANE_SCAN_IN.match(pin)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst))
                elif PASS_THROUGH.match(master) and pin == "A":
                    frontier.append(self.net_of.get((inst, "Y")))
                elif master == "lma_lane" and lane_pin:
                    found.append(("lane", inst, lane_pin.group(1)))
        return found

    def next_net(self, node):
        if node[0] == "flop":
            return self.net_of.get((node[1], "QN"))
        if node[0] == "lane":
            return self.net_of.get((node[1], "scan_out[%s]" % node[2]))
        if node[0] == "in":
            return self.net_of.get(("PIN", node[1]))
        return None

    def complete_chains(self):
        # Flops that lie on a path from a scan_in port to a scan_out port. A hardened
        # lane is crossed from its scan_in[k] to its scan_out[k].
        starts = [("in", p) for p in self.port_direction if SCAN_IN.match(p)]
        edges = {}
        frontier = list(starts)
        while frontier:
            node = frontier.pop()
            if node in edges:
                continue
            edges[node] = self.chain_stage(self.next_net(node)) if node[0] != "out" else []
            frontier.extend(edges[node])
        reverse = {}
        for node, following in edges.items():
            for target in following:
                reverse.setdefault(target, []).append(node)
        complete = set()
        frontier = [node for node in edges if node[0] == "out"]
        while frontier:
            node = frontier.pop()
            if node in complete:
                continue
            complete.add(node)
            frontier.extend(reverse.get(node, []))
        on_chain = {node[1] for node in complete if node[0] == "flop"}
        reached = {node[1] for node in edges if node[0] == "flop"}
        return on_chain, reached


# GEOMETRY

def centre(component, sizes):
    box = footprint(component, sizes)
    return (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def module_centres(modules, sizes):
    centres = {}
    for tag, cells in modules.items():
        boxes = [footprint(c, sizes) for c in cells.values() if c["x"] is not None]
        if boxes:
            centres[tag] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2.0,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2.0)
    return centres


def nearest(point, centres):
    best = (float("inf"), None)
    for tag, spot in centres.items():
        reach = abs(point[0] - spot[0]) + abs(point[1] - spot[1])
        if reach < best[0]:
            best = (reach, tag)
    return best


# READING

def read_level(def_path, extra_lefs, report):
    sizes = read_lef_sizes(PLATFORM_LEFS + extra_lefs)
    lef_pins = read_lef_pins(PLATFORM_LEFS + extra_lefs)
    design = read_def(def_path)
    counted = {"COMPONENTS": len(design["components"]), "PINS": len(design["pins"]),
               "NETS": len(design["connections"])}
    for section, count in counted.items():
        wanted = design["declared"].get(section)
        if wanted is None:
            report.fail("input", section, "section missing from %s" % def_path)
        elif wanted != count:
            report.fail("input", section, "%d statements read of %d declared" % (count, wanted))
    for component in design["components"]:
        master = component["master"]
        if master not in sizes and not is_macro(master):
            report.fail("input", component["name"], "no LEF size for %s" % master)
        if master not in lef_pins and not is_macro(master):
            report.fail("input", component["name"], "no LEF pins for %s" % master)
    report.row("input", "%d cells, %d nets, %d ports" % (counted["COMPONENTS"], counted["NETS"], counted["PINS"]),
               "as declared")
    return design, sizes, lef_pins


def group_modules(design, units, report):
    modules = {}
    for component in design["components"]:
        if not component["name"].startswith("u_spare_"):
            continue
        match = SPARE_NAME.match(component["name"])
        if not match:
            report.fail("cells", component["name"], "spare name not of the form u_spare_<module>_<cell>")
            continue
        tag, cell = match.groups()
        if not GRID_TAG.match(tag) and tag not in units:
            report.fail("cells", component["name"], "module %s is neither a grid module nor a listed unit" % tag)
            continue
        modules.setdefault(tag, {})[cell] = component
    return modules


# CHECKS

def check_cells(report, modules):
    complete = 0
    for tag in sorted(modules):
        cells = modules[tag]
        faults = 0
        for cell, master in SPARE_MASTERS.items():
            if cell not in cells:
                report.fail("cells", "u_spare_%s" % tag, "no %s cell" % cell)
                faults += 1
            elif cells[cell]["master"] != master:
                report.fail("cells", cells[cell]["name"], "master %s, wanted %s" % (cells[cell]["master"], master))
                faults += 1
        for cell in sorted(set(cells) - set(SPARE_MASTERS)):
            report.fail("cells", cells[cell]["name"], "not one of the 13 spare cells")
            faults += 1
        for cell in cells.values():
            if cell["x"] is None:
                report.fail("cells", cell["name"], "not placed")
                faults += 1
        complete += faults == 0
    if not modules:
        report.fail("cells", "level", "no spare modules")
    report.row("cells", "%d of %d modules complete with the right masters" % (complete, len(modules)),
               "13 cells each")


def logic_cells(design):
    for component in design["components"]:
        master = component["master"]
        if NOT_COUNTED.match(master) or is_macro(master) or component["name"].startswith("u_spare_"):
            continue
        yield component


def check_reach(report, design, sizes, centres):
    worst = (0.0, None, None)
    count = 0
    for component in logic_cells(design):
        count += 1
        if component["x"] is None:
            report.fail("reach", component["name"], "not placed")
            continue
        if not centres:
            continue
        reach, tag = nearest(centre(component, sizes), centres)
        if reach > REACH_UM:
            report.fail("reach", component["name"], "%.1f um from the nearest module%s" % (
                reach, " (%s)" % tag if tag else ""))
        if reach > worst[0]:
            worst = (reach, component["name"], tag)
    if not centres:
        report.fail("reach", "level", "no placed spare module")
        report.row("reach", "%d logic cells, no module" % count, "<= %g um" % REACH_UM)
        return
    report.row("reach", "worst %.1f um, %s to %s, over %d logic cells" % (worst[0], worst[1], worst[2], count),
               "<= %g um" % REACH_UM)


def check_units(report, design, sizes, centres, units):
    # A unit's module must take in, within its reach, at least UNIT_SHARE of the unit's
    # cells that the best place for it would. The place is judged against the best
    # rather than the unit's centroid, since a unit in two groups has its centroid
    # between them, often over an SRAM.
    lines = []
    worst = (2.0, None)
    for tag, prefix in units.items():
        cells = [c for c in design["components"] if c["name"].startswith(tuple(prefix.split("|"))) and c["x"] is not None
                 and not NOT_COUNTED.match(c["master"]) and not is_macro(c["master"])]
        if not cells:
            report.fail("units", tag, "no placed cell named %s*" % prefix)
            lines.append((tag, prefix, 0, "-", "FAIL"))
            continue
        if tag not in centres:
            report.fail("units", tag, "no module u_spare_%s_*" % tag)
            lines.append((tag, prefix, len(cells), "no module", "FAIL"))
            continue
        points = [centre(c, sizes) for c in cells]
        step = max(1, len(points) // 400)
        best = max(sum(1 for q in points if distance(p, q) <= REACH_UM) for p in points[::step])
        near = sum(1 for q in points if distance(centres[tag], q) <= REACH_UM)
        ratio = near / best
        verdict = "PASS" if ratio >= UNIT_SHARE else "FAIL"
        if verdict == "FAIL":
            report.fail("units", tag, "module reaches %d of %d cells %s*, the best place %d" % (near, len(cells), prefix, best))
        worst = min(worst, (ratio, tag))
        lines.append((tag, prefix, len(cells), "%d / %d" % (near, best), verdict))
    measured = "worst %.0f%% of the best place (%s)" % (100 * worst[0], worst[1]) if worst[1] else "none measured"
    report.row("units", "%d units, %s" % (len(units), measured), ">= %.0f%%" % (100 * UNIT_SHARE))
    return lines


def check_flops(report, netlist, modules):
    flops = {tag: cells["flop"]["name"] for tag, cells in modules.items() if "flop" in cells}
    on_chain, reached = netlist.complete_chains()
    good = 0
    for tag, flop in sorted(flops.items()):
        faults = []
        if flop not in reached:
            faults.append("not reached from any scan_in port")
        elif flop not in on_chain:
            faults.append("does not reach a scan_out port")
        clock = netlist.net_of.get((flop, "CLK"))
        if clock is None:
            faults.append("CLK open")
        else:
            inversions, why = netlist.trace_back(clock, "clk", CLOCK_BUFFER)
            if why:
                faults.append("CLK %s" % why)
            elif inversions % 2:
                faults.append("CLK on the inverted clock")
        data = netlist.net_of.get((flop, "D"))
        if data != "u_spare_%s_lo" % tag:
            faults.append("D on %s, not u_spare_%s_lo" % (data or "no net", tag))
        enable = netlist.net_of.get((flop, "SE"))
        if enable is None:
            faults.append("SE open")
        else:
            inversions, why = netlist.trace_back(enable, "scan_en", ENABLE_BUFFER)
            if why:
                faults.append("SE %s" % why)
            elif inversions % 2:
                faults.append("SE on the inverted scan enable")
        for fault in faults:
            report.fail("flops", flop, fault)
        good += not faults
    report.row("flops", "%d of %d on a chain, the free-running clock, scan_en and own tie" % (good, len(flops)),
               "every flop")


def check_ties(report, netlist, modules):
    gates = 0
    good = 0
    for tag, cells in sorted(modules.items()):
        tie_nets = {"u_spare_%s_lo" % tag, "u_spare_%s_hi" % tag}
        own = {c["name"] for c in cells.values()}
        for cell, (pin, level) in TIE_OUTPUTS.items():
            if cell in cells:
                name = cells[cell]["name"]
                net = netlist.net_of.get((name, pin))
                if net != "u_spare_%s_%s" % (tag, level):
                    report.fail("ties", "%s/%s" % (name, pin), "on %s, not u_spare_%s_%s" % (net or "no net", tag, level))
        for net in sorted(tie_nets):
            for inst, pin in netlist.loads.get(net, []):
                if inst not in own:
                    report.fail("ties", net, "also reaches %s/%s" % (inst, pin))
        for cell, component in sorted(cells.items()):
            if cell == "flop" or cell in TIE_OUTPUTS:
                continue
            gates += 1
            name = component["name"]
            faults = 0
            for pin, direction in sorted(netlist.lef_pins.get(component["master"], {}).get("pins", {}).items()):
                net = netlist.net_of.get((name, pin))
                if direction == "INPUT":
                    if net is None:
                        report.fail("ties", "%s/%s" % (name, pin), "input open")
                        faults += 1
                    elif net not in tie_nets:
                        report.fail("ties", "%s/%s" % (name, pin), "input on %s, not its module's tie net" % net)
                        faults += 1
                elif direction == "OUTPUT" and net is not None:
                    others = [t for t in netlist.loads.get(net, []) if t != (name, pin)]
                    if others:
                        report.fail("ties", "%s/%s" % (name, pin), "output drives %s with %d other connections" % (
                            net, len(others)))
                        faults += 1
            good += not faults
    report.row("ties", "%d of %d gates with every input tied and the output open" % (good, gates), "every gate")


def main():
    parser = argparse.ArgumentParser(description="Spare modules of a placed or routed level against their reach rules.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the lane's abstract")
    parser.add_argument("--unit", action="append", default=[], metavar="TAG=PREFIX",
                        help="a unit that must have its own module, by the name prefixes of its cells, split by |")
    args = parser.parse_args()

    units = {}
    for option in args.unit:
        tag, separator, prefix = option.partition("=")
        if not separator or not tag or not prefix:
            parser.error("--unit wants TAG=PREFIX, got %s" % option)
        units[tag] = unescape(prefix)

    report = Report()
    design, sizes, lef_pins = read_level(args.def_file, args.lef, report)
    netlist = Netlist(design, lef_pins)
    modules = group_modules(design, units, report)
    centres = module_centres(modules, sizes)

    check_cells(report, modules)
    check_reach(report, design, sizes, centres)
    unit_lines = check_units(report, design, sizes, centres, units)
    check_flops(report, netlist, modules)
    check_ties(report, netlist, modules)
    failures = report.table()

    # SUMMARY
    if unit_lines:
        print()
        print("%-12s %-24s %7s %-12s %s" % ("unit", "prefix", "cells", "reach/best", "verdict"))
        for line in unit_lines:
            print("%-12s %-24s %7d %-12s %s" % line)

    spares = [c for cells in modules.values() for c in cells.values()]
    standard = [c for c in design["components"] if not NOT_COUNTED.match(c["master"]) and not is_macro(c["master"])]
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in spares if c["master"] in sizes)
    grid = sum(1 for tag in modules if GRID_TAG.match(tag))
    print()
    print("%-14s %s" % ("modules", "%d (%d grid, %d unit)" % (len(modules), grid, len(modules) - grid)))
    print("%-14s %d" % ("spare cells", len(spares)))
    print("%-14s %.2f um2" % ("spare area", area))
    print("%-14s %.2f%% of %d standard cells (fill, tap and decap not counted)" % (
        "share", 100.0 * len(spares) / len(standard) if standard else 0.0, len(standard)))
    print()
    print("spare reach: %s (%d failed)" % ("PASS" if failures == 0 else "FAIL", failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
