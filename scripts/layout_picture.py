#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_picture.py
# Floorplan, congestion, change and clock pictures of a revision
# ----------------------------------------------------------------------

import argparse
import math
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

    def line(self, layer, start, end, width):
        path = kdb.DPath([kdb.DPoint(*start), kdb.DPoint(*end)], width)
        self.cell.shapes(self.layers[layer]).insert(path)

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
# Metal-only change
# ----------------------------------------------------------------------

METAL_COLOURS = [
    ("Metal1", 0x1e88e5),
    ("Metal2", 0xe53935),
    ("Metal3", 0x43a047),
    ("Metal4", 0xfb8c00),
    ("Metal5", 0x8e24aa),
]

CHANGE_STYLES = [
    ("rows", 0xf0f0f0, 0xf0f0f0, 0, 0),
    ("macro", 0xcfcfcf, 0x9e9e9e, 0, 1),
] + [(f"wire_{name}", colour, colour, 0, 0) for name, colour in METAL_COLOURS] + [
    ("via", 0x212121, 0x212121, 0, 0),
    ("gate", 0x00897b, 0x004d40, 0, 2),
    ("buffer", 0xd81b60, 0x880e4f, 0, 2),
    ("gate_mark", 0x00897b, 0x00695c, 1, 3),
    ("buffer_mark", 0xd81b60, 0xad1457, 1, 3),
    ("pin", 0x000000, 0x000000, 0, 0),
    ("window", 0x424242, 0x424242, 1, 2),
    ("frame", 0x000000, 0x000000, 1, 2),
    ("text", 0x000000, 0x000000, 0, 0),
]

ROUTE_KEYWORDS = {"TAPER", "TAPERRULE", "STYLE", "SHAPE", "MASK"}


def read_routes(path, names):
    """Wires, patches and vias of the named nets, in DEF units."""
    statements = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = unescape(stripped.split()[1])
                current = statements.setdefault(name, []) if name in names else None
            if current is not None:
                current.append(stripped)
    return {name: parse_routing(name, " ".join(lines)) for name, lines in statements.items()}


def parse_routing(net, statement):
    route = {"wires": [], "patches": [], "vias": []}
    start = re.search(r"\+\s+(?:ROUTED|FIXED|COVER)\b(.*?)(?:\s\+\s|;|$)", statement, re.S)
    if not start:
        return route
    for piece in re.split(r"\bNEW\b", start.group(1)):
        tokens = re.findall(r"\([^)]*\)|\S+", piece)
        if not tokens:
            continue
        layer = tokens.pop(0)
        last = None
        drawing = False
        while tokens:
            token = tokens.pop(0)
            if token in ROUTE_KEYWORDS:
                if token != "TAPER":
                    tokens.pop(0)
            elif token == "RECT":
                offsets = [int(v) for v in tokens.pop(0).strip("()").split()]
                route["patches"].append((layer, last[0] + offsets[0], last[1] + offsets[1],
                                         last[0] + offsets[2], last[1] + offsets[3]))
            elif token == "VIRTUAL":
                last = read_point(tokens.pop(0), last)
                drawing = False
            elif token.startswith("("):
                point = read_point(token, last)
                if drawing:
                    route["wires"].append((layer, last[0], last[1], point[0], point[1]))
                last = point
                drawing = True
            else:
                route["vias"].append((layer, last[0], last[1]))
                cut = re.match(r"via(\d)", token, re.I)
                if cut:
                    lower = f"Metal{cut.group(1)}"
                    layer = f"Metal{int(cut.group(1)) + 1}" if layer == lower else lower
    known = {name for name, colour in METAL_COLOURS}
    for kind in ("wires", "patches", "vias"):
        for item in route[kind]:
            if item[0] not in known:
                sys.exit(f"net {net} is routed on {item[0]}, outside {', '.join(sorted(known))}")
    return route


def read_point(token, last):
    values = token.strip("()").split()
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y)


def read_eco_report(path):
    """Spare gates and buffers that the change names, in report order."""
    used = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("spare pins under "):
                continue
            if line.startswith("spare "):
                match = re.match(r"spare (\S+) (\S+): (\S+), ", line)
                if not match:
                    sys.exit(f"{path}: spare line not understood: {line.strip()}")
                used.append({"name": match.group(3), "kind": "gate"})
            elif line.startswith("buffer "):
                match = re.match(r"buffer (\S+) for (.+?)(?:: |, )", line)
                if not match:
                    sys.exit(f"{path}: buffer line not understood: {line.strip()}")
                used.append({"name": match.group(1), "kind": "buffer"})
    if not used:
        sys.exit(f"{path}: no spare or buffer lines")
    return used


