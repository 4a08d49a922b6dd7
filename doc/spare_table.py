#!/usr/bin/env python3

import argparse
import glob
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from floorplan_targets import read_lef_sizes  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBERTY = os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_*_LVT_SS_nldm_2*.lib*")
LEF = os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_L_1x_220121a.lef")
SET_RC = os.path.join(PLATFORM, "setRC.tcl")

SPARE = [("INVx2", "Y"), ("NAND2x1", "Y"), ("NOR2x1", "Y"), ("AOI22x1", "Y"), ("OAI22x1", "Y"),
         ("XOR2x1", "Y"), ("BUFx4f", "Y"), ("SDFHx1", "QN")]
COMPARED = [("NOR2xp33", "Y"), ("AOI22xp5", "Y")]
TIES = ["TIELOx1", "TIEHIx1"]
PER_MODULE = {"INVx2": 2, "NAND2x1": 2, "NOR2x1": 2}
SUFFIX = "_ASAP7_75t_L"
LOAD_PIN = ("INVx2", "A")
ROUTES = [25.0, 50.0]
INPUT_TRANSITION = 20.0
LIMIT = 120.0


# LIBERTY

def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise SystemExit("spare table: unbalanced group at offset %d" % start)


def numbers(text):
    return [float(v) for v in re.split(r"[,\s\\]+", text.replace('"', " ")) if v.strip()]


class Library:
    def __init__(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            self.text = handle.read()
        self.path = path
        units = (re.search(r'time_unit\s*:\s*"([^"]+)"', self.text), re.search(r"capacitive_load_unit\s*\(([^)]*)\)", self.text))
        if not units[0] or not units[1] or units[0].group(1) != "1ps" or units[1].group(1).replace(" ", "") != "1,ff":
            raise SystemExit("spare table: %s is not in ps and fF" % path)
        corner = [re.search(r"nom_%s\s*:\s*([0-9.]+)" % key, self.text) for key in ("voltage", "temperature")]
        self.corner = tuple(float(m.group(1)) for m in corner) if all(corner) else None
        self.templates = {}
        for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", self.text):
            body = block(self.text, match.start())
            variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
            indices = [numbers(v) for v in re.findall(r'index_\d\s*\(\s*"([^"]*)"', body)]
            self.templates[match.group(1)] = (variables, indices)

    def cell(self, name):
        match = re.search(r"\bcell\s*\(\s*%s\s*\)" % re.escape(name), self.text)
        return block(self.text, match.start()) if match else None


def pin_group(cell, pin):
    match = re.search(r"\bpin\s*\(\s*%s\s*\)" % re.escape(pin), cell)
    return block(cell, match.start()) if match else None


def interpolate(axis, value):
    # Outside the table the nearest two points are extended linearly.
    index = 1
    while index < len(axis) - 1 and value > axis[index]:
        index += 1
    low, high = axis[index - 1], axis[index]
    return index - 1, (value - low) / (high - low)


def lookup(library, table, transition, load):
    template = re.match(r"\w+_transition\s*\(\s*(\w+)\s*\)", table).group(1)
    variables, indices = library.templates.get(template, ([], []))
    inline = [numbers(v) for v in re.findall(r'index_\d\s*\(\s*"([^"]*)"', table)]
    indices = inline or indices
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))
    if len(indices) != 2 or len(values) != len(indices[0]) * len(indices[1]):
        raise SystemExit("spare table: a table of %s does not have two indices" % library.path)
    if variables and variables[0] != "input_net_transition":
        transition, load = load, transition
    rows, columns = indices
    row, row_share = interpolate(rows, transition)
    column, column_share = interpolate(columns, load)
    width = len(columns)
    corner = [values[(row + r) * width + column + c] for r in (0, 1) for c in (0, 1)]
    near = corner[0] + (corner[1] - corner[0]) * column_share
    far = corner[2] + (corner[3] - corner[2]) * column_share
    return near + (far - near) * row_share


def output_transition(library, cell, pin, load):
    group = pin_group(cell, pin)
    if group is None:
        raise SystemExit("spare table: no output pin %s" % pin)
    worst = None
    for match in re.finditer(r"\b(rise|fall)_transition\s*\(", group):
        value = lookup(library, block(group, match.start()), INPUT_TRANSITION, load)
        worst = value if worst is None else max(worst, value)
    if worst is None:
        raise SystemExit("spare table: no transition table on pin %s" % pin)
    return worst


