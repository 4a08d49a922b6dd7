#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
METALS = {f"M{level}": 10 * level for level in range(2, 10)} | {"M1": 19}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("top")
    parser.add_argument("lefs", nargs="*")
    parser.add_argument("--cells", nargs="*", default=[])
    parser.add_argument("--empty", default="", help="cells that may stay without a layout (regular expression)")
    parser.add_argument("--tech", default=os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    args = parser.parse_args()

    # LAYER MAP AND LEFS
    # The technology file's own LEF list counts from the DEF's folder, so it is replaced by
    # absolute paths: a missing technology LEF drops the signal vias with a warning only.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # CELL LAYOUTS
    # The cells from the LEFs are emptied and filled again from the kit's GDS; vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.cells:
        layout.read(path)

    # TOP CELL ONLY
    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(args.top)
    final_top.copy_tree(top)

    errors = 0
    allowed = re.compile(args.empty) if args.empty else None
    for cell in final.each_cell():
        if cell.cell_index() == final_top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty (a black box)")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    for cell in final.top_cells():
        if cell.cell_index() != final_top.cell_index():
            print(f"gds: {cell.name} is placed nowhere")
            errors += 1

    # PIN SHAPES
    # Ports are drawn on the pin datatype alone. They are copied to the drawn metal so that
    # a wire of the level above, which ends on the port, meets metal there.
    copied = 0
    for name, number in METALS.items():
        source = final.find_layer(number, PIN_DATATYPE)
        if source is None:
            continue
        target = final.layer(number, DRAWN_DATATYPE)
        for shape in final_top.shapes(source).each():
            final_top.shapes(target).insert(shape)
            copied += 1
    print(f"gds: {copied} pin shapes copied to the drawn metal")

    final.write(args.gds_file)
    print(f"gds: wrote {args.gds_file}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
