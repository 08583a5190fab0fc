#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py
# Holds a placed DEF to the floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_settings import ORIENT_EDGE, ORIENT_FROM_DEF, read_macro_lef, read_settings  # noqa: E402

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)_")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
CLOCK_GATE = re.compile(r"gcp_")
SPARE = re.compile(r"^spare_(\d+)_")
REVISION_TIE = re.compile(r"^u_regs\.u_revision\.g_bit\[(\d)\]\.u_(high|low)$")

# port groups and the edge that each belongs on
PORT_EDGES = [
    (re.compile(r"^ingress_"), "W"),
    (re.compile(r"^egress_"), "E"),
    (re.compile(r"^(s_axi_|irq$|clk$|rst_n$|scan_|test_mode$)"), "N"),
]


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    with open(path) as handle:
        text = handle.read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for item in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        entry = {"master": master, "placed": None}
        if place:
            entry["placed"] = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
        design["components"][unescape(name)] = entry

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for item in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
        design["pins"][unescape(name)] = {
            "net": unescape(net), "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "direction": direction.group(1) if direction else None}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for item in section.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)(.*)", item, re.S)
            if not match:
                continue
            name, rest = match.groups()
            body = rest.split("+", 1)[0]
            pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest))
            design["nets"][unescape(name)] = {"pins": pins, "layers": layers}
    return design


def read_cell_lef(path):
    cells = {}
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
        outputs = set()
        inputs = set()
        for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
            direction = re.search(r"DIRECTION\s+(\S+)", pin_body)
            if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                continue
            if direction and direction.group(1) == "OUTPUT":
                outputs.add(pin)
            else:
                inputs.add(pin)
        cells[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                       "class": kind.group(1) if kind else "", "outputs": outputs, "inputs": inputs}
    return cells


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

def placed_box(entry, size, units):
    status, x, y, orient = entry["placed"]
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def clip(box, frame):
    return (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3]))