class View:
    """Maps a window of the layout onto a place of the canvas."""

    def __init__(self, window, origin, scale):
        self.window = window
        self.origin = origin
        self.scale = scale

    def place(self, box):
        x0, y0 = max(box[0], self.window[0]), max(box[1], self.window[1])
        x1, y1 = min(box[2], self.window[2]), min(box[3], self.window[3])
        if x0 > x1 or y0 > y1:
            return None
        return (self.origin[0] + (x0 - self.window[0]) * self.scale,
                self.origin[1] + (y0 - self.window[1]) * self.scale,
                self.origin[0] + (x1 - self.window[0]) * self.scale,
                self.origin[1] + (y1 - self.window[1]) * self.scale)

    def frame(self):
        return self.place(self.window)


def draw_routes(canvas, view, routes, units, line, via_scale):
    """Wires LINE wide on the canvas, whatever the zoom, and vias VIA_SCALE times that."""
    half = line / 2 / view.scale
    for route in routes.values():
        for layer, x0, y0, x1, y1 in route["wires"]:
            box = (min(x0, x1) / units - half, min(y0, y1) / units - half,
                   max(x0, x1) / units + half, max(y0, y1) / units + half)
            placed = view.place(box)
            if placed:
                canvas.box(f"wire_{layer}", placed)
        for layer, x0, y0, x1, y1 in route["patches"]:
            placed = view.place((x0 / units, y0 / units, x1 / units, y1 / units))
            if placed:
                canvas.box(f"wire_{layer}", placed)
    via = half * via_scale
    for route in routes.values():
        for layer, x, y in route["vias"]:
            placed = view.place((x / units - via, y / units - via, x / units + via, y / units + via))
            if placed:
                canvas.box("via", placed)


def spare_groups(spares, reach):
    """Spare clusters of the used cells, merged while their centres are within REACH."""
    clusters = {}
    for spare in spares:
        match = re.match(r"spare_(\d+)_", spare["name"])
        clusters.setdefault(match.group(1) if match else spare["name"], []).append(spare)
    groups = [{"clusters": [name], "spares": members} for name, members in sorted(clusters.items())]

    def centre(group):
        boxes = [spare["box"] for spare in group["spares"]]
        return ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

    merged = True
    while merged:
        merged = False
        for one in range(len(groups)):
            for other in range(one + 1, len(groups)):
                a, b = centre(groups[one]), centre(groups[other])
                if max(abs(a[0] - b[0]), abs(a[1] - b[1])) <= reach:
                    groups[one]["clusters"] += groups[other]["clusters"]
                    groups[one]["spares"] += groups[other]["spares"]
                    del groups[other]
                    merged = True
                    break
            if merged:
                break
    for group in groups:
        group["centre"] = centre(group)
    return groups


