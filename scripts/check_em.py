#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_em.py
# Current density of the supply grid against its limits
# ----------------------------------------------------------------------

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------

# DC average limits of SG13G2 Process Specification, section 2.15
# (Maximum Current Densities), which the technology LEF repeats as
# DCCURRENTDENSITY AVERAGE: mA per um of drawn width for wires, mA per cut
# for vias. The specification states them for 11 years at 105 C
# (measurement condition A.v) and gives no scaling to other temperatures,
# so the block, judged at the slow corner's 125 C, is held to them as
# stated. Its narrow-line currents (0.36 mA on Metal1 up to 0.36 um, 0.6 mA
# on Metal2 to Metal5 up to 0.3 um) are never below width times density,
# so the density alone is the tighter rule.
WIRE_LIMITS = {
    "Metal1": 1.0,
    "Metal2": 2.0,
    "Metal3": 2.0,
    "Metal4": 2.0,
    "Metal5": 2.0,
    "TopMetal1": 15.0,
    "TopMetal2": 16.0,
}
CUT_LIMITS = {
    "Via1": 0.4,
    "Via2": 0.4,
    "Via3": 0.4,
    "Via4": 0.4,
    "TopVia1": 1.4,
    "TopVia2": 10.0,
}

EPS = 0.006
BUCKET = 10.0
SNAP_UM = 10.0


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Geometry index
# ----------------------------------------------------------------------

class Index:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, rect, item):
        x0, y0, x1, y1 = rect
        for i in range(int(math.floor(x0 / BUCKET)), int(math.floor(x1 / BUCKET)) + 1):
            for j in range(int(math.floor(y0 / BUCKET)), int(math.floor(y1 / BUCKET)) + 1):
                self.buckets[(i, j)].append((rect, item))

    def near(self, x, y, radius):
        found = {}
        for i in range(int(math.floor((x - radius) / BUCKET)), int(math.floor((x + radius) / BUCKET)) + 1):
            for j in range(int(math.floor((y - radius) / BUCKET)), int(math.floor((y + radius) / BUCKET)) + 1):
                for rect, item in self.buckets.get((i, j), ()):
                    found[item] = rect
        return found

    def at(self, x, y):
        found = []
        for rect, item in self.buckets.get((int(math.floor(x / BUCKET)), int(math.floor(y / BUCKET))), ()):
            if rect[0] - EPS <= x <= rect[2] + EPS and rect[1] - EPS <= y <= rect[3] + EPS:
                found.append((rect, item))
        return found


