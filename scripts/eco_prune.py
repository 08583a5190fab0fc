#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_prune.py
# Wiring of nets that a change only unloads, cut back
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
ELEMENT = re.compile(r"^\s*(?:\+\s*ROUTED|NEW)\s+(\S+)\s+(.*)$")
LAYER_NUMBER = re.compile(r"^Metal(\d+)$")
VIA_NUMBER = re.compile(r"^Via(\d+)")


def layer_index(name):
    match = LAYER_NUMBER.match(name)
    return int(match.group(1)) if match else None


def read_pruned(path):
    """net -> {"removed": [boxes], "kept": [[boxes of one pin], ...]}, the
    shapes of each pin in DEF units"""
    nets = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            kind, name, pin = fields[0], fields[1], fields[2]
            box = tuple(int(value) for value in fields[3:7]) + (layer_index(fields[7]) if len(fields) > 7 else None,)
            entry = nets.setdefault(name, {"removed": [], "kept": {}})
            if kind == "removed":
                entry["removed"].append(box)
            else:
                entry["kept"].setdefault(pin, []).append(box)
    for entry in nets.values():
        entry["kept"] = list(entry["kept"].values())
    return nets


def inside(point, box, margin=0):
    x, y = point
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def parse(lines):
    """Segments, vias and patches of one net's routing, or None where a
    statement is not understood."""
    segments, vias, patches = [], [], []
    for line in lines:
        match = ELEMENT.match(line.rstrip().rstrip(";"))
        if not match:
            return None
        layer, rest = match.group(1), match.group(2).replace("TAPER", " ")
        number = layer_index(layer)
        if number is None:
            return None
        points = []
        for x, y in POINT.findall(rest.split("RECT")[0]):
            previous = points[-1] if points else (None, None)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        if "RECT" in rest:
            patches.append((number, points[0], line))
            continue
        tail = POINT.sub("", rest).split()
        for first, second in zip(points, points[1:]):
            segments.append((number, first, second))
        if tail:
            via = VIA_NUMBER.match(tail[0])
            if not via:
                return None
            vias.append((number, points[-1], tail[0]))
    return segments, vias, patches


def touches(a, b, box, margin=0):
    """Whether the piece from node a to node b meets a box on its layer."""
    low = (min(a[1][0], b[1][0]), min(a[1][1], b[1][1]))
    high = (max(a[1][0], b[1][0]), max(a[1][1], b[1][1]))
    return low[0] <= box[2] + margin and high[0] >= box[0] - margin \
        and low[1] <= box[3] + margin and high[1] >= box[1] - margin