def draw_change(args):
    design = read_def(args.def_path)
    cells = read_cell_lef(args.cell_lef)
    units = design["units"]
    die = tuple(v / units for v in design["die"])
    width, height = die[2] - die[0], die[3] - die[1]
    size = width / 45
    canvas = Canvas(CHANGE_STYLES)

    # rerouted nets, each present and routed in the changed layout
    with open(args.touched) as handle:
        touched = {unescape(line.strip()) for line in handle if line.strip()}
    if not touched:
        sys.exit(f"{args.touched} names no nets")
    routes = read_routes(args.def_path, touched)
    # a net that the change left without loads keeps no wires
    missing = sorted(touched - set(routes))
    bare = [name for name, route in routes.items() if not route["wires"] and not route["vias"]]
    unrouted = sorted(name for name in bare if len(design["nets"][name]["pins"]) > 1)
    if missing or unrouted:
        sys.exit(f"{args.def_path}: rerouted nets absent ({', '.join(missing) or 'none'}) "
                 f"or connecting pins without wires ({', '.join(unrouted) or 'none'})")
    wire_length = sum(abs(x1 - x0) + abs(y1 - y0) for route in routes.values()
                      for layer, x0, y0, x1, y1 in route["wires"]) / units
    via_count = sum(len(route["vias"]) for route in routes.values())

    # A spare that the report names but whose output is still open would be
    # drawn as used, so the changed layout must drive a net from it.
    spares = read_eco_report(args.report)
    driven = set()
    for net in design["nets"].values():
        if len(net["pins"]) > 1:
            driven.update(net["pins"])
    for spare in spares:
        entry = design["components"].get(spare["name"])
        if entry is None or entry["placed"] is None:
            sys.exit(f"{spare['name']} of {args.report} is not placed in {args.def_path}")
        cell = cells[entry["master"]]
        if not any((spare["name"], pin) in driven for pin in cell["outputs"]):
            sys.exit(f"{spare['name']} of {args.report} drives no net in {args.def_path}")
        spare["box"] = placed_box(entry, (cell["width"], cell["height"]), units)
    gate_count = sum(1 for spare in spares if spare["kind"] == "gate")
    buffer_count = len(spares) - gate_count

    pin = design["pins"].get("test_mode")
    if pin is None or pin["at"] is None:
        sys.exit(f"{args.def_path} has no placed test_mode pin")
    pin_at = (pin["at"][0] / units, pin["at"][1] / units)

    # rows are as high as their pitch
    heights = sorted({row[1] for row in design["rows"]})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) / units
    rows = [(x / units, y / units, (x + count_x * step_x) / units, y / units + row_height)
            for x, y, count_x, count_y, step_x, step_y in design["rows"]]
    macros = find_macros(design, args.lef_dir)

    def draw_base(view, labels):
        for row in rows:
            placed = view.place(row)
            if placed:
                canvas.box("rows", placed)
        for macro in macros:
            placed = view.place(macro["box"])
            if placed:
                canvas.box("macro", placed)
                if labels:
                    box = macro["box"]
                    label_size = size * (1.1 if macro["kind"] == "capture" else 0.85)
                    canvas.text("text", macro_label(macro), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2,
                                label_size)

    # die with every rerouted wire
    line = size * 0.16
    whole = View(die, (die[0], die[1]), 1.0)
    draw_base(whole, True)
    canvas.box("frame", die)
    draw_routes(canvas, whole, routes, units, line, 1.3)
    mark = size * 0.3
    for spare in spares:
        box = spare["box"]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        canvas.box(f"{spare['kind']}_mark", (x - mark, y - mark, x + mark, y + mark))

    # test_mode pin, with its name above the north edge
    tick = size * 0.9
    canvas.box("pin", (pin_at[0] - size * 0.12, die[3], pin_at[0] + size * 0.12, die[3] + tick))
    canvas.text("text", "test_mode", pin_at[0], die[3] + tick + size * 0.3, size * 0.7, "south centre")

    # zoomed windows on the busiest spare groups, lettered on the die
    groups = sorted(spare_groups(spares, size * 1.7), key=lambda group: -len(group["spares"]))[:args.insets]
    inset_count = len(groups)
    groups.sort(key=lambda group: (-group["centre"][1], group["centre"][0]))
    gap = size * 0.8
    side = (width - gap * (inset_count - 1)) / inset_count if inset_count else 0
    inset_title = size * 0.6
    inset_top = die[1] - size * 1.2 - inset_title * 1.8
    for number, group in enumerate(groups):
        letter = chr(ord("A") + number)
        boxes = [spare["box"] for spare in group["spares"]]
        extent = max(max(b[2] for b in boxes) - min(b[0] for b in boxes),
                     max(b[3] for b in boxes) - min(b[1] for b in boxes))
        span = max(extent + size * 1.2, size * 2.0)
        x, y = group["centre"]
        window = (x - span / 2, y - span / 2, x + span / 2, y + span / 2)
        origin = (die[0] + number * (side + gap), inset_top - side)
        view = View(window, origin, side / span)

        canvas.box("window", window)
        canvas.text("text", letter, window[0], window[3] + size * 0.15, size * 0.6, "south west")

        draw_base(view, False)
        draw_routes(canvas, view, routes, units, line, 1.4)
        for spare in group["spares"]:
            canvas.box(spare["kind"], view.place(spare["box"]))
        placed_pin = view.place((pin_at[0] - 0.5, pin_at[1] - 0.5, pin_at[0] + 0.5, pin_at[1] + 0.5))
        if placed_pin:
            canvas.text("text", "test_mode", (placed_pin[0] + placed_pin[2]) / 2, placed_pin[1] - size * 0.2,
                        size * 0.4, "north centre")
        canvas.box("frame", view.frame())
        clusters = ", ".join(sorted(group["clusters"]))
        text = f"{letter}: cluster{'s' if len(group['clusters']) > 1 else ''} {clusters}, {span:.0f} um wide"
        text_size = inset_title
        while canvas.text_width(text, text_size) > side and text_size > size * 0.3:
            text_size *= 0.9
        canvas.text("text", text, origin[0], origin[1] + side + inset_title * 0.5, text_size, "south west")
    bottom_of_insets = inset_top - side if inset_count else die[1]

    # title, legend and counts
    margin = size * 1.5
    left = die[0] - margin * 0.5
    title = f"{revision_name(args.rev)} metal-only change, rerouted nets"
    boxes = [canvas.text("text", title, left, die[3] + tick + size * 2.0, size * 1.0, "south west")]
    entries = [([f"wire_{name}"], f"{name} wire") for name, colour in METAL_COLOURS] + [
        (["via"], "via"),
        (["gate_mark", "gate"], f"spare gate used ({gate_count})"),
        (["buffer_mark", "buffer"], f"spare buffer, of test_mode or at an SRAM pin ({buffer_count})"),
        (["macro"], "SRAM"),
        (["rows"], "standard-cell rows"),
        (["window"], "zoomed window"),
    ]
    bottom, right = legend(canvas, entries, left, bottom_of_insets - size * 1.0, size)
    lines = [(f"{len(routes)} nets rerouted with {wire_length / 1000:.2f} mm of wire and {via_count} vias, "
              f"{len(spares)} spares used", 0.7)]
    if bare:
        lines.append((f"{len(bare)} rerouted net{'s' if len(bare) > 1 else ''} left without loads "
                      f"and without wires: {', '.join(sorted(bare))}", 0.7))
    lines += [(caption(args, args.def_path), 0.55),
              (f"rerouted nets from {args.touched}, spares from {args.report}", 0.55)]
    y = bottom - size * 0.2
    for string, scale in lines:
        boxes.append(canvas.text("text", string, left, y, size * scale, "north west"))
        y = boxes[-1][1] - size * 0.45

    area = (die[0] - margin, y - size * 0.6, max(die[2] + margin, right + size, max(b[2] for b in boxes) + size),
            die[3] + tick + size * 3.8)
    save_sizes(canvas, args, area)


