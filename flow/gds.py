#!/usr/bin/env python3
"""Stream the routed DEF to GDS with the layouts of the cells and SRAMs."""

import argparse
import os
import sys

import klayout.db as db

METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
DRAWING = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths count from the DEF's folder, and a LEF that is not found
    # only warns, so every path is made absolute here.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cells come from LEF as abstracts. They are emptied and filled from the
    # GDS files, which merge into cells of the same name.
    placed = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            placed.add(cell.name)
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

    # Pin shapes of the top are drawn on the pin purpose only. A copy on the
    # drawing purpose makes them metal for DRC and for a level above.
    for layer in METALS.values():
        pins = layout.find_layer(layer, PIN)
        if pins is not None:
            top.shapes(layout.layer(layer, DRAWING)).insert(top.shapes(pins))

    out = db.Layout()
    out.dbu = layout.dbu
    out.create_cell(args.top).copy_tree(top)
    out.write(args.out)
    print(f"gds: {args.out} with {out.cells()} cells from {len(placed)} masters")


if __name__ == "__main__":
    main()
