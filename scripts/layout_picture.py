#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_picture.py
# Floorplan and congestion pictures of one revision
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import placed_box, read_cell_lef, read_def, unescape  # noqa: E402
from layout_settings import ORIENT_EDGE, ORIENT_FROM_DEF, read_macro_lef, read_settings  # noqa: E402
from place_macros import CAPTURE_MASTER, CAPTURE_PATH, DELAY_MASTER, DELAY_PATH  # noqa: E402

# pin groups by name, in legend order
PIN_GROUPS = [
    ("ingress", re.compile(r"^ingress_"), 0x00838f),
    ("egress", re.compile(r"^egress_"), 0xc2185b),
    ("bus and irq", re.compile(r"^(s_axi_(?!aclk$|aresetn$)|irq$)"), 0x6d4c41),
    ("clock and reset", re.compile(r"^(clk|s_axi_aclk|rst_n|s_axi_aresetn)$"), 0xd50000),
    ("scan and test", re.compile(r"^(scan_|test_mode$)"), 0x7b1fa2),
]

# usage classes of the congestion map: upper bound in percent, colour
USAGE_CLASSES = [
    (40, 0xffffe0),
    (60, 0xffeda0),
    (70, 0xfed976),
    (80, 0xfeb24c),
    (90, 0xfd8d3c),
    (100, 0xe31a1c),
    (None, 0x40004b),
]


# ----------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------

class Canvas:
    """Shapes in microns on named layers, drawn bottom to top in style order."""

    def __init__(self, styles):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("PICTURE")
        self.styles = styles
        self.layers = {}
        for number, style in enumerate(styles, 1):
            self.layers[style[0]] = self.layout.layer(number, 0)
        self.font = kdb.TextGenerator.default_generator()

    def box(self, layer, box):
        self.cell.shapes(self.layers[layer]).insert(kdb.DBox(*box))

    def text(self, layer, string, x, y, size, anchor="centre", vertical=False):
        """Places text of cap height SIZE with its anchor point at x, y; returns its box."""
        region = self.font.text(string.upper(), self.layout.dbu, size / self.font.dheight())
        if vertical:
            region.transform(kdb.ICplxTrans(1.0, 90.0, False, 0, 0))
        bounds = region.bbox()
        width = bounds.width() * self.layout.dbu
        height = bounds.height() * self.layout.dbu
        left = {"west": x, "east": x - width}.get(anchor.split()[-1], x - width / 2)
        bottom = {"south": y, "north": y - height}.get(anchor.split()[0], y - height / 2)
        shift = kdb.Vector(round(left / self.layout.dbu) - bounds.left,
                           round(bottom / self.layout.dbu) - bounds.bottom)
        self.cell.shapes(self.layers[layer]).insert(region.moved(shift))
        return (left, bottom, left + width, bottom + height)

    def text_width(self, string, size):
        region = self.font.text(string.upper(), self.layout.dbu, size / self.font.dheight())
        return region.bbox().width() * self.layout.dbu

    def save(self, images, area):
        """Writes each (path, width) of IMAGES over the same area."""
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-visible", "false")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        for name, fill, frame, pattern, line in self.styles:
            node = klay.LayerPropertiesNode()
            node.source_cellview = index
            node.source_layer_index = self.layers[name]
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = line
            node.name = name
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        frame = kdb.DBox(*area)
        for path, width in images:
            height = round(width * frame.height() / frame.width())
            view.save_image_with_options(path, width, height, 0, 2, 0, frame, False)
            print(f"wrote {path} ({width} x {height} px)")