# ----------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------

CLOCK_PORTS = ("clk", "s_axi_aclk")
CLOCK_GATE_MASTER = "sg13g2_slgcp_1"
GATE_OUTPUTS = ("GCLK",)
CLOCK_BUFFER_PREFIXES = ("sg13g2_buf_", "sg13g2_inv_")
BUS_STAGE_PATH = re.compile(r"^bus_clock_stage_\d+$")
PORT_STAGE_PATH = re.compile(r"^(core|bus)_clock_stage_\d+$")
GATE_COPY_PATH = re.compile(r"^(.*)_part\d+$")

# kind, legend text, half side of the marker in picture sizes, in drawing order
CLOCK_KINDS = [
    ("leaf", "leaf buffer, drives clock pins", 0.13),
    ("inner", "inner tree buffer", 0.2),
    ("gate", "clock gate, copies included", 0.22),
    ("sram", "SRAM clock buffer", 0.24),
    ("bus_stage", "s_axi_aclk port stage", 0.3),
    ("root", "port buffer or tree root", 0.34),
]

CLOCK_STYLES = [
    ("rows", 0xf0f0f0, 0xf0f0f0, 0, 0),
    ("macro", 0xe0e0e0, 0x9e9e9e, 0, 1),
    ("leaf", 0x4fc3f7, 0x0277bd, 0, 1),
    ("clk_line", 0x757575, 0x757575, 0, 1),
    ("tap_line", 0x2e7d32, 0x2e7d32, 0, 1),
    ("bus_line", 0xef6c00, 0xef6c00, 0, 1),
    ("inner", 0x283593, 0x1a237e, 0, 1),
    ("gate", 0x66bb6a, 0x1b5e20, 0, 2),
    ("sram", 0xab47bc, 0x4a148c, 0, 2),
    ("bus_stage", 0xffa726, 0xe65100, 0, 2),
    ("root", 0xd50000, 0x000000, 0, 2),
    ("pin", 0x000000, 0x000000, 0, 0),
    ("frame", 0x000000, 0x000000, 1, 2),
    ("text", 0x000000, 0x000000, 0, 0),
]


