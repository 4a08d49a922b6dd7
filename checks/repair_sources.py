#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_targets import PLATFORM_LEFS, read_lef_sizes  # noqa: E402
from placed_cells import count_layout, read_netlist, classify, clock_nets  # noqa: E402
from floorplan_targets import read_def  # noqa: E402

PLACED_CLASSES = ["logic", "repair buffers", "clock tree", "hold cells", "spare cells", "tie cells"]
PREFIX = re.compile(r"^(.*?)\d+$")

# Repair names that tell the cause on their own
NAME_CAUSES = {"load_slew": "slew", "max_cap": "capacitance", "max_length": "wire length",
               "input": "port buffering", "output": "port buffering"}


# SNAPSHOTS

def read_listing(path):
    cells = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) >= 2:
                cells[fields[0].replace("\\", "")] = fields[1]
    return cells


def step_name(stage, label, seen):
    # Names of the steps as the stage scripts run them, counted within each stage
    words = label.split("_")
    if label.startswith("global_placement"):
        if "timing_driven" not in label:
            return None
        seen[stage, "gpl"] = seen.get((stage, "gpl"), 0) + 1
        return "trial timing-driven placement" if seen[stage, "gpl"] == 1 else "timing-driven placement"
    if label.startswith("write_db_3_1_place_gp"):
        return "spares, scan swap and stitch"
    if label.startswith("write_db") or label.startswith("detailed_placement") and stage != "cts":
        return None
    names = {"buffer_ports": "port buffering", "repair_design": "design repair",
             "repair_timing_setup": "setup repair", "repair_timing_hold": "hold repair",
             "clock_tree_synthesis": "clock tree", "repair_routed_timing": "routed repair",
             "global_route": "global route", "detailed_route": "detailed route",
             "filler_placement": "fill", "detailed_placement": "taps and legalizing"}
    for key, name in sorted(names.items(), key=lambda item: -len(item[0])):
        if label.startswith(key):
            if stage == "route" and key in ("global_route", "detailed_route") and seen.get((stage, key)):
                name += " (incremental)"
            seen[stage, key] = seen.get((stage, key), 0) + 1
            if key.startswith("repair") and seen[stage, key] > 1:
                name += " (round %d)" % seen[stage, key]
            return "%s: %s" % (stage, name)
    return "%s: %s" % (stage, " ".join(words))


def read_steps(folders):
    # Each folder is STAGE=PATH, a replay's snapshots or one stage database's listing.
    steps = []
    seen = {}
    for folder in folders:
        stage, path = folder.split("=", 1)
        if os.path.isdir(path):
            files = sorted(os.listdir(path))
            for index, name in enumerate(files):
                label = name[3:-4]
                cells = read_listing(os.path.join(path, name))
                if index == 0:
                    if not steps:
                        steps.append(("start", cells))
                    continue
                title = step_name(stage, label, seen)
                if title is None and steps:
                    title = steps[-1][0]
                    if title == "start":
                        title = "%s: %s" % (stage, label)
                if steps and steps[-1][0] == title:
                    steps[-1] = (title, cells)
                else:
                    steps.append((title, cells))
        else:
            steps.append(("%s" % stage, read_listing(path)))
    return steps


def attribute(steps, names):
    # The step that created each name last, the step after the last snapshot without it
    origin = {}
    for name in names:
        found = "before " + steps[0][0]
        for index in range(len(steps) - 1, -1, -1):
            if name not in steps[index][1]:
                found = steps[index + 1][0] if index + 1 < len(steps) else "not in the final database"
                break
        else:
            found = steps[0][0]
        origin[name] = found
    return origin


def step_changes(steps, sizes):
    rows = []
    for (before_name, before), (name, after) in zip(steps, steps[1:]):
        added = [cell for cell in after if cell not in before]
        removed = [cell for cell in before if cell not in after]
        resized = [cell for cell in after if cell in before and before[cell] != after[cell]]
        area = sum(area_of(sizes, master) for master in after.values()) - \
            sum(area_of(sizes, master) for master in before.values())
        rows.append((name, len(added), len(removed), len(resized), area))
    return rows


