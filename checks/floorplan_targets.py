#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEFS = glob.glob(os.path.join(FLOW_HOME, "platforms/asap7/lef/*.lef"))

NOT_COUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


# LEF AND DEF READING

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name, pin = words[1], None
                    macros[name] = {"class": None, "pins": {}}
                elif name is None or len(words) < 2:
                    continue
                elif words[0] == "END":
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    macros[name]["pins"][pin] = words[1]
    return macros


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [part.strip() for part in re.split(r"^\s*-\s", body, flags=re.M) if part.strip()]


def declared(text, section):
    match = re.search(r"^%s\s+(\d+)\s*;" % section, text, re.M)
    return int(match.group(1)) if match else None


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def net_terminals(item):
    # Routing follows the first "+" and its points would match as terminals, so
    # only the part before it is read.
    item = re.sub(r"\+\s*SYNTHESIZED\s*\)", ")", item)
    head = re.split(r"\s\+\s", item.split(";")[0], maxsplit=1)[0]
    name, rest = (re.split(r"\s+", head, maxsplit=1) + [""])[:2]
    return unescape(name), [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die
    design["declared"] = {section: declared(text, section) for section in ("COMPONENTS", "PINS", "NETS")}
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        width = max(count_x * step_x, step_x)
        height = max(count_y * step_y, step_y)
        rows.append((x / units, y / units, width / units, height / units))
    design["rows"] = rows
    components = []
    for item in statements(text, "COMPONENTS"):
        words = item.replace("\n", " ").split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
        components.append({
            "name": words[0].replace("\\", ""),
            "master": words[1],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        })
    design["components"] = components
    pins = []
    for item in statements(text, "PINS"):
        words = item.split()
        use = re.search(r"\+\s*USE\s+(\S+)", item)
        place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        layer = re.search(r"LAYER\s+(\S+)", item)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", item)
        pins.append({
            "name": words[0],
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "layer": layer.group(1) if layer else None,
        })
    design["pins"] = pins
    blockages = []
    for item in statements(text, "BLOCKAGES"):
        if item.startswith("PLACEMENT"):
            for box in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                blockages.append([int(v) / units for v in box.groups()])
    design["blockages"] = blockages
    nets = {}
    connections = {}
    for item in statements(text, "NETS"):
        name = item.split()[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split(";")[0])
        net, terminals = net_terminals(item)
        connections[net] = terminals
    design["nets"] = nets
    design["connections"] = connections
    return design


# CHECKS

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print("%-4s %-28s %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failures += 1


def core_box(design):
    # Rows are cut around macros and lanes, so the core is the die less the
    # margin of the westmost row, taken alike on all four sides.
    rows = design["rows"]
    die = design["die"]
    margin = min(r[0] for r in rows) - die[0]
    return die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin


def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def pin_edge(component):
    # A fakeram has every pin on its left edge when unrotated.
    return "west" if component["orient"] in ("N", "FS") else "east"


def check_placed(report, design):
    unplaced = [c["name"] for c in design["components"] if c["status"] == "UNPLACED"]
    report.item("all placed", not unplaced, "%d unplaced" % len(unplaced))


def check_utilization(report, design, sizes, low, high, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"]:
        if NOT_COUNTED.match(component["master"]):
            continue
        width, height = sizes[component["master"]]
        used += width * height
    value = 100.0 * used / core_area
    report.item("utilization", low <= value <= high, "%.1f%% (target %.0f%% to %.0f%%)" % (value, low, high))
    return value


def check_aspect(report, design, low, high):
    die = design["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.item("aspect", low <= aspect <= high, "%.2f : 1 (%.1f x %.1f um)" % (
        aspect, die[2] - die[0], die[3] - die[1]))


def edge_of(pin, die):
    tolerance = 0.5
    if abs(pin["y"] - die[1]) < tolerance:
        return "south"
    if abs(pin["y"] - die[3]) < tolerance:
        return "north"
    if abs(pin["x"] - die[0]) < tolerance:
        return "west"
    if abs(pin["x"] - die[2]) < tolerance:
        return "east"
    return "inside"


def check_pin_sides(report, design, rules):
    die = design["die"]
    wrong = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            wrong.append(pin["name"] + " unplaced")
            continue
        side = edge_of(pin, die)
        for pattern, wanted in rules:
            if re.match(pattern, pin["name"]):
                if side != wanted:
                    wrong.append("%s on %s" % (pin["name"], side))
                break
        else:
            wrong.append(pin["name"] + " has no rule")
    report.item("pin sides", not wrong, "%d misplaced %s" % (len(wrong), " ".join(wrong[:4])))


def check_macro_pairs(report, design, sizes, master, count, channel_low, channel_high):
    macros = [c for c in design["components"] if c["master"] == master]
    report.item("macro count " + master, len(macros) == count, "%d of %d" % (len(macros), count))
    boxes = sorted((footprint(c, sizes), c) for c in macros)
    faults = []
    channels = []
    for index in range(0, len(boxes) - 1, 2):
        (west_box, west), (east_box, east) = boxes[index], boxes[index + 1]
        gap = east_box[0] - west_box[2]
        if not channel_low <= gap <= channel_high:
            faults.append("%s-%s gap %.2f" % (west["name"], east["name"], gap))
        if pin_edge(west) != "east" or pin_edge(east) != "west":
            faults.append("%s/%s pins not facing" % (west["orient"], east["orient"]))
        channels.append((west_box[2], max(west_box[1], east_box[1]), east_box[0], min(west_box[3], east_box[3])))
    report.item("macro pairs", not faults and len(boxes) % 2 == 0,
                "%d pairs, %s" % (len(boxes) // 2, "; ".join(faults[:3]) or "pin edges face channels"))
    return channels


def check_keep_outs(report, design, sizes, channels):
    uncovered = []
    for channel in channels:
        covered = any(b[0] <= channel[0] + 0.01 and b[2] >= channel[2] - 0.01 and
                      b[1] <= channel[1] + 0.01 and b[3] >= channel[3] - 0.01 for b in design["blockages"])
        if not covered:
            uncovered.append(channel)
    intruders = []
    for component in design["components"]:
        if component["x"] is None or component["master"] not in sizes:
            continue
        if component["master"].startswith("fakeram") or component["master"] == "lma_lane":
            continue
        box = footprint(component, sizes)
        for channel in channels:
            if box[0] < channel[2] - 0.01 and box[2] > channel[0] + 0.01 and \
               box[1] < channel[3] - 0.01 and box[3] > channel[1] + 0.01:
                intruders.append(component["name"])
    report.item("channel keep-outs", not uncovered and not intruders,
                "%d channels without blockage, %d cells inside" % (len(uncovered), len(intruders)))


def read_block_chains(path):
    # One line a chain of the hardened block: start pin, end pin, flops.
    chains = {}
    for line in open(path):
        words = line.split()
        if len(words) == 3:
            chains[words[0]] = (words[1], int(words[2]))
    return chains


def check_scan(report, design, chains, block_chains=None, balance_pct=5.0):
    masters = {c["name"]: c["master"] for c in design["components"]}
    plain = [n for n, m in masters.items() if PLAIN_FLOP.match(m)]
    scan = {n for n, m in masters.items() if SCAN_FLOP.match(m)}
    report.item("scan flops", not plain and scan, "%d scan flops, %d plain flops" % (len(scan), len(plain)))
    loads_of = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            loads_of.setdefault(net, []).append((inst.replace("\\", ""), pin))
    net_of_pin = {}
    for net, terminals in loads_of.items():
        for terminal in terminals:
            net_of_pin[terminal] = net
    unknown = set()

    def next_stage(net, index):
        # Buffers and inverters may stand between chain elements, and a flop's
        # output also feeds its functional loads, so search through them. A hardened
        # lane passes its own chain on, with the flops that its stitch reported.
        frontier = [(net, 0)]
        for _ in range(24):
            following = []
            for current, passed in frontier:
                for inst, pin in loads_of.get(current, []):
                    if inst == "PIN" and pin == "scan_out[%d]" % index:
                        return "end", None, passed
                    master = masters.get(inst, "")
                    if SCAN_FLOP.match(master) and pin == "SI":
                        return "flop", inst, passed
                    if PASS_THROUGH.match(master) and pin == "A":
                        following.append((net_of_pin.get((inst, "Y")), passed))
                    if master == "lma_lane" and pin.startswith("scan_in["):
                        if block_chains is None or pin not in block_chains:
                            unknown.add(pin)
                            end, flops = pin.replace("scan_in", "scan_out"), 0
                        else:
                            end, flops = block_chains[pin]
                        following.append((net_of_pin.get((inst, end)), passed + flops))
            frontier = [(n, passed) for n, passed in following if n]
        return "lost", None, 0

    seen = set()
    lengths = []
    complete = 0
    for index in range(chains):
        net = net_of_pin.get(("PIN", "scan_in[%d]" % index))
        length = 0
        while net:
            kind, inst, passed = next_stage(net, index)
            length += passed
            if kind == "end":
                complete += 1
                break
            if kind == "lost" or inst in seen:
                break
            seen.add(inst)
            length += 1
            net = net_of_pin.get((inst, "QN"))
        lengths.append(length)
    missing = len(scan - seen)
    report.item("scan chains", complete == chains and missing == 0,
                "%d of %d reach their scan_out, lengths %s, %d flops on no chain" % (
                    complete, chains, lengths, missing))
    if unknown:
        report.item("lane chain lengths", False, "no length for lane pins %s" % " ".join(sorted(unknown)))

    # Shift time is set by the longest chain.
    average = sum(lengths) / len(lengths) if lengths else 0.0
    over = 100.0 * (max(lengths) / average - 1.0) if average else 100.0
    report.item("scan balance", over <= balance_pct,
                "longest %d flops, %.1f%% over the average of %.1f (at most %.0f%%)" % (
                    max(lengths, default=0), over, average, balance_pct))


def check_settings(report, settings, wanted):
    for key, value in wanted.items():
        found = settings.get(key)
        report.item("setting " + key, found == value, "%s (wanted %s)" % (found, value))


def read_settings(path):
    settings = {}
    if not path or not os.path.exists(path):
        return settings
    for line in open(path):
        match = re.match(r"\s*set_routing_layers\s+-signal\s+(\w+)-(\w+)", line)
        if match:
            settings["min_routing_layer"] = match.group(1)
            settings["max_routing_layer"] = match.group(2)
    return settings


# LEVELS

def lane(report, design, sizes, settings, args):
    core = core_box(design)
    check_placed(report, design)
    check_utilization(report, design, sizes, args.util_low, args.util_high, core)
    check_aspect(report, design, 1.35, 1.65)
    check_pin_sides(report, design, [(r".*", "south")])
    channels = check_macro_pairs(report, design, sizes, "fakeram_256x64", 8, 5.0, 7.0)
    bank_bottom = min(footprint(c, sizes)[1] for c in design["components"] if c["master"] == "fakeram_256x64")
    report.item("banks on far edge", bank_bottom > (core[1] + core[3]) / 2,
                "lowest bank edge at %.1f um of %.1f" % (bank_bottom, core[3]))
    check_keep_outs(report, design, sizes, channels)
    check_scan(report, design, 4)
    check_settings(report, settings, {"max_routing_layer": "M6", "min_routing_layer": "M2"})


def cluster(report, design, sizes, settings, args):
    core = core_box(design)
    check_placed(report, design)
    check_utilization(report, design, sizes, 0.0, 100.0, core)
    check_pin_sides(report, design, [
        (r"^(s_axis_|rst_n|clk|scan_en|scan_in)", "west"),
        (r"^(m_axis_|scan_out)", "east"),
    ])
    lanes = {c["name"]: c for c in design["components"] if c["master"] == "lma_lane"}
    report.item("lane count", len(lanes) == 4, "%d lanes" % len(lanes))
    if len(lanes) == 4:
        box = {name: footprint(c, sizes) for name, c in lanes.items()}
        north = [n for n in ("u_lane0", "u_lane1")]
        south = [n for n in ("u_lane2", "u_lane3")]
        # Lane ports are on the lane's own south edge, so the south row is mirrored.
        orient_ok = all(lanes[n]["orient"] in ("N", "FN") for n in north) and \
            all(lanes[n]["orient"] in ("FS", "S") for n in south)
        report.item("lane orientation", orient_ok, " ".join("%s %s" % (n, lanes[n]["orient"]) for n in sorted(lanes)))
        layout_ok = box["u_lane0"][1] > box["u_lane2"][3] and box["u_lane0"][2] <= box["u_lane1"][0] and \
            box["u_lane2"][2] <= box["u_lane3"][0]
        report.item("lanes 2x2", layout_ok, "lanes 0 and 1 north, 0 and 2 west")
        gaps = [box["u_lane1"][0] - box["u_lane0"][2], box["u_lane3"][0] - box["u_lane2"][2]]
        report.item("lane channels", all(0 <= g <= 12.0 for g in gaps), "west-east gaps %s um (at most 12)" % (
            ["%.1f" % g for g in gaps]))
    check_macro_pairs(report, design, sizes, "fakeram_256x128", 8, 0.0, 12.0)
    block_chains = read_block_chains(args.lane_chains) if args.lane_chains else None
    check_scan(report, design, 20, block_chains)
    check_settings(report, settings, {"max_routing_layer": "M7", "min_routing_layer": "M2"})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane", "cluster"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", help="flow settings file holding the routing layers")
    parser.add_argument("--lane-chains", help="the lane's chain lengths as its stitch wrote them")
    parser.add_argument("--util-low", type=float, default=45.0)
    parser.add_argument("--util-high", type=float, default=56.0)
    args = parser.parse_args()
    sizes = read_lef_sizes(PLATFORM_LEFS + args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    report = Report()
    if args.level == "lane":
        lane(report, design, sizes, settings, args)
    else:
        cluster(report, design, sizes, settings, args)
    print("floorplan targets: %s (%d failed)" % ("PASS" if report.failures == 0 else "FAIL", report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