def clock_load(design, cells, instance, pin):
    """Kind of the load at INSTANCE/PIN (cell, register, sram or other), None at the driver."""
    master = design["components"][instance]["master"]
    if master in cells and pin in cells[master]["outputs"]:
        return None
    if master == CLOCK_GATE_MASTER:
        return "cell" if pin == "CLK" else "other"
    if master.startswith(CLOCK_BUFFER_PREFIXES):
        return "cell"
    if master in (DELAY_MASTER, CAPTURE_MASTER):
        return "sram" if pin == "A_CLK" else "other"
    if master in cells and pin == "CLK":
        return "register"
    return "other"


def trace_clock(design, cells, port, pin_nets):
    """Clock cells below PORT by name, each with its level, driver, loads and sinks."""
    pin = design["pins"].get(port)
    if pin is None or pin["at"] is None:
        sys.exit(f"{port}: no placed port in the DEF")
    if pin["net"] not in design["nets"]:
        sys.exit(f"{port}: net {pin['net']} not found")

    network = {"cells": {}, "registers": [], "srams": [], "others": []}
    front = [(pin["net"], 0, None)]
    while front:
        following = []
        for net, level, driver in front:
            for instance, pin_name in design["nets"][net]["pins"]:
                if instance == "PIN":
                    continue
                kind = clock_load(design, cells, instance, pin_name)
                if kind is None:
                    continue
                if kind != "cell":
                    network[f"{kind}s"].append((instance, level, driver))
                    continue
                if instance in network["cells"]:
                    sys.exit(f"{port}: {instance} is reached twice")
                entry = design["components"][instance]
                if entry["placed"] is None:
                    sys.exit(f"{port}: clock cell {instance} is not placed")
                network["cells"][instance] = {"level": level, "driver": driver, "master": entry["master"],
                                              "loads": [], "sinks": 0}
                if driver is not None:
                    network["cells"][driver]["loads"].append(instance)
                outputs = GATE_OUTPUTS if entry["master"] == CLOCK_GATE_MASTER else cells[entry["master"]]["outputs"]
                for output in outputs:
                    output_net = pin_nets.get((instance, output))
                    if output_net is None:
                        continue
                    if output_net not in design["nets"]:
                        sys.exit(f"{port}: net {output_net} of {instance}/{output} not found")
                    following.append((output_net, level + 1, instance))
        front = following

    for instance, level, driver in network["registers"] + network["srams"]:
        if driver is not None:
            network["cells"][driver]["sinks"] += 1
    if not network["registers"]:
        sys.exit(f"{port}: no register clock pin reached")
    return network


def clock_kind(name, cell):
    if BUS_STAGE_PATH.match(name):
        return "bus_stage"
    if name.startswith("sram_clock_buffer"):
        return "sram"
    if cell["master"] == CLOCK_GATE_MASTER:
        return "gate"
    driver = cell["driver"]
    if PORT_STAGE_PATH.match(name) or driver is None or PORT_STAGE_PATH.match(driver):
        return "root"
    if cell["sinks"]:
        return "leaf"
    return "inner"