def inside(rect, x, y):
    return rect[0] - EPS <= x <= rect[2] + EPS and rect[1] - EPS <= y <= rect[3] + EPS


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_lefs(paths):
    layers = []
    kinds = {}
    macros = {}
    vias = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"\bTYPE\s+(\w+)", match.group(2))
            if kind and match.group(1) not in kinds:
                kinds[match.group(1)] = kind.group(1)
                layers.append(match.group(1))
        for match in re.finditer(r"^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*;?\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            vias[match.group(1)] = lef_via(match.group(2))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            macros[match.group(1)] = lef_macro(match.group(2))
    return layers, kinds, macros, vias


def lef_via(body):
    shapes = defaultdict(list)
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            shapes[layer].append(tuple(float(value) for value in words[1:5]))
    return dict(shapes)


def lef_macro(body):
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
        use = re.search(r"\bUSE\s+(\w+)", match.group(2))
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        rects = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                rects.append((layer, tuple(float(value) for value in words[1:5])))
        pins[match.group(1)] = rects
    return {"size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0), "pins": pins}


def place(rect, origin, orient, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient == "N":
        points = [(x0, y0), (x1, y1)]
    elif orient == "FS":
        points = [(x0, height - y0), (x1, height - y1)]
    elif orient == "FN":
        points = [(width - x0, y0), (width - x1, y1)]
    elif orient == "S":
        points = [(width - x0, height - y0), (width - x1, height - y1)]
    else:
        raise CheckError(f"orientation {orient} is not handled")
    xs = [origin[0] + point[0] for point in points]
    ys = [origin[1] + point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def def_sections(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS line")

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;\s*\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise CheckError(f"{path}: no {name} section")
        return match.group(1)

    return int(units.group(1)), section("VIAS"), section("COMPONENTS"), section("SPECIALNETS")


def def_vias(body, units, layers, kinds, lef_vias):
    vias = dict(lef_vias)
    for match in re.finditer(r"-\s+(\S+)(.*?);", body, re.S):
        name, rest = match.group(1), match.group(2)
        if "VIARULE" in rest:
            cut = [float(value) / units for value in re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", rest).groups()]
            spacing = [float(value) / units for value in re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", rest).groups()]
            below, cut_layer, above = re.search(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", rest).groups()
            enclosure = [float(value) / units for value in re.search(r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest).groups()]
            rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", rest)
            rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            width = cols * cut[0] + (cols - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            shapes = {
                cut_layer: [(-width / 2 + c * (cut[0] + spacing[0]), -height / 2 + r * (cut[1] + spacing[1]),
                             -width / 2 + c * (cut[0] + spacing[0]) + cut[0], -height / 2 + r * (cut[1] + spacing[1]) + cut[1])
                            for r in range(rows) for c in range(cols)],
                below: [(-width / 2 - enclosure[0], -height / 2 - enclosure[1], width / 2 + enclosure[0], height / 2 + enclosure[1])],
                above: [(-width / 2 - enclosure[2], -height / 2 - enclosure[3], width / 2 + enclosure[2], height / 2 + enclosure[3])],
            }
        else:
            shapes = defaultdict(list)
            for layer, *values in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest):
                shapes[layer].append(tuple(float(value) / units for value in values))
            shapes = dict(shapes)
        vias[name] = shapes
    described = {}
    for name, shapes in vias.items():
        cuts = [layer for layer in shapes if kinds.get(layer) == "CUT"]
        metals = [layer for layer in shapes if kinds.get(layer) == "ROUTING"]
        if len(cuts) != 1 or len(metals) != 2:
            continue
        described[name] = {"cut": cuts[0], "count": len(shapes[cuts[0]]), "metals": sorted(metals, key=layers.index), "shapes": shapes}
    return described


def def_components(body, units):
    components = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", body, re.S):
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        if placed:
            components.append((match.group(1), match.group(2), (int(placed.group(1)) / units, int(placed.group(2)) / units), placed.group(3)))
    return components


def def_special(body, units, nets):
    wires = defaultdict(list)
    vias = defaultdict(list)
    current = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "-":
            current = words[1] if words[1] in nets else None
            continue
        if current is None or words[0] not in ("NEW", "+"):
            continue
        if words[0] == "+" and words[1] != "ROUTED":
            continue
        start = 2 if words[0] == "+" else 1
        layer, width = words[start], int(words[start + 1]) / units
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line)
        tail = line.rsplit(")", 1)[-1].replace(";", "").split()
        if len(points) == 1 and tail:
            x, y = (int(value) / units for value in points[0])
            vias[current].append((tail[0], x, y))
        elif len(points) == 2:
            (x0, y0), (x1, y1) = points
            x0, y0 = int(x0) / units, int(y0) / units
            x1 = x0 if x1 == "*" else int(x1) / units
            y1 = y0 if y1 == "*" else int(y1) / units
            half = width / 2
            wires[current].append((layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))
        else:
            raise CheckError(f"special net line not understood: {line.strip()}")
    return wires, vias


# ----------------------------------------------------------------------
# Layout model of one supply net
# ----------------------------------------------------------------------

class Grid:
    def __init__(self, layers, kinds, wires, vias, via_defs, pins):
        self.layers = layers
        self.kinds = kinds
        self.wires = defaultdict(Index)
        self.pins = defaultdict(Index)
        self.vias = defaultdict(Index)
        for layer, rect in wires:
            self.wires[layer].add(rect, rect)
        for layer, rect, owner in pins:
            self.pins[layer].add(rect, owner)
        for name, x, y in vias:
            if name not in via_defs:
                raise CheckError(f"via {name} has no definition with one cut layer")
            via = via_defs[name]
            boxes = [box for layer in via["metals"] for box in via["shapes"][layer]]
            rect = (x + min(b[0] for b in boxes), y + min(b[1] for b in boxes),
                    x + max(b[2] for b in boxes), y + max(b[3] for b in boxes))
            self.vias[via["cut"]].add(rect, (name, x, y, via["count"]))

    def cut_between(self, lower, upper):
        first, second = sorted((self.layers.index(lower), self.layers.index(upper)))
        cuts = [layer for layer in self.layers[first + 1:second] if self.kinds.get(layer) == "CUT"]
        if second - first != 2 or len(cuts) != 1:
            raise CheckError(f"no single cut layer between {lower} and {upper}")
        return cuts[0]

    def width(self, layer, x0, y0, x1, y1):
        """Drawn width across the current of a segment, and the shape's kind."""
        along_x = abs(x1 - x0) > EPS and abs(y1 - y0) <= EPS
        along_y = abs(y1 - y0) > EPS and abs(x1 - x0) <= EPS

        def across(rect):
            if along_x:
                return rect[3] - rect[1]
            if along_y:
                return rect[2] - rect[0]
            return min(rect[2] - rect[0], rect[3] - rect[1])

        both = [rect for rect, _ in self.wires[layer].at(x0, y0) if inside(rect, x1, y1)]
        if both:
            return max(across(rect) for rect in both), "grid"
        both = [(across(rect), owner) for rect, owner in self.pins[layer].at(x0, y0) if inside(rect, x1, y1)]
        if both:
            width, owner = max(both)
            return width, f"pin of {owner}"
        # A pin's own node joined to the grid: the pin's shape carries it.
        either = [(min(rect[2] - rect[0], rect[3] - rect[1]), owner)
                  for rect, owner in self.pins[layer].at(x0, y0) + self.pins[layer].at(x1, y1)]
        if either:
            width, owner = max(either)
            return width, f"pin of {owner}"
        return None, None

    def cuts(self, cut, x0, y0, x1, y1):
        """Cut count of the via array that a via segment stands for. The
        solver may put the lower node on the nearest node of the rail, off
        the array, so an array that holds either node counts, the nearest
        to both first. Where both nodes were moved to the nearest nodes of
        their layers, the nearest array within SNAP_UM stands."""
        found = {}
        for x, y in ((x0, y0), (x1, y1)):
            for rect, item in self.vias[cut].at(x, y):
                found[item] = rect
        if not found:
            found = self.vias[cut].near((x0 + x1) / 2, (y0 + y1) / 2, SNAP_UM)
        if not found:
            return None, None

        def distance(item):
            return math.hypot(item[1] - x0, item[2] - y0) + math.hypot(item[1] - x1, item[2] - y1)

        best = min(found, key=distance)
        return best[3], best[0]


# ----------------------------------------------------------------------
# Currents
# ----------------------------------------------------------------------

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def read_currents(path):
    rows = []
    with open(path, newline="") as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise CheckError(f"{path}:{number}: {len(row)} fields")
            try:
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])))
            except ValueError:
                raise CheckError(f"{path}:{number}: not a number in {row}")
    if not rows:
        raise CheckError(f"{path}: no segments")
    return rows


def read_sources(path, units):
    with open(path) as source:
        text = source.read()
    match = re.search(r"^set ::so::sources \[list (.*)\]\s*$", text, re.M)
    if not match:
        raise CheckError(f"{path}: no source list")
    boxes = [(layer, tuple(int(value) / units for value in values))
             for layer, *values in re.findall(r'\[list "(\S+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', match.group(1))]
    if not boxes:
        raise CheckError(f"{path}: empty source list")
    return boxes


def read_total(path):
    with open(path) as source:
        text = source.read()
    power = re.search(r"Total power\s*:\s*(\S+)\s*W", text)
    volts = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", text)
    drop = re.search(r"Worstcase IR drop\s*:\s*(\S+)\s*V", text)
    if not (power and volts and drop):
        raise CheckError(f"{path}: no IR report")
    return float(power.group(1)), float(volts.group(1)), float(drop.group(1))


def judge(grid, rows, scale):
    worst = {}
    unmatched = []
    scored = []
    judged = 0
    for lower, x0, y0, upper, x1, y1, amps in rows:
        milliamps = amps * 1e3 * scale
        for layer in (lower, upper):
            if layer not in grid.kinds:
                raise CheckError(f"layer {layer} is not in the technology LEF")
        if lower == upper:
            if lower not in WIRE_LIMITS:
                raise CheckError(f"layer {lower} has no current limit")
            width, kind = grid.width(lower, x0, y0, x1, y1)
            if width is None or width <= 0:
                unmatched.append((lower, x0, y0, x1, y1, milliamps))
                continue
            layer, density, limit, detail = lower, milliamps / width, WIRE_LIMITS[lower], {"width_um": round(width, 3), "shape": kind}
        else:
            cut = grid.cut_between(lower, upper)
            if cut not in CUT_LIMITS:
                raise CheckError(f"layer {cut} has no current limit")
            count, name = grid.cuts(cut, x0, y0, x1, y1)
            if count is None:
                unmatched.append((cut, x0, y0, x1, y1, milliamps))
                continue
            layer, density, limit, detail = cut, milliamps / count, CUT_LIMITS[cut], {"cuts": count, "via": name}
        judged += 1
        scored.append((density / limit, layer, round((x0 + x1) / 2, 3), round((y0 + y1) / 2, 3)))
        entry = worst.get(layer)
        if entry is None or density > entry["density"]:
            worst[layer] = {"density": density, "limit": limit, "ratio": density / limit, "current_ma": milliamps,
                            "x": round((x0 + x1) / 2, 3), "y": round((y0 + y1) / 2, 3), **detail}
    scored.sort(reverse=True)
    return worst, judged, unmatched, scored


def source_currents(rows, boxes, scale):
    index = Index()
    for number, (layer, box) in enumerate(boxes):
        index.add(box, number)
    totals = [0.0] * len(boxes)
    for lower, x0, y0, upper, x1, y1, amps in rows:
        first = {item for rect, item in index.at(x0, y0) if boxes[item][0] == lower}
        second = {item for rect, item in index.at(x1, y1) if boxes[item][0] == upper}
        for item in first ^ second:
            totals[item] += amps
    return [(layer, box, total * 1e3 * scale) for (layer, box), total in zip(boxes, totals)]


def write_pins(path, result, wires, nets):
    """One row for each supply pin (a strap on the top supply layer) with the
    current of its feed points summed, and of its busiest feed point."""
    cases = list(result["cases"])
    rows = []
    for net in nets:
        pins = {}
        for name in cases:
            for source in result["cases"][name]["nets"][net]["sources"]:
                box = source["box"]
                x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                straps = [rect for layer, rect in wires[net] if layer == source["layer"] and inside(rect, x, y)]
                if not straps:
                    raise CheckError(f"feed point ({x:.2f}, {y:.2f}) of {net} is on no {source['layer']} strap")
                strap = max(straps, key=lambda rect: rect[3] - rect[1])
                entry = pins.setdefault(strap, {name: [] for name in cases})
                entry[name].append(source["current_ma"])
        for strap, currents in sorted(pins.items()):
            rows.append([net, f"{(strap[0] + strap[2]) / 2:.2f}", f"{strap[1]:.2f}", f"{strap[3]:.2f}", len(currents[cases[0]])]
                        + [f"{sum(currents[name]):.3f}" for name in cases]
                        + [f"{max(currents[name]):.3f}" for name in cases])
    with open(path, "w", newline="") as target:
        target.write("# Written by scripts/check_em.py from sign-off's IR reports; not edited by hand.\n")
        writer = csv.writer(target)
        writer.writerow(["net", "x_um", "y_low_um", "y_high_um", "feed_points"]
                        + [f"{name}_ma" for name in cases] + [f"{name}_feed_max_ma" for name in cases])
        writer.writerows(rows)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--case", action="append", required=True, metavar="NAME=IRDIR",
                        help="an IR report folder (NET.current.csv, NET.log, NET.tcl), optionally NAME=IRDIR*SCALE")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--label", default="")
    parser.add_argument("--places", type=int, default=400, help="highest densities kept in the report, by net")
    parser.add_argument("--json", required=True)
    parser.add_argument("--pins-csv", help="current of each block supply pin and its feed points, by case")
    args = parser.parse_args()

    try:
        layers, kinds, macros, lef_vias = read_lefs(args.lef)
        units, via_body, component_body, special_body = def_sections(args.def_path)
        via_defs = def_vias(via_body, units, layers, kinds, lef_vias)
        wires, vias = def_special(special_body, units, set(args.nets))
        components = def_components(component_body, units)

        # Supply pins of placed cells and macros, by net
        pins = defaultdict(list)
        for name, master, origin, orient in components:
            macro = macros.get(master)
            if macro is None:
                raise CheckError(f"no LEF for {master}")
            for pin, rects in macro["pins"].items():
                net = "VSS" if pin.startswith("VSS") else "VDD"
                for layer, rect in rects:
                    pins[net].append((layer, place(rect, origin, orient, macro["size"]), f"{name} ({master})"))

        result = {"def": args.def_path, "label": args.label, "cases": {}}
        supply = None
        failed = []
        for case in args.case:
            name, _, where = case.partition("=")
            folder, _, scale = where.partition("*")
            scale = float(scale) if scale else 1.0
            result["cases"][name] = {"folder": folder, "scale": scale, "nets": {}}
            for net in args.nets:
                if not wires[net] and not vias[net]:
                    raise CheckError(f"net {net} has no special wiring in {args.def_path}")
                grid = Grid(layers, kinds, wires[net], vias[net], via_defs, pins[net])
                rows = read_currents(f"{folder}/{net}.current.csv")
                power, volts, drop = read_total(f"{folder}/{net}.log")
                # The ground net's report gives 0 V as its supply.
                supply = volts if volts > 0 else supply
                if not supply:
                    raise CheckError(f"{folder}/{net}.log: no supply voltage (list the power net first)")
                worst, judged, unmatched, scored = judge(grid, rows, scale)
                boxes = source_currents(rows, read_sources(f"{folder}/{net}.tcl", units), scale)
                supplied = sum(item[2] for item in boxes)
                expected = power / supply * 1e3 * scale
                entry = {
                    "segments": len(rows), "judged": judged, "unmatched": len(unmatched),
                    "unmatched_first": unmatched[:5], "power_w": power * scale, "current_ma": expected,
                    "drop_mv": drop * 1e3 * scale, "sources_ma": supplied,
                    "sources": [{"layer": layer, "box": box, "current_ma": amps} for layer, box, amps in boxes],
                    "layers": worst, "places": scored[:args.places],
                }
                result["cases"][name]["nets"][net] = entry
                for layer, item in sorted(worst.items(), key=lambda pair: layers.index(pair[0])):
                    unit = "mA/cut" if "cuts" in item else "mA/um"
                    status = "over" if item["ratio"] > 1.0 else "ok"
                    print(f"{name:9s} {net:4s} {layer:10s} {item['density']:9.4f} {unit:6s} limit {item['limit']:5.1f}"
                          f"  {100 * item['ratio']:6.2f} %  at ({item['x']:.2f}, {item['y']:.2f})  {status}")
                    if item["ratio"] > 1.0:
                        failed.append(f"{name} {net} {layer}: {item['density']:.4f} {unit} over {item['limit']}")
                if unmatched:
                    failed.append(f"{name} {net}: {len(unmatched)} segments with no drawn shape, first {unmatched[0]}")
                if abs(supplied - expected) > 0.02 * expected:
                    failed.append(f"{name} {net}: feed points carry {supplied:.3f} mA, the net draws {expected:.3f} mA")
                print(f"{name:9s} {net:4s} {len(rows)} segments, {judged} judged; {expected:.3f} mA drawn, "
                      f"{supplied:.3f} mA through {len(boxes)} feed points")
    except (CheckError, OSError) as error:
        print(f"check_em: FAIL: {error}")
        return 1

    result["failed"] = failed
    with open(args.json, "w") as target:
        json.dump(result, target, indent=1)
    if args.pins_csv:
        try:
            write_pins(args.pins_csv, result, wires, args.nets)
        except CheckError as error:
            print(f"check_em: FAIL: {error}")
            return 1
    for line in failed:
        print(f"check_em: FAIL: {line}")
    if failed:
        return 1
    print("check_em: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
