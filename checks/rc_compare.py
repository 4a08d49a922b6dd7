#!/usr/bin/env python3

import argparse
import collections
import re
import sys

UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6, "PF": 1e3, "FF": 1.0, "NF": 1e6, "UF": 1e9}
HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
          "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT")


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.couplings = 0
        self.resistors = 0
        self.resistance = 0.0
        self.driver = None
        self.sinks = []
        self.node_caps = collections.defaultdict(float)
        self.edges = collections.defaultdict(list)

    def owns(self, node, delimiter):
        return node.startswith(self.name + delimiter) or node == self.driver or node in self.sinks or node == self.name


def unescape(name):
    return name.replace("\\", "")


def read_spef(path, wanted):
    """Every net's sums, and the full network of the nets in wanted."""
    names = {}
    nets = {}
    totals = {}
    current = None
    section = None
    c_scale = r_scale = None
    delimiter = ":"

    def resolve(token):
        if token.startswith("*"):
            key, _, rest = token.partition(delimiter)
            if key not in names:
                raise SpefError("unknown name %s" % key)
            return names[key] + (delimiter + rest if rest else "")
        return unescape(token)

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            fields = text.split()
            keyword = fields[0]
            try:
                if keyword.startswith("*") and not keyword[1:2].isdigit():
                    if keyword == "*C_UNIT" or keyword == "*R_UNIT":
                        scale = float(fields[1]) * UNITS[fields[2].upper()]
                        if keyword == "*C_UNIT":
                            c_scale = scale
                        else:
                            r_scale = scale
                    elif keyword == "*DELIMITER":
                        delimiter = fields[1]
                    elif keyword in HEADER:
                        pass
                    elif keyword in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                        section = keyword
                    elif keyword == "*D_NET":
                        if c_scale is None or r_scale is None:
                            raise SpefError("net ahead of *C_UNIT or *R_UNIT")
                        name = resolve(fields[1])
                        current = Net(name, float(fields[2]) * c_scale)
                        totals[name] = current
                        if name in wanted:
                            nets[name] = current
                        section = "*D_NET"
                    elif keyword == "*END":
                        current = None
                        section = None
                    elif keyword in ("*P", "*I") and section == "*CONN":
                        if current and current.name in nets:
                            pin = resolve(fields[1])
                            driving = (keyword == "*P") == (fields[2] == "I")
                            if driving:
                                current.driver = pin
                            else:
                                current.sinks.append(pin)
                    else:
                        raise SpefError("unknown keyword %s" % keyword)
                elif section == "*NAME_MAP" and len(fields) == 2:
                    names[keyword] = unescape(fields[1])
                elif section == "*PORTS" and len(fields) >= 2:
                    pass
                elif section == "*CAP" and len(fields) in (3, 4):
                    if current:
                        value = float(fields[-1]) * c_scale
                        if current.name in nets:
                            node = resolve(fields[1])
                            if len(fields) == 4 and not current.owns(node, delimiter):
                                node = resolve(fields[2])
                            current.node_caps[node] += value
                        if len(fields) == 3:
                            current.ground += value
                        else:
                            current.coupling += value
                            current.couplings += 1
                elif section == "*RES" and len(fields) == 4:
                    if current:
                        value = float(fields[3]) * r_scale
                        if current.name in nets:
                            start, end = resolve(fields[1]), resolve(fields[2])
                            current.edges[start].append((end, value))
                            current.edges[end].append((start, value))
                        current.resistors += 1
                        current.resistance += value
                else:
                    raise SpefError("cannot read this line")
            except (SpefError, ValueError, IndexError, KeyError) as error:
                raise SpefError("%s:%d: %s: %s" % (path, number, error, text[:100]))
    return nets, totals


def walk(net):
    """Worst driver-to-sink resistance and Elmore delay (ps), couplings taken as ground."""
    if net.driver is None or not net.edges:
        return 0.0, 0.0
    parent = {net.driver: (None, 0.0)}
    order = [net.driver]
    for node in order:
        for neighbour, value in net.edges[node]:
            if neighbour not in parent:
                parent[neighbour] = (node, value)
                order.append(neighbour)
    downstream = dict(net.node_caps)
    for node in reversed(order[1:]):
        upper = parent[node][0]
        downstream[upper] = downstream.get(upper, 0.0) + downstream.get(node, 0.0)
    resistance = {net.driver: 0.0}
    elmore = {net.driver: 0.0}
    for node in order[1:]:
        upper, value = parent[node]
        resistance[node] = resistance[upper] + value
        elmore[node] = elmore[upper] + value * downstream.get(node, 0.0) / 1000.0
    sinks = [sink for sink in net.sinks if sink in resistance]
    if not sinks:
        return 0.0, 0.0
    return max(resistance[sink] for sink in sinks), max(elmore[sink] for sink in sinks)