def prune(lines, removed, kept):
    """The net's wiring without what served only its removed pins.

    Returns (lines, note, whole): whole is False where a kept pin lost its
    connection with the cut, so that the router must join it again to the
    wiring that is left; lines is None where no cut is made."""
    parsed = parse(lines)
    if parsed is None:
        return None, "a routing statement is not understood", False
    segments, vias, patches = parsed

    # nodes on each layer, segments split at every node that lies on them
    nodes = defaultdict(set)
    for number, first, second in segments:
        nodes[number].update((first, second))
    for number, point, name in vias:
        nodes[number].add(point)
        nodes[number + 1].add(point)
    edges = []
    for number, first, second in segments:
        on = [point for point in nodes[number]
              if min(first[0], second[0]) <= point[0] <= max(first[0], second[0])
              and min(first[1], second[1]) <= point[1] <= max(first[1], second[1])
              and (first[0] == second[0] == point[0] or first[1] == second[1] == point[1])]
        on.sort(key=lambda point: abs(point[0] - first[0]) + abs(point[1] - first[1]))
        for a, b in zip(on, on[1:]):
            if a != b:
                edges.append(("wire", (number, a), (number, b), number))
    for number, point, name in vias:
        edges.append(("via", (number, point), (number + 1, point), name))

    adjacent = defaultdict(set)
    for index, (kind, a, b, data) in enumerate(edges):
        adjacent[a].add(index)
        adjacent[b].add(index)

    pins = kept
    kept = [box for shapes in pins for box in shapes]

    def on_pin(node, boxes, layer=None):
        """Whether a node lies on one of a pin's shapes, on its layer where
        the shape names one."""
        return (layer is None or node[0] == layer) and any(
            inside(node[1], box) and (len(box) < 5 or box[4] is None or box[4] == node[0]) for box in boxes)

    # What meets a removed pin goes: a wire end on it, and on Metal1, where
    # a cell's pins lie, every piece and via that lies on it or closer to it
    # than the spacing rule, with the Metal2 pieces and vias just above it,
    # so that the new net's access to the pin has room. A wire's box is its
    # centre line; a Via1 pad reaches 0.145 um from its centre.
    near = {("wire", 1): 270, ("via", 1): 330, ("wire", 2): 300, ("via", 2): 350}
    gone = set()
    for index, (kind, a, b, data) in enumerate(edges):
        layer = data if kind == "wire" else a[0]
        if (kind, layer) not in near:
            continue
        ends = (a, b) if kind == "wire" else (a, a)
        if any(touches(*ends, box, near[(kind, layer)]) for box in removed):
            gone.add(index)
    for node, indices in adjacent.items():
        if len(indices) == 1 and on_pin(node, removed):
            gone.update(indices)
    # then every dangling piece, back to where the net still branches; the
    # ends on kept pins stay
    changed = True
    while changed:
        changed = False
        for node, indices in adjacent.items():
            live = indices - gone
            if len(live) == 1 and not on_pin(node, kept):
                gone.update(live)
                changed = True

    left = [edge for index, edge in enumerate(edges) if index not in gone]
    if not left:
        return None, "nothing would be left", False

    alive = set()
    for kind, a, b, data in left:
        alive.update((a, b))

    # the kept pins that the wiring left still reaches, and in how many
    # pieces that wiring lies
    parent = {}

    def root(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node
    for kind, a, b, data in left:
        parent[root(a)] = root(b)
    pieces = {root(node) for node in alive}
    degree = defaultdict(int)
    for kind, a, b, data in left:
        degree[a] += 1
        degree[b] += 1
    reached = 0
    for shapes in pins:
        if any(on_pin(node, shapes, 1) or (degree[node] == 1 and on_pin(node, shapes)) for node in alive) or any(
                kind == "wire" and data == 1 and touches(a, b, box) for kind, a, b, data in left for box in shapes):
            reached += 1
    whole = len(pieces) == 1 and reached == len(pins)

    output = []
    for kind, a, b, data in left:
        word = "+ ROUTED" if not output else "NEW"
        if kind == "wire":
            output.append(f"      {word} Metal{data} ( {a[1][0]} {a[1][1]} ) ( {b[1][0]} {b[1][1]} )")
        else:
            output.append(f"      {word} Metal{a[0]} ( {a[1][0]} {a[1][1]} ) {data}")
    # A patch hangs on a node of its layer, sometimes a few units aside.
    def near_alive(number, point, reach=300):
        return any(node[0] == number and abs(node[1][0] - point[0]) + abs(node[1][1] - point[1]) <= reach
                   for node in alive)
    for number, point, line in patches:
        if near_alive(number, point):
            text = line.strip()
            text = re.sub(r"^\+\s*ROUTED", "NEW", text)
            output.append("      " + text.rstrip(";").rstrip())
    note = f"{len(gone)} of {len(edges)} pieces cut"
    if not whole:
        note += f", {len(pins) - reached} of {len(pins)} kept pins and {len(pieces)} pieces of wiring to join"
    return output, note, whole


def main():
    parser = argparse.ArgumentParser(description="Cuts the wiring of unloaded nets back to their kept pins.")
    parser.add_argument("--def", dest="def_path", required=True, help="patched DEF, rewritten in place")
    parser.add_argument("--pruned", required=True, help="nets with their removed and kept pin boxes")
    parser.add_argument("--touched", required=True, help="nets to route, appended to where a cut fails")
    parser.add_argument("--partial", action="store_true",
                        help="leave every cut net, with what is left of its wiring, for the router to finish")
    args = parser.parse_args()

    nets = read_pruned(args.pruned)
    with open(args.def_path) as source:
        lines = source.read().split("\n")

    inside_nets = False
    result = []
    index = 0
    rerouted = []
    joined = []
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            inside_nets = True
        elif line.startswith("END NETS"):
            inside_nets = False
        match = re.match(r"^    - (\S+)", line) if inside_nets else None
        if not match or match.group(1).replace("\\", "") not in nets:
            result.append(line)
            index += 1
            continue
        name = match.group(1).replace("\\", "")
        end = index
        while not lines[end].rstrip().endswith(";"):
            end += 1
        entry = lines[index:end + 1]
        head = []
        routing = []
        for part in entry:
            if routing or re.match(r"^\s*\+\s*ROUTED", part):
                routing.append(part)
            else:
                head.append(part)
        if head and head[-1].rstrip().endswith(";"):
            head[-1] = head[-1].rstrip()[:-1].rstrip()
        pruned, note, whole = (None, "the net has no wiring", False) if not routing else \
            prune(routing, nets[name]["removed"], nets[name]["kept"])
        # Under --partial every cut net goes to the router with what is
        # left of its wiring: it joins kept pins that the cut left apart and
        # mends the minimum area and notches that a cut can leave, and its
        # markers on the net are counted.
        if pruned is not None and args.partial:
            whole = False
        if pruned is not None and not whole and not args.partial:
            pruned, note = None, note + ", which is not kept"
        result.extend(head)
        if pruned is None:
            rerouted.append(match.group(1))
            print(f"eco_prune: {name}: {note}, so it is routed again")
        else:
            print(f"eco_prune: {name}: {note}" + ("" if whole else ", finished by the router"))
            result.extend(pruned)
            if not whole:
                joined.append(match.group(1))
        result[-1] = result[-1] + " ;"
        index = end + 1

    with open(args.def_path, "w") as target:
        target.write("\n".join(result))
    if rerouted or joined:
        with open(args.touched, "a") as target:
            for name in rerouted + joined:
                target.write(f"{name}\n")
    print(f"eco_prune: {len(nets) - len(rerouted)} nets cut back, "
          f"{len(joined)} of them finished by the router, {len(rerouted)} to route again")

if __name__ == "__main__":
    sys.exit(main())
