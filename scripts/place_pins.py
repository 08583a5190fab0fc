#!/usr/bin/env python3
# ----------------------------------------------------------------------
# place_pins.py
# Pin fields on the west, east and north edges
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from floorplan_geometry import plan, snap_down  # noqa: E402
from layout_settings import read_macro_lef, read_settings  # noqa: E402

TRACK_X = 0.48
TRACK_Y = 0.42

# west field: one stream after the other from the north, valid bit first
WEST_PITCH = 5 * TRACK_Y
WEST_STREAM_GAP = 20 * TRACK_Y

# east field
EAST_PITCH = 6 * TRACK_Y

# north field, west to east: scan inputs, write channels, clocks and
# resets in the middle, read channels, interrupt, scan outputs
NORTH_PITCH = 2 * TRACK_X
NORTH_ORDER = [
    "scan_in", "scan_en", "test_mode",
    "s_axi_awaddr", "s_axi_awvalid", "s_axi_awready",
    "s_axi_wdata", "s_axi_wstrb", "s_axi_wvalid", "s_axi_wready",
    "s_axi_bresp", "s_axi_bvalid", "s_axi_bready",
    "rst_n", "clk", "s_axi_aclk", "s_axi_aresetn",
    "s_axi_araddr", "s_axi_arvalid", "s_axi_arready",
    "s_axi_rdata", "s_axi_rresp", "s_axi_rvalid", "s_axi_rready",
    "irq", "scan_out",
]


def split_name(name):
    match = re.match(r"^(.*?)\\?\[(\d+)\\?\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--ports", required=True, help="lines of port name and direction")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    delay = read_macro_lef(os.path.join(args.lef_dir, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"))
    capture = read_macro_lef(os.path.join(args.lef_dir, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"))

    # Fields are planned in revision A's outline. Every revision keeps the
    # distance of each pin from the north-west corner.
    frame = dict(settings)
    frame["DIE_HEIGHT"] = settings["FRAME_HEIGHT"]
    layout = plan(frame, (delay["width"], delay["height"]), (capture["width"], capture["height"]))
    shift = settings["FRAME_HEIGHT"] - settings["DIE_HEIGHT"]
    width = settings["DIE_WIDTH"]
    height = settings["FRAME_HEIGHT"]

    ports = {}
    for line in open(args.ports):
        if line.strip():
            name, direction = line.split()[:2]
            ports[name] = direction
    groups = {}
    for name in ports:
        base, index = split_name(name)
        groups.setdefault(base, []).append((index, name))

    placed = {}

    # west: ingress, centred on the delay block
    west = []
    for stream in range(8):
        names = [f"ingress_valid[{stream}]"] + [f"ingress_data[{32 * stream + bit}]" for bit in range(31, -1, -1)]
        west.append(names)
    span = sum(len(names) - 1 for names in west) * WEST_PITCH + (len(west) - 1) * (WEST_PITCH + WEST_STREAM_GAP)
    block = layout["delay_block"]
    top = snap_down((block.y0 + block.y1 + span) / 2, TRACK_Y)
    y = top
    for names in west:
        for name in names:
            placed[name] = ("W", 0.0, y)
            y -= WEST_PITCH
        y -= WEST_STREAM_GAP
    if y + WEST_PITCH + WEST_STREAM_GAP < settings["PIN_FREE_SOUTH"]:
        sys.exit("west field reaches into the south band")

    # east: egress, level with the middle of the delay block
    east = ["egress_valid"] + [f"egress_data[{bit}]" for bit in range(31, -1, -1)]
    top = snap_down((block.y0 + block.y1 + (len(east) - 1) * EAST_PITCH) / 2, TRACK_Y)
    for number, name in enumerate(east):
        placed[name] = ("E", width, round(top - number * EAST_PITCH, 3))

    # north: bus, clocks, resets and scan between the capture banks
    north = []
    for base in NORTH_ORDER:
        north += [name for index, name in sorted(groups.get(base, []), key=lambda item: (item[0] is None, item[0]))]
    left = snap_down(layout["north_field_centre"] - (len(north) - 1) * NORTH_PITCH / 2, TRACK_X)
    for number, name in enumerate(north):
        placed[name] = ("N", round(left + number * NORTH_PITCH, 3), height)

    unknown = sorted(set(ports) - set(placed))
    if unknown:
        sys.exit(f"ports without a field: {unknown[:10]}")
    foreign = sorted(set(placed) - set(ports))
    if foreign:
        sys.exit(f"pin fields name ports that the design lacks: {foreign[:10]}")

    layers = {"W": settings["PIN_LAYER_WE"], "E": settings["PIN_LAYER_WE"], "N": settings["PIN_LAYER_N"]}
    with open(args.out, "w") as handle:
        for name, (edge, x, y) in placed.items():
            handle.write(f"pin {name} {layers[edge]} {x:.3f} {y - shift:.3f} {edge}\n")

    for edge in "WEN":
        coords = [(x, y - shift) for e, x, y in placed.values() if e == edge]
        along = [c[1] for c in coords] if edge in "WE" else [c[0] for c in coords]
        print(f"edge {edge}: {len(coords)} pins from {min(along):.2f} to {max(along):.2f} um")


if __name__ == "__main__":
    main()