def draw_clock(args):
    design = read_def(args.def_path)
    cells = read_cell_lef(args.cell_lef)
    units = design["units"]
    die = tuple(v / units for v in design["die"])
    width, height = die[2] - die[0], die[3] - die[1]
    size = width / 45
    canvas = Canvas(CLOCK_STYLES)

    # clock networks from the ports
    pin_nets = {}
    for net, entry in design["nets"].items():
        for instance, pin in entry["pins"]:
            pin_nets[(instance, pin)] = net
    networks = {port: trace_clock(design, cells, port, pin_nets) for port in CLOCK_PORTS}

    centres = {}
    for network in networks.values():
        for name, cell in network["cells"].items():
            entry = design["components"][name]
            master = cells[entry["master"]]
            box = placed_box(entry, (master["width"], master["height"]), units)
            centres[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            cell["kind"] = clock_kind(name, cell)

    # rows and SRAMs
    heights = sorted({row[1] for row in design["rows"]})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) / units
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        canvas.box("rows", (x / units, y / units, (x + count_x * step_x) / units, y / units + row_height))
    for macro in find_macros(design, args.lef_dir):
        box = macro["box"]
        canvas.box("macro", box)
        label_size = size * (1.1 if macro["kind"] == "capture" else 0.85)
        canvas.text("text", macro_label(macro), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, label_size)
    canvas.box("frame", die)

    # ports on the north edge, one label for the pair
    tick = size * 0.9
    ports = {port: (design["pins"][port]["at"][0] / units, design["pins"][port]["at"][1] / units)
             for port in CLOCK_PORTS}
    for x, y in ports.values():
        canvas.box("pin", (x - size * 0.06, die[3], x + size * 0.06, die[3] + tick))
    middle = sum(x for x, y in ports.values()) / len(ports)
    canvas.text("text", ", ".join(CLOCK_PORTS), middle, die[3] + tick + size * 0.3, size * 0.7, "south centre")

    # flylines from each driver to the clock cells that it drives
    line = size * 0.02
    for port, network in networks.items():
        for name, cell in network["cells"].items():
            if port == "s_axi_aclk":
                layer = "bus_line"
            elif cell["kind"] == "gate":
                layer = "tap_line"
            else:
                layer = "clk_line"
            start = ports[port] if cell["driver"] is None else centres[cell["driver"]]
            canvas.line(layer, start, centres[name], line)

    # markers, the rarer kinds on top
    counts = {}
    for kind, text, half in CLOCK_KINDS:
        for port, network in networks.items():
            for name, cell in network["cells"].items():
                if cell["kind"] != kind:
                    continue
                x, y = centres[name]
                canvas.box(kind, (x - size * half, y - size * half, x + size * half, y + size * half))
                counts[kind, port] = counts.get((kind, port), 0) + 1

    # counts by level for the log
    for port, network in networks.items():
        levels = sorted({cell["level"] for cell in network["cells"].values()})
        print(f"{port} level " + " ".join(f"{kind:>9s}" for kind, text, half in CLOCK_KINDS))
        for level in levels:
            row = [sum(1 for cell in network["cells"].values() if cell["level"] == level and cell["kind"] == kind)
                   for kind, text, half in CLOCK_KINDS]
            print(f"{' ' * len(port)} {level:5d} " + " ".join(f"{count:9d}" for count in row))

    # depth and spread of each clock
    summary = []
    for port, network in networks.items():
        depths = [level for instance, level, driver in network["registers"]]
        by_level = {}
        for cell in network["cells"].values():
            by_level[cell["level"]] = by_level.get(cell["level"], 0) + 1
        srams = f" and {len(network['srams'])} SRAMs" if network["srams"] else ""
        summary.append(f"{port}: {len(network['cells'])} cells to {len(network['registers'])} registers{srams}, "
                       f"{max(depths)} cells from the pin to the deepest register, {min(depths)} to the shallowest")
        summary.append(f"{port} cells by level from the pin: "
                       + ", ".join(f"{level}: {count}" for level, count in sorted(by_level.items())))
    others = [instance for network in networks.values() for instance, level, driver in network["others"]]
    if others:
        print("clock loads that are neither clock cells nor clock pins: " + ", ".join(others))
        summary.append(f"{len(others)} other clock loads, not followed: {', '.join(others[:4])}")

    # gate copies and the spread of each family
    families = {}
    for name, cell in networks["clk"]["cells"].items():
        if cell["kind"] == "gate":
            match = GATE_COPY_PATH.match(name)
            families.setdefault(match.group(1) if match else name, []).append(name)
    copied = sorted((family, members) for family, members in families.items() if len(members) > 1)
    copy_count = sum(len(members) - 1 for family, members in copied)
    for family, members in copied:
        xs = [centres[name][0] for name in members]
        ys = [centres[name][1] for name in members]
        summary.append(f"gate {family} and {len(members) - 1} copies, "
                       f"spread over {max(xs) - min(xs):.0f} x {max(ys) - min(ys):.0f} um")

    # title, legend and caption
    margin = size * 1.5
    left = die[0] - margin * 0.5
    title = f"{revision_name(args.rev)} clock network, {' and '.join(CLOCK_PORTS)}"
    boxes = [canvas.text("text", title, left, die[3] + tick + size * 2.0, size * 1.0, "south west")]
    entries = []
    for kind, text, half in CLOCK_KINDS:
        found = [f"{counts[kind, port]} {port}" for port in CLOCK_PORTS if counts.get((kind, port))]
        if kind == "gate" and copy_count:
            found.append(f"{copy_count} copies")
        entries.append(([kind], f"{text} ({', '.join(found) or 'none'})"))
    entries += [
        (["clk_line"], "clk driver to buffer"),
        (["tap_line"], "clk driver to clock gate"),
        (["bus_line"], "s_axi_aclk driver to cell"),
        (["macro"], "SRAM"),
        (["rows"], "standard-cell rows"),
    ]
    bottom, right = legend(canvas, entries, left, die[1] - size * 1.0, size, columns=2)
    lines = [(string, 0.6) for string in summary] + [(caption(args, args.def_path), 0.55)]
    y = bottom - size * 0.2
    for string, scale in lines:
        text_size = size * scale
        while canvas.text_width(string, text_size) > width + margin and text_size > size * 0.35:
            text_size *= 0.9
        boxes.append(canvas.text("text", string, left, y, text_size, "north west"))
        y = boxes[-1][1] - size * 0.4

    area = (die[0] - margin, y - size * 0.6, max(die[2] + margin, right + size, max(b[2] for b in boxes) + size),
            die[3] + tick + size * 3.8)
    save_sizes(canvas, args, area)