def area_of(sizes, master):
    if master not in sizes:
        return 0.0
    width, height = sizes[master]
    return width * height


# NET KINDS

def read_nets(path):
    nets = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) < 4:
                continue
            sinks = {}
            if fields[3] != "-":
                for item in fields[3].split(","):
                    kind, count = item.split("=")
                    sinks[kind] = int(count)
            nets[fields[0].replace("\\", "")] = (fields[1], fields[2], sinks)
    return nets


def net_kind(root, sinks):
    kind, _, rest = root.partition(":")
    parts = rest.split(":")
    pin = parts[0]
    driver = parts[2] if len(parts) > 2 else ""
    if kind == "port" and pin == "scan_en":
        return "scan_en"
    if (kind == "port" and pin == "rst_n") or re.match(r"(.*\.)?(reset|reset_n|lane_reset_n|pin_reset_n)\$", driver):
        return "reset"
    if sinks.get("clock_gate_enable"):
        return "clock-gate enables"
    if kind == "cell" and pin.startswith("lma_lane/"):
        return "scan links" if "scan_out" in pin else "lane to spine"
    if sinks.get("lane_scan_in") or sinks.get("scan_input"):
        if sum(sinks.values()) == sinks.get("lane_scan_in", 0) + sinks.get("scan_input", 0):
            return "scan links"
    if sinks.get("lane_input"):
        return "spine to lane"
    if sinks.get("sram_address") or sinks.get("sram_control"):
        return "SRAM address"
    if sinks.get("sram_data"):
        return "SRAM data"
    if kind == "cell" and pin.startswith("fakeram"):
        return "SRAM read data"
    if kind == "port" or sinks.get("port"):
        return "ports"
    return "other"


NET_KINDS = ["scan_en", "reset", "clock-gate enables", "lane to spine", "spine to lane", "SRAM address",
             "SRAM data", "SRAM read data", "ports", "scan links", "other"]


# TABLES

def table(title, header, rows):
    print(title)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    line = "  ".join("-" * width for width in widths)
    print(line)
    print("  ".join(str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                    for index, value in enumerate(header)))
    print(line)
    for row in rows:
        print("  ".join(str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                        for index, value in enumerate(row)))
    print(line)
    print()


def number(value):
    return "{:,}".format(value)