def read_stages(report_path):
    """Per net of the launch and data path: cell delay and slew at the driver, wire delay and slew at the load."""
    stages = collections.OrderedDict()
    driver = None
    net = None
    with open(report_path) as stream:
        for line in stream:
            if "data arrival time" in line:
                break
            fields = line.split()
            if len(fields) == 2 and fields[1] == "(net)":
                net = unescape(fields[0])
                continue
            marks = [index for index, field in enumerate(fields) if field in ("^", "v")]
            if not marks:
                continue
            numbers = [float(field) for field in fields[:marks[0]]]
            if len(numbers) == 4:
                driver = {"slew": numbers[1], "delay": numbers[2]}
            elif len(numbers) == 3 and net is not None and net not in stages and driver is not None:
                stages[net] = {"cell": driver["delay"], "driver_slew": driver["slew"], "wire": numbers[1],
                               "load_slew": numbers[0]}
    if not stages:
        raise SpefError("%s: no path stages" % report_path)
    return stages


def read_cuts(lef_path):
    cuts = set()
    vias = {}
    layer = via = None
    with open(lef_path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "LAYER" and via is None and len(fields) == 2:
                layer = fields[1]
            elif fields[0] == "TYPE" and layer and fields[1] == "CUT":
                cuts.add(layer)
            elif fields[0] == "END" and layer and fields[1:2] == [layer]:
                layer = None
            elif fields[0] == "VIA" and len(fields) >= 2:
                via = fields[1]
                vias[via] = collections.Counter()
                current_layer = None
            elif via and fields[0] == "LAYER":
                current_layer = fields[1].rstrip(";")
            elif via and fields[0] == "RECT" and current_layer in cuts:
                vias[via][current_layer] += 1
            elif via and fields[0] == "END" and fields[1:2] == [via]:
                via = None
    return cuts, vias


def read_def_vias(def_path, cuts, vias, wanted):
    """Via instances of each wanted net, as (cut layer, cuts) counts."""
    counts = {name: collections.Counter() for name in wanted}
    section = None
    net = None
    definition = None
    with open(def_path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "VIAS":
                section = "VIAS"
                continue
            if fields[0] == "NETS":
                section = "NETS"
                continue
            if fields[0] == "END" and fields[1:2] in (["VIAS"], ["NETS"]):
                section = None
                continue
            if section == "VIAS":
                if fields[0] == "-":
                    definition = fields[1]
                    vias[definition] = collections.Counter()
                rows = columns = 1
                match = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
                if match:
                    rows, columns = int(match.group(1)), int(match.group(2))
                match = re.search(r"\+ LAYERS \S+ (\S+) \S+", line)
                if match and definition:
                    vias[definition][match.group(1)] = rows * columns
                for cut in re.findall(r"\+ RECT (\S+)", line):
                    if cut in cuts and definition:
                        vias[definition][cut] += 1
            elif section == "NETS":
                if fields[0] == "-":
                    name = unescape(fields[1])
                    net = counts.get(name)
                    continue
                if net is None:
                    continue
                for token in fields:
                    if token in vias:
                        for cut, number in vias[token].items():
                            net[(cut, number)] += 1
    return counts


def read_cut_ohms(setrc_path):
    """Per-cut resistance in ohms from the kit's set_layer_rc -via lines (kohm)."""
    ohms = {}
    with open(setrc_path) as stream:
        for line in stream:
            match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                ohms[match.group(1)] = float(match.group(2)) * 1e3
    if not ohms:
        raise SpefError("%s: no set_layer_rc -via lines" % setrc_path)
    return ohms


def main():
    parser = argparse.ArgumentParser(description="Compare two extractions net by net.")
    parser.add_argument("first", help="SPEF file")
    parser.add_argument("second", help="SPEF file")
    parser.add_argument("nets", nargs="*", help="net names")
    parser.add_argument("--net-file", help="file of net names, one a line")
    parser.add_argument("--labels", default="first,second", help="two column names, comma separated")
    parser.add_argument("--def", dest="def_path", help="routed DEF, to count each net's vias")
    parser.add_argument("--lef", help="technology LEF, for its cut layers and vias")
    parser.add_argument("--setrc", help="the kit's setRC.tcl, for the resistance of each cut")
    parser.add_argument("--totals", action="store_true", help="also sum every net found in both files")
    parser.add_argument("--reports", nargs=2, metavar="REPORT",
                        help="report_checks -fields {slew cap net} of the same path on each file, for stage delays")
    args = parser.parse_args()

    wanted = list(args.nets)
    if args.net_file:
        with open(args.net_file) as stream:
            wanted += [line.split("#")[0].strip() for line in stream if line.split("#")[0].strip()]
    wanted = [unescape(name) for name in dict.fromkeys(wanted)]
    if not wanted and not args.totals:
        parser.error("no nets given")
    labels = args.labels.split(",")
    if len(labels) != 2:
        parser.error("--labels takes two names")
    if args.def_path and not args.lef:
        parser.error("--def needs --lef")

    try:
        first, first_totals = read_spef(args.first, set(wanted))
        second, second_totals = read_spef(args.second, set(wanted))
        vias = ohms = None
        if args.def_path:
            cuts, lef_vias = read_cuts(args.lef)
            vias = read_def_vias(args.def_path, cuts, lef_vias, wanted)
        if args.setrc:
            ohms = read_cut_ohms(args.setrc)
        stages = [read_stages(path) for path in args.reports] if args.reports else None
    except (OSError, SpefError) as error:
        print("rc_compare: FAIL %s" % error)
        return 1

    missing = 0
    for name in wanted:
        for label, nets in zip(labels, (first, second)):
            if name not in nets:
                print("rc_compare: FAIL net %s missing from %s" % (name, label))
                missing += 1
    if missing:
        return 1

    row = "  %-26s %12s %12s %10s"
    for name in wanted:
        a, b = first[name], second[name]
        a_path, a_elmore = walk(a)
        b_path, b_elmore = walk(b)
        print("net %s (driver %s, %d sinks)" % (name, a.driver, len(a.sinks)))
        print(row % ("", labels[0], labels[1], "difference"))
        for title, x, y, form in (
                ("total capacitance (fF)", a.total, b.total, "%.3f"),
                ("ground capacitance (fF)", a.ground, b.ground, "%.3f"),
                ("coupling capacitance (fF)", a.coupling, b.coupling, "%.3f"),
                ("couplings", a.couplings, b.couplings, "%d"),
                ("resistors", a.resistors, b.resistors, "%d"),
                ("total resistance (ohm)", a.resistance, b.resistance, "%.1f"),
                ("worst path resistance (ohm)", a_path, b_path, "%.1f"),
                ("worst Elmore delay (ps)", a_elmore, b_elmore, "%.3f")):
            print(row % (title, form % x, form % y, form % (y - x)))
        if stages is not None:
            if name not in stages[0] or name not in stages[1]:
                print("rc_compare: FAIL net %s not on the reported path of both files" % name)
                return 1
            a_stage, b_stage = stages[0][name], stages[1][name]
            for title, key in (("driver cell delay (ps)", "cell"), ("slew at driver (ps)", "driver_slew"),
                               ("wire delay (ps)", "wire"), ("slew at load (ps)", "load_slew")):
                x, y = a_stage[key], b_stage[key]
                print(row % (title, "%.2f" % x, "%.2f" % y, "%.2f" % (y - x)))
        if vias is not None:
            counted = vias[name]
            layers = sorted({cut for cut, _ in counted})
            text = ", ".join("%s %d" % (cut, sum(n for (c, _), n in counted.items() if c == cut)) for cut in layers)
            print("  vias: %s" % (text or "none"))
            if ohms is not None:
                series = sum(n * ohms.get(cut, 0.0) / cuts for (cut, cuts), n in counted.items())
                print("  via resistance at the kit's values (ohm): %.1f" % series)
        print()

    if args.totals:
        common = sorted(set(first_totals) & set(second_totals))
        only = len(set(first_totals) ^ set(second_totals))
        print("all %d nets in both files (%d in one only)" % (len(common), only))
        print(row % ("", labels[0], labels[1], "change"))
        for title, field in (("total capacitance (pF)", "total"), ("ground capacitance (pF)", "ground"),
                             ("coupling capacitance (pF)", "coupling"), ("total resistance (kohm)", "resistance")):
            x = sum(getattr(first_totals[name], field) for name in common) / 1e3
            y = sum(getattr(second_totals[name], field) for name in common) / 1e3
            print(row % (title, "%.3f" % x, "%.3f" % y, "%+.2f%%" % (100.0 * (y - x) / x if x else 0.0)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
