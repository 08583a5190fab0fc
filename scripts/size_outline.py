#!/usr/bin/env python3
# ----------------------------------------------------------------------
# size_outline.py
# Outline for a target utilization from a placed design
# ----------------------------------------------------------------------

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import NOT_COUNTED, read_cell_lef, read_def  # noqa: E402
from floorplan_geometry import ROW_HEIGHT, SITE_WIDTH  # noqa: E402
from layout_settings import read_macro_lef, read_settings  # noqa: E402

ASPECT = 1.4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--strip-share", type=float, default=0.09,
                        help="share of the free area that revision B cuts")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design = read_def(args.def_path)
    cells = read_cell_lef(args.cell_lef)

    area = 0.0
    blocked = 0.0
    halo = settings["MACRO_HALO"]
    for name, entry in design["components"].items():
        master = entry["master"]
        if master in cells:
            if not NOT_COUNTED.match(master) and "SPACER" not in cells[master]["class"]:
                area += cells[master]["width"] * cells[master]["height"]
        else:
            lef = read_macro_lef(os.path.join(args.lef_dir, master + ".lef"))
            blocked += (lef["width"] + 2 * halo) * (lef["height"] + 2 * halo)

    target = settings["UTILIZATION_TARGET"] / 100.0
    core_area = area / target + blocked
    width = math.ceil(math.sqrt(core_area * ASPECT) / SITE_WIDTH) * SITE_WIDTH
    rows = math.ceil(core_area / width / ROW_HEIGHT)
    height = rows * ROW_HEIGHT
    free = width * height - blocked

    die_width = width + 2 * settings["CORE_MARGIN_X"]
    die_height = height + 2 * settings["CORE_MARGIN_Y"]

    # revision B: the fewest whole rows whose full-width strip removes at
    # least the wanted share of the free area
    strip_rows = math.ceil(args.strip_share * free / die_width / ROW_HEIGHT)
    strip = strip_rows * ROW_HEIGHT
    print(f"cell area        {area:12.0f} um2")
    print(f"macros and halos {blocked:12.0f} um2")
    print(f"core             {width:.2f} x {height:.2f} um ({round(width / SITE_WIDTH)} sites, {rows} rows)")
    print(f"utilization      {100 * area / free:.1f} %")
    print(f"DIE_WIDTH  = {die_width:.2f}")
    print(f"DIE_HEIGHT = {die_height:.2f}")
    print(f"revision B: strip {strip:.2f} um ({strip_rows} rows, {100 * strip * die_width / free:.2f} % of the free area), "
          f"DIE_HEIGHT = {die_height - strip:.2f}, utilization {100 * area / (free - strip * width):.1f} %")


if __name__ == "__main__":
    main()