def legend(canvas, entries, x0, y0, size, columns=3):
    """Swatch and text rows from the north-west corner x0, y0; returns the lowest y."""
    text_size = size * 0.7
    swatch_width = size * 2.2
    rows = (len(entries) + columns - 1) // columns
    step_y = size * 1.9
    x = x0
    for column in range(columns):
        block = entries[column * rows:(column + 1) * rows]
        for row, (layers, text) in enumerate(block):
            y = y0 - row * step_y
            swatch = (x, y - size * 1.3, x + swatch_width, y)
            for layer in layers:
                canvas.box(layer, swatch)
            canvas.text("text", text, swatch[2] + size * 0.6, (swatch[1] + swatch[3]) / 2, text_size, "centre west")
        widest = max((canvas.text_width(text, text_size) for layers, text in block), default=0)
        x += swatch_width + size * 0.6 + widest + size * 1.5
    return y0 - rows * step_y, x - size * 1.5


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_floorplan_objects(path):
    """Regions, groups and placement blockages of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    number = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"

    regions = {}
    for item in def_section(text, "REGIONS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", item, re.S)
        if match:
            points = [int(v) / units for pair in re.findall(number, match.group(2)) for v in pair]
            regions[unescape(match.group(1))] = [tuple(points[i:i + 4]) for i in range(0, len(points), 4)]

    groups = {}
    for item in def_section(text, "GROUPS").split(";"):
        match = re.search(r"-\s+(\S+)(.*?)\+\s+REGION\s+(\S+)", item, re.S)
        if match:
            for member in match.group(2).split():
                groups[unescape(member)] = unescape(match.group(3))

    # partial blockages are drawn as soft ones
    blockages = []
    for item in def_section(text, "BLOCKAGES").split(";"):
        if not item.strip().startswith("- PLACEMENT"):
            continue
        kind = "soft" if "+ SOFT" in item or "+ PARTIAL" in item else "hard"
        points = [int(v) / units for pair in re.findall(number, item) for v in pair]
        if len(points) != 4:
            sys.exit(f"placement blockage that is not one rectangle: {item.strip()}")
        blockages.append((kind, tuple(points)))
    return regions, groups, blockages


def find_macros(design, lef_dir):
    units = design["units"]
    lefs = {master: read_macro_lef(os.path.join(lef_dir, master + ".lef")) for master in (DELAY_MASTER, CAPTURE_MASTER)}
    macros = []
    for name, entry in design["components"].items():
        for kind, master, pattern in (("delay", DELAY_MASTER, DELAY_PATH), ("capture", CAPTURE_MASTER, CAPTURE_PATH)):
            match = pattern.match(name)
            if match and entry["master"] == master:
                break
        else:
            continue
        if entry["placed"] is None:
            sys.exit(f"macro {name} is not placed")
        lef = lefs[master]
        orient = ORIENT_FROM_DEF[entry["placed"][3]]
        macros.append({"kind": kind, "index": int(match.group(1)), "master": master,
                       "box": placed_box(entry, (lef["width"], lef["height"]), units),
                       "pin_edge": ORIENT_EDGE[orient][next(iter(lef["pin_edges"]))]})
    counts = [sum(1 for macro in macros if macro["kind"] == kind) for kind in ("delay", "capture")]
    if counts != [8, 2]:
        sys.exit(f"found {counts[0]} delay-line and {counts[1]} capture macros, 8 and 2 expected")
    return sorted(macros, key=lambda macro: (macro["kind"], macro["index"]))


def obstruction_layers(lef_dir, master):
    with open(os.path.join(lef_dir, master + ".lef")) as handle:
        text = handle.read()
    found = set()
    for block in re.findall(r"^\s*OBS\b(.*?)^\s*END\s*$", text, re.M | re.S):
        found.update(re.findall(r"LAYER\s+(\S+)", block))
    if not found:
        sys.exit(f"{master}.lef has no obstructions")
    return found


def macro_label(macro):
    if macro["kind"] == "delay":
        return f"delay line {macro['index']}"
    return f"capture bank {macro['index']}"


def edge_strip(box, edge, depth):
    x0, y0, x1, y1 = box
    return {"N": (x0, y1 - depth, x1, y1), "S": (x0, y0, x1, y0 + depth),
            "E": (x1 - depth, y0, x1, y1), "W": (x0, y0, x0 + depth, y1)}[edge]


def revision_name(rev):
    return "revision " + rev[3:].upper() if rev.startswith("rev") else rev


def caption(args, source):
    parts = [f"drawn by scripts/layout_picture.py from {source}"]
    if args.run:
        parts.append(f"run {args.run}")
    return ", ".join(parts)


def save_sizes(canvas, args, area):
    images = [(args.out, args.width)]
    if args.small_width:
        root, extension = os.path.splitext(args.out)
        images.append((f"{root}_small{extension}", args.small_width))
    canvas.save(images, area)


# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

FLOORPLAN_STYLES = [
    ("band", 0xc9a400, 0xc9a400, 9, 1),
    ("halo", 0x616161, 0x616161, 13, 1),
    ("cells", 0xbdbdbd, 0xbdbdbd, 0, 0),
    ("region_cells", 0xf6a04d, 0xf6a04d, 0, 0),
    ("delay", 0x90caf9, 0x0d47a1, 0, 2),
    ("capture", 0xa5d6a7, 0x1b5e20, 0, 2),
    ("pin_edge", 0x212121, 0x212121, 0, 0),
    ("soft", 0xe65100, 0xe65100, 5, 1),
    ("hard", 0xb71c1c, 0xb71c1c, 0, 1),
    ("region", 0x6a1b9a, 0x6a1b9a, 1, 3),
    ("core", 0x757575, 0x757575, 1, 1),
    ("die", 0x000000, 0x000000, 1, 2),
    ("spare", 0x00897b, 0x004d40, 0, 2),
    ("revision", 0xd81b60, 0x880e4f, 0, 2),
] + [(f"pins_{name}", colour, colour, 0, 0) for name, pattern, colour in PIN_GROUPS] + [
    ("text", 0x000000, 0x000000, 0, 0),
]


def draw_floorplan(args):
    settings = read_settings(args.settings)
    design = read_def(args.def_path)
    cells = read_cell_lef(args.cell_lef)
    regions, groups, blockages = read_floorplan_objects(args.def_path)
    units = design["units"]

    die = tuple(v / units for v in design["die"])
    width, height = die[2] - die[0], die[3] - die[1]
    core = (die[0] + settings["CORE_MARGIN_X"], die[1] + settings["CORE_MARGIN_Y"],
            die[2] - settings["CORE_MARGIN_X"], die[3] - settings["CORE_MARGIN_Y"])
    halo = settings["MACRO_HALO"]
    size = width / 45
    canvas = Canvas(FLOORPLAN_STYLES)

    # outline
    canvas.box("die", die)
    canvas.box("core", core)

    # south band, measured in revision A's outline
    cut = settings["FRAME_HEIGHT"] - height
    band_top = die[1] + settings["PIN_FREE_SOUTH"] - cut
    if band_top > die[1]:
        canvas.box("band", (die[0], die[1], die[2], band_top))

    # standard cells
    macro_masters = (DELAY_MASTER, CAPTURE_MASTER)
    for name, entry in design["components"].items():
        if entry["master"] in macro_masters or entry["placed"] is None:
            continue
        if entry["master"] not in cells:
            sys.exit(f"{name} of {entry['master']} is neither a kit cell nor an SRAM")
        cell = cells[entry["master"]]
        layer = "region_cells" if name in groups else "cells"
        canvas.box(layer, placed_box(entry, (cell["width"], cell["height"]), units))

    # macros, halos and pin edges
    macros = find_macros(design, args.lef_dir)
    for macro in macros:
        box = macro["box"]
        canvas.box("halo", (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
        canvas.box(macro["kind"], box)
        canvas.box("pin_edge", edge_strip(box, macro["pin_edge"], size * 0.2))
        label_size = size * (1.1 if macro["kind"] == "capture" else 0.85)
        canvas.text("text", macro_label(macro), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, label_size)

    # blockages and regions
    for kind, box in blockages:
        canvas.box(kind, box)
    for name, boxes in sorted(regions.items()):
        for box in boxes:
            canvas.box("region", box)
        west_box = min(boxes)
        canvas.text("text", f"region {name}", west_box[0] + size * 0.3, (west_box[1] + west_box[3]) / 2,
                    size * 0.7, "centre west")

    # spare clusters and the revision ties, as markers at their centres
    # since their cells are too small to see
    marks = {}
    for name, entry in design["components"].items():
        match = re.match(r"spare_(\d+)_", name)
        kind = ("spare", match.group(1)) if match else (("revision", "") if name.startswith("u_regs.u_revision.") else None)
        if kind is None or entry["placed"] is None:
            continue
        cell = cells[entry["master"]]
        box = placed_box(entry, (cell["width"], cell["height"]), units)
        marks.setdefault(kind, []).append(box)
    marker = size * 0.32
    for (layer, cluster), boxes in marks.items():
        x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
        y = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
        canvas.box(layer, (x - marker, y - marker, x + marker, y + marker))
    spare_clusters = sum(1 for layer, cluster in marks if layer == "spare")

    # pin fields, each pin a tick outside its edge
    tick = size * 0.9
    fields = {}
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        group = next((group for group, pattern, colour in PIN_GROUPS if pattern.match(name)), None)
        if group is None or pin["at"] is None:
            sys.exit(f"pin {name} is unplaced or in no pin group")
        x, y = pin["at"][0] / units, pin["at"][1] / units
        distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
        edge = min(distances, key=distances.get)
        line = size * 0.06
        canvas.box(f"pins_{group}", {"W": (die[0] - tick, y - line, die[0], y + line),
                                     "E": (die[2], y - line, die[2] + tick, y + line),
                                     "N": (x - line, die[3], x + line, die[3] + tick),
                                     "S": (x - line, die[1] - tick, x + line, die[1])}[edge])
        field = fields.setdefault(edge, {"groups": set(), "layers": set(), "along": []})
        field["groups"].add(group)
        field["layers"].add(pin["layer"])
        field["along"].append(y if edge in "WE" else x)

    label_gap = tick + size * 0.4
    for edge, field in fields.items():
        names = [group for group, pattern, colour in PIN_GROUPS if group in field["groups"]]
        text = f"{', '.join(names)}: {len(field['along'])} pins on {', '.join(sorted(field['layers']))}"
        middle = (min(field["along"]) + max(field["along"])) / 2
        if edge == "W":
            canvas.text("text", text, die[0] - label_gap, middle, size * 0.7, "centre east", vertical=True)
        elif edge == "E":
            canvas.text("text", text, die[2] + label_gap, middle, size * 0.7, "centre west", vertical=True)
        elif edge == "N":
            canvas.text("text", text, middle, die[3] + label_gap, size * 0.7, "south centre")
        else:
            canvas.text("text", text, middle, die[1] - label_gap, size * 0.7, "north centre")

    # title and legend
    margin = label_gap + size * 1.6
    title = (f"{revision_name(args.rev)} floorplan at placement, "
             f"{width:.2f} x {height:.2f} um")
    canvas.text("text", title, die[0] - margin, die[3] + margin + size * 1.5, size * 1.15, "south west")

    band = band_top - die[1]
    entries = [
        (["cells"], "standard cells"),
        (["region_cells"], "delay-line logic in region"),
        (["region"], "delay channel region"),
        (["delay"], "delay-line SRAM 256x32"),
        (["capture"], "capture SRAM 512x64"),
        (["pin_edge"], "SRAM pin edge"),
        (["halo"], f"macro halo, {halo:g} um"),
        (["hard"], "hard placement blockage"),
        (["soft"], "soft placement blockage"),
        (["spare"], f"spare cell cluster ({spare_clusters})"),
        (["revision"], "revision tie cells"),
    ]
    if band > 0:
        entries.append((["band"], f"pin-free south band, {band:g} um"))
    entries += [([f"pins_{name}"], f"{name} pins") for name, pattern, colour in PIN_GROUPS]
    legend_top = die[1] - margin
    bottom, right = legend(canvas, entries, die[0] - margin, legend_top, size)
    canvas.text("text", caption(args, args.def_path), die[0] - margin, bottom - size * 0.4,
                size * 0.55, "north west")

    area = (die[0] - margin - size, bottom - size * 1.6, max(die[2] + margin + size, right + size),
            die[3] + margin + size * 3.3)
    save_sizes(canvas, args, area)


# ----------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------

CONGESTION_STYLES = [(f"usage_{number}", colour, colour, 0, 0)
                     for number, (bound, colour) in enumerate(USAGE_CLASSES)] + [
    ("macro", 0x000000, 0x000000, 1, 2),
    ("die", 0x000000, 0x000000, 1, 2),
    ("text", 0x000000, 0x000000, 0, 0),
]


def read_gcell_usage(path):
    grid = {"layers": [], "gcells": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "gcell":
                values = [float(v) for v in fields[3:]]
                grid["gcells"].append((int(fields[1]), int(fields[2]), values[0::2], values[1::2]))
            elif key == "layer":
                grid["layers"].append((fields[1], fields[2]))
            elif key in ("x", "y"):
                grid[key] = [int(v) for v in fields[1:]]
            elif key == "die":
                grid["die"] = [int(v) for v in fields[1:]]
            elif key == "units":
                grid["units"] = int(fields[1])
            elif key == "stage":
                grid["stage"] = fields[1]
            else:
                sys.exit(f"{path}: line not understood: {line.strip()}")
    for key in ("layers", "gcells", "x", "y", "die", "units", "stage"):
        if not grid.get(key):
            sys.exit(f"{path}: no {key} found")
    for ix, iy, capacity, usage in grid["gcells"]:
        if len(capacity) != len(grid["layers"]) or len(usage) != len(grid["layers"]):
            sys.exit(f"{path}: gcell {ix} {iy} does not give every layer")
    return grid


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def gcell_share(capacity, usage, directions, wanted):
    """Usage over capacity of the layers that run in WANTED, or None without tracks."""
    total = sum(c for c, d in zip(capacity, directions) if d == wanted)
    used = sum(u for u, d in zip(usage, directions) if d == wanted)
    return used / total if total > 0 else None


def draw_congestion(args):
    design = read_def(args.def_path)
    grid = read_gcell_usage(args.usage)
    units = grid["units"]
    die = tuple(v / units for v in grid["die"])
    width, height = die[2] - die[0], die[3] - die[1]
    size = width / 45
    canvas = Canvas(CONGESTION_STYLES)

    # The layers of a macro's obstructions read full in every gcell that the
    # macro touches, so only the layers that it leaves free are judged
    # there, to keep the blockage itself out of the map.
    macros = find_macros(design, args.lef_dir)
    blocked = {master: obstruction_layers(args.lef_dir, master) for master in (DELAY_MASTER, CAPTURE_MASTER)}
    names = [name for name, direction in grid["layers"]]
    directions = [direction for name, direction in grid["layers"]]

    # gcells by their worse direction
    xs = [v / units for v in grid["x"]] + [die[2]]
    ys = [v / units for v in grid["y"]] + [die[3]]
    counts = [0] * len(USAGE_CLASSES)
    peak = (0.0, None)
    over = 0
    for ix, iy, capacity, usage in grid["gcells"]:
        box = (xs[ix], ys[iy], xs[ix + 1], ys[iy + 1])
        inside = next((macro for macro in macros if overlaps(macro["box"], box)), None)
        if inside:
            free = [name not in blocked[inside["master"]] for name in names]
            capacity = [c for c, keep in zip(capacity, free) if keep]
            usage = [u for u, keep in zip(usage, free) if keep]
            kept = [d for d, keep in zip(directions, free) if keep]
        else:
            kept = directions
        shares = [gcell_share(capacity, usage, kept, wanted) for wanted in ("HORIZONTAL", "VERTICAL")]
        shares = [share for share in shares if share is not None]
        if not shares:
            continue
        share = max(shares) * 100
        over += any(u > c for c, u in zip(capacity, usage))
        number = next(n for n, (bound, colour) in enumerate(USAGE_CLASSES) if bound is None or share <= bound)
        counts[number] += 1
        if share > peak[0]:
            peak = (share, box)
        canvas.box(f"usage_{number}", box)
    total = sum(counts)

    # outline and macros
    canvas.box("die", die)
    for macro in macros:
        box = macro["box"]
        canvas.box("macro", box)
        label_size = size * (1.1 if macro["kind"] == "capture" else 0.85)
        canvas.text("text", macro_label(macro), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, label_size)

    # title and legend
    margin = size * 1.5
    gcell = xs[1] - xs[0]
    title = f"{revision_name(args.rev)} global route congestion, {gcell:g} um gcells"
    canvas.text("text", title, die[0] - margin, die[3] + margin + size * 0.6, size * 1.15, "south west")
    subtitle = (f"worse direction per gcell: tracks taken by wires, blockages and cuts over all tracks, "
                f"{names[0]} to {names[-1]}")
    canvas.text("text", subtitle, die[0] - margin, die[3] + margin * 0.4, size * 0.6, "south west")

    entries = []
    low = 0
    for number, (bound, colour) in enumerate(USAGE_CLASSES):
        share = 100.0 * counts[number] / total
        if bound is None:
            text = f"over capacity on a layer: {counts[number]} gcells"
        else:
            text = f"{low} to {bound} %: {share:.1f} % of gcells"
            low = bound
        entries.append(([f"usage_{number}"], text))
    free = [name for name in names if not any(name in layers for layers in blocked.values())]
    entries.append((["macro"], f"SRAM, only {', '.join(free)} counted on it"))
    legend_top = die[1] - margin * 0.6
    bottom, right = legend(canvas, entries, die[0] - margin, legend_top, size)
    centre = ((peak[1][0] + peak[1][2]) / 2, (peak[1][1] + peak[1][3]) / 2)
    peak_text = (f"peak {peak[0]:.0f} % at ({centre[0]:.0f}, {centre[1]:.0f}) um, "
                 f"{over} gcells with a layer over capacity")
    canvas.text("text", peak_text, die[0] - margin, bottom - size * 0.2, size * 0.7, "north west")
    source = f"{args.usage}, the gcell grid of {grid['stage']}.odb"
    canvas.text("text", caption(args, source), die[0] - margin, bottom - size * 1.4,
                size * 0.55, "north west")

    area = (die[0] - margin - size * 0.5, bottom - size * 2.6,
            max(die[2] + margin + size * 0.5, right + size * 1.2), die[3] + margin + size * 2.3)
    save_sizes(canvas, args, area)


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture", choices=["floorplan", "congestion"])
    parser.add_argument("--rev", required=True)
    parser.add_argument("--settings", help="revision settings (floorplan)")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the stage")
    parser.add_argument("--lef-dir", required=True, help="folder of the SRAM LEF files")
    parser.add_argument("--cell-lef", help="standard-cell LEF (floorplan)")
    parser.add_argument("--usage", help="gcell capacity and usage dump (congestion)")
    parser.add_argument("--run", help="run name for the caption")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("--small-width", type=int, help="also write OUT_small at this width")
    args = parser.parse_args()

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    if args.picture == "floorplan":
        if not args.settings or not args.cell_lef:
            parser.error("the floorplan needs --settings and --cell-lef")
        draw_floorplan(args)
    else:
        if not args.usage:
            parser.error("the congestion map needs --usage")
        draw_congestion(args)


if __name__ == "__main__":
    main()