def level_report(level, args, sizes):
    netlist = read_netlist(args.netlist)
    counts, notes = count_layout(args.final_def, netlist, sizes)
    design = read_def(args.final_def)
    clocks = clock_nets(args.final_def)
    driven = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if pin == "Y":
                driven[inst.replace("\\", "")] = net.replace("\\", "")
    classes = {}
    masters = {}
    for component in design["components"]:
        name = component["name"].replace("\\", "")
        classes[name] = classify(component, netlist, lambda cell: driven.get(cell) in clocks)
        masters[name] = component["master"]

    # classes
    rows = []
    for kind in PLACED_CLASSES:
        rows.append([kind, number(counts[kind][0]), "%.1f" % counts[kind][1]])
    rows.append(["total", number(sum(counts[k][0] for k in PLACED_CLASSES)),
                 "%.1f" % sum(counts[k][1] for k in PLACED_CLASSES)])
    table("%s: placed cells by class (no taps, fill or macros)" % level, ["class", "cells", "area um2"], rows)

    # steps
    steps = read_steps(args.steps)
    buffers = [name for name, kind in classes.items() if kind == "repair buffers"]
    origin = attribute(steps, buffers)
    hold = [name for name, kind in classes.items() if kind == "hold cells"]
    hold_origin = attribute(steps, hold)
    order = [name for name, _ in steps]
    rows = []
    for name, added, removed, resized, area in step_changes(steps, sizes):
        if not (added or removed or resized):
            continue
        kept = [cell for cell in buffers if origin[cell] == name]
        kept_hold = [cell for cell in hold if hold_origin[cell] == name]
        rows.append([name, number(added), number(removed), number(resized), "%+.1f" % area,
                     number(len(kept)), "%.1f" % sum(area_of(sizes, masters[cell]) for cell in kept),
                     number(len(kept_hold))])
    missing = [cell for cell in buffers if origin[cell] not in order]
    table("%s: changes by step, and the final repair buffers and hold cells by the step that inserted them" % level,
          ["step", "added", "removed", "resized", "area um2", "repair buffers", "their area", "hold cells"], rows)
    total = len(buffers)
    print("%s: %s repair buffers in the final layout (%.1f um2), %d not found in any snapshot" % (
        level, number(total), sum(area_of(sizes, masters[cell]) for cell in buffers), len(missing)))
    print()

    # causes
    step_groups = {}
    for cell in buffers:
        prefix = PREFIX.match(cell).group(1)
        if prefix in NAME_CAUSES:
            cause = NAME_CAUSES[prefix]
        elif "setup repair" in origin[cell]:
            cause = "setup"
        elif "timing-driven placement" in origin[cell]:
            cause = "placement repair (setup, slew, load or fanout)"
        elif "routed repair" in origin[cell]:
            cause = "routed repair (setup or slew)"
        else:
            cause = "not told (%s)" % prefix
        step_groups.setdefault(cause, []).append(cell)
    rows = [[cause, number(len(cells)), "%.1f" % sum(area_of(sizes, masters[cell]) for cell in cells)]
            for cause, cells in sorted(step_groups.items(), key=lambda item: -len(item[1]))]
    table("%s: repair buffers by cause, from the name and the step" % level, ["cause", "cells", "area um2"], rows)

    # net kinds
    if args.nets:
        nets = read_nets(args.nets)
        groups = ["trial timing-driven placement", "timing-driven placement", "port buffering", "design repair",
                  "setup repair", "later"]

        def group_of(step):
            for group in groups[:-1]:
                if step == group or step.startswith("place: " + group):
                    return group
            return "later"
        by_kind = {kind: {group: 0 for group in groups} for kind in NET_KINDS}
        area = {kind: 0.0 for kind in NET_KINDS}
        unlisted = 0
        for cell in buffers:
            if cell not in nets:
                unlisted += 1
                continue
            _, root, sinks = nets[cell]
            kind = net_kind(root, sinks)
            by_kind[kind][group_of(origin[cell])] += 1
            area[kind] += area_of(sizes, masters[cell])
        rows = []
        for kind in NET_KINDS:
            cells = sum(by_kind[kind].values())
            rows.append([kind, number(cells), "%.1f" % area[kind]] + [number(by_kind[kind][group]) for group in groups])
        rows.append(["total", number(sum(sum(row.values()) for row in by_kind.values())), "%.1f" % sum(area.values())]
                    + [number(sum(by_kind[kind][group] for kind in NET_KINDS)) for group in groups])
        table("%s: repair buffers by the net they sit on, and by step" % level,
              ["net", "cells", "area um2", "trial TDP", "TDP", "ports", "design", "setup", "later"], rows)
        if unlisted:
            print("%s: %d repair buffers missing from the net listing" % (level, unlisted))
            return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Repair buffers of one level by step, cause and net.")
    parser.add_argument("level")
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--netlist", required=True, help="the level's synthesized netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--steps", nargs="+", required=True,
                        help="STAGE=FOLDER of replay snapshots, or STAGE=LISTING of a stage database, in flow order")
    parser.add_argument("--nets", help="the buffer listing of the final database")
    args = parser.parse_args()
    for path in [args.final_def, args.netlist] + [item.split("=", 1)[1] for item in args.steps]:
        if not os.path.exists(path):
            raise SystemExit("repair sources: %s not found" % path)
    sizes = read_lef_sizes(PLATFORM_LEFS + args.lef)
    return level_report(args.level, args, sizes)


if __name__ == "__main__":
    sys.exit(main())