# ----------------------------------------------------------------------
# Power grid and current density
# ----------------------------------------------------------------------

GRID_STYLES = [
    ("macro", 0xeceff1, 0x90a4ae, 0, 1),
    ("rail_vdd", 0xef9a9a, 0xef9a9a, 0, 0),
    ("rail_vss", 0x90caf9, 0x90caf9, 0, 0),
    ("m5_vdd", 0xe57373, 0xe57373, 0, 0),
    ("m5_vss", 0x64b5f6, 0x64b5f6, 0, 0),
    ("tm1_vdd", 0xb71c1c, 0xb71c1c, 0, 0),
    ("tm1_vss", 0x0d47a1, 0x0d47a1, 0, 0),
    ("feed", 0x000000, 0x000000, 0, 0),
    ("frame", 0x000000, 0x000000, 1, 2),
    ("place", 0xffd600, 0x212121, 0, 3),
    ("text", 0x000000, 0x000000, 0, 0),
]


PLACE_UM = 20.0


def draw_grid(args):
    import json
    from check_em import def_components, def_sections, def_special, read_lefs

    with open(args.em) as handle:
        report = json.load(handle)
    case = report["cases"][args.case]
    with open(args.def_path) as handle:
        die_text = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", handle.read())
    units, via_body, component_body, special_body = def_sections(args.def_path)
    die = tuple(int(value) / units for value in die_text.groups())
    width = die[2] - die[0]
    size = width / 45
    canvas = Canvas(GRID_STYLES)

    # SRAMs
    lefs = sorted(os.path.join(args.lef_dir, name) for name in os.listdir(args.lef_dir) if name.endswith(".lef"))
    macros = read_lefs(lefs)[2]
    for name, master, origin, orient in def_components(component_body, units):
        if master in macros:
            macro_width, macro_height = macros[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                macro_width, macro_height = macro_height, macro_width
            canvas.box("macro", (origin[0], origin[1], origin[0] + macro_width, origin[1] + macro_height))

    # rails, straps and feed points by net
    wires, vias = def_special(special_body, units, {"VDD", "VSS"})
    for net in ("VDD", "VSS"):
        suffix = net.lower()
        for layer, rect in wires[net]:
            if layer == "Metal1":
                canvas.box(f"rail_{suffix}", rect)
            elif layer == "Metal5" and min(rect[2] - rect[0], rect[3] - rect[1]) >= 1.0:
                canvas.box(f"m5_{suffix}", rect)
            elif layer == "TopMetal1":
                canvas.box(f"tm1_{suffix}", (rect[0] - size * 0.06, rect[1], rect[2] + size * 0.06, rect[3]))
        for source in case["nets"][net]["sources"]:
            box = source["box"]
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            canvas.box("feed", (x - size * 0.12, y - size * 0.12, x + size * 0.12, y + size * 0.12))
    canvas.box("frame", die)

    # the highest densities of both nets, one marker a place: segments
    # within PLACE_UM of a higher one belong to its place
    places = sorted(((ratio, layer, net, x, y) for net in ("VDD", "VSS")
                     for ratio, layer, x, y in case["nets"][net]["places"]), reverse=True)
    chosen = []
    for place in places:
        if all(math.hypot(place[3] - other[3], place[4] - other[4]) > PLACE_UM for other in chosen):
            chosen.append(place)
        if len(chosen) == args.places:
            break
    if len(chosen) < args.places:
        sys.exit(f"the report holds {len(chosen)} separate places, {args.places} wanted")
    half = size * 0.3
    for number, (ratio, layer, net, x, y) in enumerate(chosen, 1):
        canvas.box("place", (x - half, y - half, x + half, y + half))
        canvas.text("text", str(number), x + half * 1.3, y + half * 1.3, size * 0.75, "south west")

    # title, legend and caption
    margin = size * 1.5
    left = die[0] - margin * 0.5
    title = f"{revision_name(args.rev)} power grid, {len(chosen)} highest current densities ({args.case} currents)"
    boxes = [canvas.text("text", title, left, die[3] + size * 1.2, size * 1.0, "south west")]
    entries = [(["tm1_vdd"], "TopMetal1 VDD strap (block pin)"), (["tm1_vss"], "TopMetal1 VSS strap (block pin)"),
               (["m5_vdd"], "Metal5 VDD strap"), (["m5_vss"], "Metal5 VSS strap"),
               (["rail_vdd"], "Metal1 VDD rail"), (["rail_vss"], "Metal1 VSS rail"),
               (["macro"], "SRAM"), (["feed"], "feed point"), (["place"], "high density, numbered")]
    y, right = legend(canvas, entries, left, die[1] - size * 1.0, size * 0.9)
    lines = [f"{number}: {layer} {net} {100 * ratio:.1f} % of its limit at ({x:.1f}, {y_at:.1f})"
             for number, (ratio, layer, net, x, y_at) in enumerate(chosen, 1)]
    lines.append(caption(args, os.path.basename(args.def_path) + " and " + os.path.basename(args.em)))
    y -= size * 0.4
    for string in lines:
        boxes.append(canvas.text("text", string, left, y, size * 0.6, "north west"))
        y = boxes[-1][1] - size * 0.3
    area = (die[0] - margin, y - size * 0.6, max(die[2] + margin, right + size, max(b[2] for b in boxes) + size),
            die[3] + size * 3.0)
    save_sizes(canvas, args, area)


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture", choices=["floorplan", "congestion", "change", "clock", "grid"])
    parser.add_argument("--rev", required=True)
    parser.add_argument("--settings", help="revision settings (floorplan)")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the stage")
    parser.add_argument("--lef-dir", required=True, help="folder of the SRAM LEF files")
    parser.add_argument("--cell-lef", help="standard-cell LEF (floorplan, change, clock)")
    parser.add_argument("--usage", help="gcell capacity and usage dump (congestion)")
    parser.add_argument("--touched", help="rerouted nets, one a line (change)")
    parser.add_argument("--report", help="report of the metal-only change (change)")
    parser.add_argument("--insets", type=int, default=4, help="zoomed windows on spare groups (change)")
    parser.add_argument("--em", help="report of the current-density check (grid)")
    parser.add_argument("--case", default="stress", help="currents of the grid picture")
    parser.add_argument("--places", type=int, default=10, help="places marked (grid)")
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
    elif args.picture == "change":
        if not args.touched or not args.report or not args.cell_lef:
            parser.error("the change picture needs --touched, --report and --cell-lef")
        absent = [path for path in (args.def_path, args.touched, args.report) if not os.path.isfile(path)]
        if absent:
            sys.exit(f"the change is not complete, missing {', '.join(absent)}")
        draw_change(args)
    elif args.picture == "clock":
        if not args.cell_lef:
            parser.error("the clock picture needs --cell-lef")
        if not os.path.isfile(args.def_path):
            sys.exit(f"no routed layout, missing {args.def_path}")
        draw_clock(args)
    elif args.picture == "grid":
        if not args.em:
            parser.error("the grid picture needs --em")
        draw_grid(args)
    else:
        if not args.usage:
            parser.error("the congestion map needs --usage")
        draw_congestion(args)


if __name__ == "__main__":
    main()
