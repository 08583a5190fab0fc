#!/usr/bin/env python3
# ----------------------------------------------------------------------
# merge_gds.py
# Streams the routed DEF with the kit's cell layouts
# ----------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db


def read_def(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file would look for LEF files beside the DEF, where
    # there are none, and the wires would lose their vias. They are named
    # here with their full paths.
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--map", required=True, help="layer map of the DEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {args.top}")

    # Cells from LEF hold only pins and obstructions: they are emptied and
    # filled from the kit's layouts. The router's via cells stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # the top and what it places, without the libraries' other cells
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    # Only the cells that the DEF places are checked: the kit's SRAM
    # layouts hold empty bit-cell placeholders of their own.
    top_cell = merged.cell(args.top)
    placed = [merged.cell(index) for index in top_cell.each_child_cell()]
    empty = [cell.name for cell in placed if cell.is_empty()]
    orphans = [cell.name for cell in merged.each_cell()
               if cell.name != args.top and cell.parent_cells() == 0]
    for name in empty:
        print(f"merge_gds: cell {name} has no layout", file=sys.stderr)
    for name in orphans:
        print(f"merge_gds: cell {name} is placed nowhere", file=sys.stderr)
    if empty or orphans:
        sys.exit(1)

    merged.write(args.out)
    print(f"merge_gds: {args.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
