#!/usr/bin/env python3
# ----------------------------------------------------------------------
# place_macros.py
# Macro slots, blockages and regions for the floorplan stage
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from floorplan_geometry import plan  # noqa: E402
from layout_settings import orient_facing, read_macro_lef, read_settings  # noqa: E402

DELAY_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
CAPTURE_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# instance paths of the macros; brackets may come escaped from the database
DELAY_PATH = re.compile(r"^g_delay\\?\[(\d+)\\?\][./]u_delay[./]u_ram[./]u_macro$")
CAPTURE_PATH = re.compile(r"^u_capture[./]g_bank\\?\[(\d+)\\?\][./]u_bank[./]u_macro$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--macros", required=True, help="lines of instance name and master")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    found = {}
    for line in open(args.macros):
        if not line.strip():
            continue
        name, master = line.split()
        for kind, wanted, pattern in (("delay", DELAY_MASTER, DELAY_PATH), ("capture", CAPTURE_MASTER, CAPTURE_PATH)):
            match = pattern.match(name)
            if match and master == wanted:
                found[(kind, int(match.group(1)))] = (name, master)
                break
        else:
            sys.exit(f"macro {name} of {master} has no slot in the floorplan")

    lefs = {master: read_macro_lef(os.path.join(args.lef_dir, master + ".lef"))
            for master in (DELAY_MASTER, CAPTURE_MASTER)}
    for master, lef in lefs.items():
        if len(lef["pin_edges"]) != 1:
            sys.exit(f"{master} has signal pins on {sorted(lef['pin_edges'])}, the plan needs one edge")
    delay, capture = lefs[DELAY_MASTER], lefs[CAPTURE_MASTER]
    layout = plan(settings, (delay["width"], delay["height"]), (capture["width"], capture["height"]))

    missing = sorted(set(layout["slots"]) - set(found))
    if missing:
        sys.exit(f"no macro found for slots {missing}")

    lines = []
    for key in sorted(found):
        name, master = found[key]
        slot = layout["slots"][key]
        pin_edge = next(iter(lefs[master]["pin_edges"]))
        orient = orient_facing(pin_edge, slot["face"])
        box = slot["box"]
        lines.append(f"macro {name} {box.x0:.3f} {box.y0:.3f} {orient}")

    for kind, box, label in layout["blockages"]:
        lines.append(f"blockage {kind} {box} {label}")

    for label, channel in layout["channels"].items():
        parents = []
        for stream in channel["streams"]:
            name = found[("delay", stream)][0]
            # the delay line instance owns everything below its own path
            parents.append(re.sub(r"u_ram[./]u_macro$", "", name))
        lines.append(f"region {label} {channel['box']} {' '.join(parents)}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for key in sorted(found):
        slot = layout["slots"][key]
        print(f"{key[0]:8} {key[1]}  {slot['box']}  pins face {slot['face']}")
    for label, channel in layout["channels"].items():
        box = channel["box"]
        print(f"channel {label}: {box}, {box.height + 2 * settings['MACRO_HALO']:.2f} um between macros")


if __name__ == "__main__":
    main()