def union_area(boxes):
    boxes = [b for b in boxes if b[2] > b[0] and b[3] > b[1]]
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True, help="folder of the SRAM LEF files")
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--pins-of", help="placed DEF of the other revision, whose pins must match from the north-west corner")
    parser.add_argument("--spares-of", help="DEF of the spare stage, whose spare and revision cells must not have moved")
    parser.add_argument("--stage", choices=["placed", "routed"], default="routed",
                        help="a placed design is held to the target less the growth that the later stages add")
    parser.add_argument("--figures", help="JSON file for the utilization figures")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design = read_def(args.def_path)
    cells = read_cell_lef(args.cell_lef)
    units = design["units"]
    report = Report()

    die = tuple(v / units for v in design["die"])
    margin_x, margin_y = settings["CORE_MARGIN_X"], settings["CORE_MARGIN_Y"]
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    halo = settings["MACRO_HALO"]
    cut = settings["FRAME_HEIGHT"] - (die[3] - die[1])
    south_band = die[1] + settings["PIN_FREE_SOUTH"] - cut

    # ------------------------------------------------------------------
    # macros
    # ------------------------------------------------------------------
    macros = {}
    for name, entry in design["components"].items():
        path = os.path.join(args.lef_dir, entry["master"] + ".lef")
        if entry["master"] in cells or not os.path.exists(path):
            continue
        lef = read_macro_lef(path)
        if entry["placed"] is None:
            report.result(False, "macro_placed", f"{name} is not placed")
            continue
        macros[name] = {"box": placed_box(entry, (lef["width"], lef["height"]), units),
                        "orient": entry["placed"][3], "status": entry["placed"][0],
                        "pin_edge": next(iter(lef["pin_edges"])), "master": entry["master"]}
    report.result(len(macros) == 10, "macro_count", f"{len(macros)} macros placed, 10 expected")

    inside = [name for name, macro in macros.items()
              if not (macro["box"][0] >= core[0] and macro["box"][1] >= core[1]
                      and macro["box"][2] <= core[2] and macro["box"][3] <= core[3])]
    report.result(not inside, "macro_in_core", "every macro inside the core" if not inside else f"outside: {inside}")

    fixed = [name for name, macro in macros.items() if macro["status"] not in ("FIXED", "FIRM")]
    report.result(not fixed, "macro_fixed", "every macro fixed" if not fixed else f"movable: {fixed}")

    clashes = []
    names = sorted(macros)
    for index, one in enumerate(names):
        for other in names[index + 1:]:
            if overlap(macros[one]["box"], macros[other]["box"]):
                clashes.append((one, other))
    report.result(not clashes, "macro_overlap", "no macros overlap" if not clashes else f"overlapping: {clashes}")

    low = [name for name, macro in macros.items() if macro["box"][1] - halo < south_band - 1e-6]
    report.result(not low, "macro_south_band",
                  f"every macro and halo above y = {south_band:.2f} um" if not low else f"in the band: {low}")

    # grid of the macro origins: on the placement sites across, on the manufacturing grid up
    off_grid = [name for name, macro in macros.items()
                if abs(macro["box"][0] / 0.48 - round(macro["box"][0] / 0.48)) > 1e-6
                or abs(macro["box"][1] / 0.005 - round(macro["box"][1] / 0.005)) > 1e-6]
    report.result(not off_grid, "macro_grid", "macros on the site grid" if not off_grid else f"off grid: {off_grid}")

    # halos: no standard cell and no row within MACRO_HALO of a macro
    intruders = []
    area = 0.0
    counted = 0
    for name, entry in design["components"].items():
        if name in macros or entry["master"] not in cells:
            continue
        cell = cells[entry["master"]]
        if entry["placed"] is None:
            intruders.append(f"{name} unplaced")
            continue
        box = placed_box(entry, (cell["width"], cell["height"]), units)
        for macro_name, macro in macros.items():
            if overlap(box, grow(macro["box"], halo - 1e-3)):
                intruders.append(f"{name} near {macro_name}")
        if not NOT_COUNTED.match(entry["master"]) and "SPACER" not in cell["class"] and "WELLTAP" not in cell["class"]:
            area += cell["width"] * cell["height"]
            counted += 1
    report.result(not intruders, "macro_halo",
                  f"no cell within {halo:g} um of a macro" if not intruders else
                  f"{len(intruders)} cells in halos, first {intruders[:3]}")

    row_hits = []
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width = (count_x * step_x if count_x > 1 else step_x) / units
        box = (x / units, y / units, x / units + width, y / units + 3.78)
        for macro_name, macro in macros.items():
            if overlap(box, grow(macro["box"], halo - 1e-3)):
                row_hits.append(macro_name)
    report.result(not row_hits, "row_keepout",
                  "no row within the halos" if not row_hits else f"{len(row_hits)} rows in halos")

    # ------------------------------------------------------------------
    # utilization
    # ------------------------------------------------------------------
    blocked = union_area([clip(grow(macro["box"], halo), core) for macro in macros.values()])
    free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    utilization = 100.0 * area / free
    target = settings["UTILIZATION_TARGET"]
    if args.stage == "placed":
        target -= settings["UTILIZATION_GROWTH"]
    band = settings["UTILIZATION_BAND"]
    report.result(abs(utilization - target) <= band, "utilization",
                  f"{utilization:.1f} % ({area:.0f} um2 of {counted} cells over {free:.0f} um2 free), "
                  f"band {target - band:g} to {target + band:g} %")
    spare_area = sum(cells[entry["master"]]["width"] * cells[entry["master"]]["height"]
                     for name, entry in design["components"].items()
                     if SPARE.match(name) and entry["master"] in cells)
    spare_count = sum(1 for name in design["components"] if SPARE.match(name))
    if args.stage == "routed" and "UTILIZATION_CEILING" in settings:
        ceiling = settings["UTILIZATION_CEILING"]
        report.result(utilization <= ceiling + 1e-9, "utilization_ceiling",
                      f"{utilization:.2f} % with {spare_count} spare cells ({spare_area:.0f} um2) counted, "
                      f"{100.0 * (area - spare_area) / free:.2f} % without, ceiling {ceiling:g} %")

    if args.figures:
        with open(args.figures, "w") as handle:
            json.dump({"def": args.def_path, "utilization_pct": utilization,
                       "utilization_without_spares_pct": 100.0 * (area - spare_area) / free,
                       "cell_area_um2": area, "free_area_um2": free, "spare_cells": spare_count}, handle, indent=1)

    check_spares(design, cells, settings, report, units, args.spares_of)

    # ------------------------------------------------------------------
    # pins
    # ------------------------------------------------------------------
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong_edge, south, low_side, bad_layer, unplaced = [], [], [], [], []
    for name, pin in signal_pins.items():
        if pin["at"] is None:
            unplaced.append(name)
            continue
        x, y = pin["at"][0] / units, pin["at"][1] / units
        distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
        edge = min(distances, key=distances.get)
        if edge == "S":
            south.append(name)
        if edge in "WE" and y < south_band:
            low_side.append(name)
        wanted = next((side for pattern, side in PORT_EDGES if pattern.match(name)), None)
        if wanted != edge:
            wrong_edge.append(f"{name} on {edge}")
        if pin["layer"] not in SIGNAL_LAYERS:
            bad_layer.append(name)
    report.result(not unplaced, "pins_placed", f"{len(signal_pins)} signal pins placed" if not unplaced
                  else f"unplaced: {unplaced[:5]}")
    report.result(not south, "pins_south", "no pin on the south edge" if not south else f"south: {south[:5]}")
    report.result(not low_side, "pins_strip",
                  f"no west or east pin below y = {south_band:.2f} um" if not low_side else f"low: {low_side[:5]}")
    report.result(not wrong_edge, "pins_sides", "each pin on its interface's edge" if not wrong_edge
                  else f"{len(wrong_edge)} on other edges, first {wrong_edge[:5]}")
    report.result(not bad_layer, "pins_layers", "pins on Metal1 to Metal5" if not bad_layer
                  else f"other layers: {bad_layer[:5]}")

    if args.pins_of:
        other = read_def(args.pins_of)
        moved = []
        for name, pin in signal_pins.items():
            theirs = other["pins"].get(name)
            if theirs is None or theirs["at"] is None or pin["at"] is None:
                moved.append(f"{name} missing")
                continue
            ours = (pin["at"][0] - design["die"][0], design["die"][3] - pin["at"][1])
            them = (theirs["at"][0] - other["die"][0], other["die"][3] - theirs["at"][1])
            if ours != them or pin["layer"] != theirs["layer"]:
                moved.append(name)
        report.result(not moved, "pins_match",
                      f"{len(signal_pins)} pins as in {args.pins_of} from the north-west corner" if not moved
                      else f"{len(moved)} differ, first {moved[:5]}")

    # ------------------------------------------------------------------
    # routing layers
    # ------------------------------------------------------------------
    low_layer, high_layer = settings["SIGNAL_LAYERS"].split("-")
    layers_ok = low_layer in SIGNAL_LAYERS and high_layer in SIGNAL_LAYERS
    routed = set()
    for net in design["nets"].values():
        routed |= net["layers"]
    above = sorted(routed - set(SIGNAL_LAYERS))
    report.result(layers_ok and not above, "routing_layers",
                  f"signal layers {settings['SIGNAL_LAYERS']}, routed signal wires on "
                  f"{', '.join(sorted(routed)) or 'no layer yet'}" if layers_ok and not above
                  else f"settings {settings['SIGNAL_LAYERS']}, wires on {above}")

    # ------------------------------------------------------------------
    # macro orientation: pins face the cells that they connect to
    # ------------------------------------------------------------------
    by_inst = defaultdict(list)
    for net_name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            by_inst[inst].append(net_name)
    facing_faults = []
    for name, macro in macros.items():
        edge = ORIENT_EDGE[ORIENT_FROM_DEF[macro["orient"]]][macro["pin_edge"]]
        xs, ys = [], []
        for net_name in by_inst[name]:
            # clock, tie and other wide nets say nothing of where the macro's logic sits
            if len(design["nets"][net_name]["pins"]) > 9:
                continue
            for inst, pin in design["nets"][net_name]["pins"]:
                entry = design["components"].get(inst)
                if inst == name or inst == "PIN" or entry is None or entry["placed"] is None:
                    continue
                if entry["master"].startswith("sg13g2_tie"):
                    continue
                xs.append(entry["placed"][1] / units)
                ys.append(entry["placed"][2] / units)
        if not xs:
            facing_faults.append(f"{name}: no connected cells")
            continue
        x = sorted(xs)[len(xs) // 2]
        y = sorted(ys)[len(ys) // 2]
        box = macro["box"]
        side = {"N": y > box[3], "S": y < box[1], "E": x > box[2], "W": x < box[0]}[edge]
        if not side:
            facing_faults.append(f"{name}: pins face {edge}, its cells sit at ({x:.0f}, {y:.0f})")
    report.result(not facing_faults, "macro_orientation",
                  "every macro's pins face the cells joined to them" if not facing_faults
                  else "; ".join(facing_faults[:4]))

    # ------------------------------------------------------------------
    # scan chains
    # ------------------------------------------------------------------
    check_scan(design, cells, settings, report)

    print(f"{'FAIL' if report.failed else 'PASS'} check_floorplan: {report.failed} failed")
    sys.exit(1 if report.failed else 0)


def spare_inputs(master, cells):
    return sorted(pin for pin in cells[master]["inputs"] if pin != "CLK")


def check_spares(design, cells, settings, report, units, spares_of):
    components = design["components"]
    pins_of = defaultdict(dict)
    loads = defaultdict(list)
    for net_name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            pins_of[inst][pin] = net_name
            if inst != "PIN" and pin not in cells.get(components.get(inst, {}).get("master"), {}).get("outputs", ()):
                loads[net_name].append((inst, pin))

    # the planned set: grid clusters, anchor clusters, a tie for every eight inputs
    fanout = int(settings["MAX_FANOUT"])
    grid = settings["SPARE_GRID_CELLS"].split()
    anchor = settings["SPARE_ANCHOR_CELLS"].split()
    anchor_count = len(settings["SPARE_ANCHORS"].split()) // 2 + 10
    expected = defaultdict(int)
    for masters, clusters in ((grid, int(settings["SPARE_GRID_CLUSTERS"])), (anchor, anchor_count)):
        inputs = sum(len(spare_inputs(master, cells)) for master in masters)
        for master in masters:
            expected[master] += clusters
        expected[settings["SPARE_TIE"]] += clusters * ((inputs + fanout - 1) // fanout)
    found = defaultdict(int)
    clusters = defaultdict(list)
    for name, entry in components.items():
        match = SPARE.match(name)
        if match:
            found[entry["master"]] += 1
            clusters[int(match.group(1))].append(name)
    report.result(dict(found) == dict(expected), "spare_set",
                  f"{sum(found.values())} spare cells in {len(clusters)} clusters, "
                  + ", ".join(f"{master[7:]} {count}" for master, count in sorted(found.items()))
                  if dict(found) == dict(expected) else
                  f"found {dict(found)}, planned {dict(expected)}")

    # inputs on the cluster's own ties, outputs open, flops on a clock, all fixed
    faults = []
    for name, entry in components.items():
        if not SPARE.match(name):
            continue
        master = entry["master"]
        if entry["placed"] is None or entry["placed"][0] not in ("FIXED", "FIRM"):
            faults.append(f"{name} not fixed")
        cluster = SPARE.match(name).group(1)
        for pin in cells[master]["outputs"]:
            net = pins_of[name].get(pin)
            if master == settings["SPARE_TIE"]:
                if net is None or not loads[net]:
                    faults.append(f"{name} drives nothing")
                elif len(loads[net]) > fanout:
                    faults.append(f"{name} drives {len(loads[net])} pins")
                elif any(not (SPARE.match(inst) and SPARE.match(inst).group(1) == cluster) for inst, pin in loads[net]):
                    faults.append(f"{name} drives a cell outside its cluster")
            elif net is not None and loads[net]:
                faults.append(f"{name}/{pin} is in use")
        if master == settings["SPARE_TIE"]:
            continue
        for pin in spare_inputs(master, cells):
            net = pins_of[name].get(pin)
            driver = [inst for inst, other in design["nets"].get(net, {"pins": []})["pins"]
                      if components.get(inst, {}).get("master") == settings["SPARE_TIE"]]
            if not driver:
                faults.append(f"{name}/{pin} is not tied")
        if "CLK" in cells[master]["inputs"] and pins_of[name].get("CLK") is None:
            faults.append(f"{name}/CLK is open")
    report.result(not faults, "spare_connections",
                  "every spare input tied within its cluster, eight a tie at most, outputs open, flops clocked, "
                  "all fixed" if not faults else f"{len(faults)} faults, first {faults[:4]}")

    # every register within reach of a cluster
    centres = []
    for members in clusters.values():
        boxes = [placed_box(components[name], (cells[components[name]["master"]]["width"], 3.78), units)
                 for name in members]
        centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    reach = float(settings["SPARE_REACH"])
    worst = (0.0, None)
    for name, entry in components.items():
        if SPARE.match(name) or not (SCAN_FLOP.match(entry["master"]) or PLAIN_FLOP.match(entry["master"])):
            continue
        if entry["placed"] is None or not centres:
            worst = (float("inf"), name)
            break
        x, y = entry["placed"][1] / units, entry["placed"][2] / units
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        if nearest > worst[0]:
            worst = (nearest, name)
    report.result(worst[0] <= reach, "spare_reach",
                  f"every register within {worst[0]:.0f} um (Manhattan) of a spare cluster, limit {reach:g} um"
                  if worst[0] <= reach else f"{worst[1]} lies {worst[0]:.0f} um from the nearest cluster, limit {reach:g} um")

    # the revision field: both ties of each bit, side by side, one in use
    revision = defaultdict(dict)
    for name, entry in components.items():
        match = REVISION_TIE.match(name)
        if match:
            revision[int(match.group(1))][match.group(2)] = name
    faults = []
    for position in range(8):
        pair = revision.get(position, {})
        if set(pair) != {"high", "low"}:
            faults.append(f"bit {position} has {sorted(pair)}")
            continue
        used = [half for half, name in pair.items()
                for pin in cells[components[name]["master"]]["outputs"]
                if pins_of[name].get(pin) and loads[pins_of[name][pin]]]
        if len(used) != 1:
            faults.append(f"bit {position} joins {used}")
        high, low = (components[pair[half]]["placed"] for half in ("high", "low"))
        if high is None or low is None or high[2] != low[2] or abs(high[1] - low[1]) > 1.92 * units + 1:
            faults.append(f"bit {position} ties apart")
    code = sum(1 << position for position in range(8)
               if any(pins_of[revision[position].get("high", "")].get(pin) and
                      loads[pins_of[revision[position]["high"]][pin]] for pin in ("L_HI",)))
    report.result(not faults, "revision_ties",
                  f"8 revision bits with both tie cells side by side, code 0x{code:02X}" if not faults
                  else "; ".join(faults[:4]))

    # nothing moved after the spare stage
    if spares_of:
        before = read_def(spares_of)["components"]
        moved = [name for name, entry in components.items()
                 if (SPARE.match(name) or REVISION_TIE.match(name))
                 and (name not in before or before[name]["placed"] is None or entry["placed"] is None
                      or before[name]["placed"][1:] != entry["placed"][1:])]
        gone = [name for name in before if (SPARE.match(name) or REVISION_TIE.match(name)) and name not in components]
        report.result(not moved and not gone, "spares_held",
                      f"spare and revision cells where {spares_of} put them" if not moved and not gone
                      else f"moved {moved[:4]}, removed {gone[:4]}")


def check_scan(design, cells, settings, report):
    components = design["components"]
    loads = defaultdict(list)
    driver = {}
    net_of = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            net_of[(inst, pin)] = net_name
            if inst == "PIN":
                port = design["pins"].get(pin)
                if port and port["direction"] == "INPUT":
                    driver[net_name] = ("PIN", pin)
                else:
                    loads[net_name].append(("PIN", pin))
                continue
            master = components.get(inst, {}).get("master")
            if master in cells and pin in cells[master]["outputs"]:
                driver[net_name] = (inst, pin)
            else:
                loads[net_name].append((inst, pin))

    def master_of(inst):
        return components.get(inst, {}).get("master", "")

    def buffer_output(inst):
        outputs = cells.get(master_of(inst), {}).get("outputs", set())
        return net_of.get((inst, next(iter(outputs)))) if len(outputs) == 1 else None

    # next scan element: through buffers to a scan input or a scan_out port
    def follow(net_name):
        found = []
        seen = set()
        stack = [net_name]
        while stack:
            current = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PORT", pin))
                elif pin == "SCD" and SCAN_FLOP.match(master_of(inst)):
                    found.append((inst, pin))
                elif PASS_THROUGH.match(master_of(inst)):
                    stack.append(buffer_output(inst))
        return found

    # clock domain: back from a CLK pin through buffers and clock gates to a port
    def domain(inst):
        net_name = net_of.get((inst, "CLK"))
        for depth in range(40):
            source = driver.get(net_name)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = master_of(source[0])
            if CLOCK_GATE.search(master):
                net_name = net_of.get((source[0], "CLK"))
            elif PASS_THROUGH.match(master):
                net_name = net_of.get((source[0], "A"))
            else:
                return None
        return None

    # first stage of a synchronizer: D from a port or from the other domain
    def first_stage(inst):
        net_name = net_of.get((inst, "D"))
        for depth in range(8):
            source = driver.get(net_name)
            if source is None:
                return False
            if source[0] == "PIN":
                return True
            master = master_of(source[0])
            if PASS_THROUGH.match(master):
                net_name = net_of.get((source[0], "A"))
                continue
            if SCAN_FLOP.match(master) or PLAIN_FLOP.match(master):
                return domain(source[0]) != domain(inst)
            return False
        return False

    flops = [name for name, entry in components.items()
             if SCAN_FLOP.match(entry["master"]) and not SPARE.match(name)]
    plain = [name for name, entry in components.items() if PLAIN_FLOP.match(entry["master"])]
    report.result(not plain, "scan_flops", f"{len(flops)} scan flip-flops, none without scan" if not plain
                  else f"{len(plain)} flip-flops without scan, first {plain[:3]}")

    chains = []
    faults = []
    in_chain = {}
    count = int(settings["SCAN_CHAINS"])
    for index in range(count):
        port = f"scan_in[{index}]"
        if port not in design["pins"]:
            faults.append(f"no port {port}")
            continue
        chain = []
        current = design["pins"][port]["net"]
        end = None
        while True:
            found = follow(current)
            if len(found) != 1:
                faults.append(f"chain {index} branches or stops after {len(chain)} flops ({found[:3]})")
                break
            inst, pin = found[0]
            if inst == "PORT":
                end = pin
                break
            if inst in in_chain:
                faults.append(f"chain {index} reaches {inst} of chain {in_chain[inst]}")
                break
            in_chain[inst] = index
            chain.append(inst)
            current = net_of.get((inst, "Q"))
        if end is not None and end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {end}")
        chains.append(chain)
        if chain:
            domains = {domain(inst) for inst in chain}
            if len(domains) != 1:
                faults.append(f"chain {index} mixes clock domains {sorted(str(d) for d in domains)}")
            if first_stage(chain[-1]):
                faults.append(f"chain {index} ends on the synchronizer first stage {chain[-1]}")

    missing = [name for name in flops if name not in in_chain]
    if missing:
        faults.append(f"{len(missing)} scan flip-flops in no chain, first {missing[:3]}")
    sizes = [len(chain) for chain in chains]
    report.result(not faults and len(chains) == count, "scan_chains",
                  f"{count} chains from scan_in[i] to scan_out[i], {sum(sizes)} flops, "
                  f"{min(sizes)} to {max(sizes)} a chain, one clock domain each" if not faults
                  else "; ".join(faults[:4]))


if __name__ == "__main__":
    main()