def pin_capacitance(cell, pin):
    group = pin_group(cell, pin)
    values = [float(v) for v in re.findall(r"\b(?:rise_|fall_)?capacitance\s*:\s*([0-9.eE+-]+)", group or "")]
    if not values:
        raise SystemExit("spare table: no capacitance on pin %s" % pin)
    return max(values)


def wire_capacitance(path):
    with open(path) as handle:
        match = re.search(r"set_wire_rc\s+-signal\b.*-capacitance\s+([0-9.eE+-]+)", handle.read())
    if not match:
        raise SystemExit("spare table: no signal wire capacitance in %s" % path)
    return float(match.group(1))


# TABLE

def main():
    parser = argparse.ArgumentParser(description="Output transition and area of the spare cells at SS.")
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "spare_table.rst"))
    args = parser.parse_args()

    paths = sorted(glob.glob(LIBERTY))
    if not paths:
        raise SystemExit("spare table: no Liberty matches %s" % LIBERTY)
    libraries = [Library(path) for path in paths]

    def find(name):
        for library in libraries:
            cell = library.cell(name + SUFFIX)
            if cell:
                return library, cell
        raise SystemExit("spare table: %s%s is in none of %s" % (name, SUFFIX, LIBERTY))

    corners = {library.corner for library in libraries}
    if len(corners) != 1 or None in corners:
        raise SystemExit("spare table: the Liberty files disagree on voltage and temperature")
    voltage, temperature = corners.pop()
    per_um = wire_capacitance(SET_RC)
    load_pin = pin_capacitance(find(LOAD_PIN[0])[1], LOAD_PIN[1])
    loads = [length * per_um + load_pin for length in ROUTES]
    sizes = read_lef_sizes([LEF])

    def area(name):
        if name + SUFFIX not in sizes:
            raise SystemExit("spare table: %s%s is not in %s" % (name, SUFFIX, LEF))
        width, height = sizes[name + SUFFIX]
        return width * height

    rows = []
    for cells, role in ((SPARE, "spare"), (COMPARED, "compared")):
        for name, pin in cells:
            library, cell = find(name)
            transitions = [output_transition(library, cell, pin, load) for load in loads]
            rows.append((name, pin, role, transitions, area(name)))
    module = sum(r[4] * PER_MODULE.get(r[0], 1) for r in rows if r[2] == "spare") + sum(area(t) for t in TIES)

    lines = [
        ".. Generated by doc/spare_table.py from the kit's Liberty, LEF and wire RC. Do not edit.",
        "",
        "The table gives the worst of the rise and fall output transition of each LVT cell",
        "(``%s``) at SS (%.2f V, %.0f C), interpolated bilinearly in the cell's Liberty" % (
            SUFFIX, voltage, temperature),
        "table. The input transition is %.0f ps. The load is the route at %.6f fF/um, the" % (INPUT_TRANSITION, per_um),
        "signal wire capacitance of the kit's RC settings (``set_wire_rc -signal``, which names",
        "no layer and lies between the M5 and M6 values), plus one %s input (pin %s, %.3f fF)." % (
            LOAD_PIN[0], LOAD_PIN[1], load_pin),
        "The two smallest cells are listed for comparison and are not spare cells.",
        "",
    ]
    header = ["cell", "output", "%.0f um (%.2f fF), ps" % (ROUTES[0], loads[0]),
              "%.0f um (%.2f fF), ps" % (ROUTES[1], loads[1]), "area, um2", "at %.0f ps" % LIMIT]
    table = [header]
    for name, pin, role, transitions, size in rows:
        verdict = "meets" if max(transitions) <= LIMIT else "over"
        label = name if role == "spare" else "%s (compared)" % name
        table.append([label, pin] + ["%.1f" % t for t in transitions] + ["%.4f" % size, verdict])
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines.append(rule)
    lines.append("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in table[1:]:
        lines.append("  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    lines += [
        "",
        "A module (two each of INVx2, NAND2x1 and NOR2x1, one of each other spare cell, one",
        "%s and one %s) takes %.4f um2 (cell sizes from the kit's LVT LEF)." % (TIES[0], TIES[1], module),
        "",
    ]
    over = [r[0] for r in rows if r[2] == "spare" and max(r[3]) > LIMIT]
    if over:
        lines.append("These spare cells are over the limit at %.0f um: %s." % (ROUTES[-1], ", ".join(over)))
    else:
        lines.append("Every spare cell meets the limit at %.0f um." % ROUTES[-1])
    lines.append("")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
