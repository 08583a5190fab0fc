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
    """net -> {"removed": [boxes], "kept": [boxes]}, boxes in DEF units"""
    nets = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            kind, name = fields[0], fields[1]
            box = tuple(int(value) for value in fields[2:6])
            nets.setdefault(name, {"removed": [], "kept": []})[kind].append(box)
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


def prune(lines, removed, kept):
    parsed = parse(lines)
    if parsed is None:
        return None, "a routing statement is not understood"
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

    # from each end inside a removed pin, back to the first branch point
    gone = set()
    starts = [node for node in adjacent if len(adjacent[node]) == 1
              and any(inside(node[1], box) for box in removed)]
    if not starts:
        return None, "no wire end lies on the removed pin"
    for node in starts:
        while len(adjacent[node] - gone) == 1:
            if any(inside(node[1], box) for box in kept) and not any(inside(node[1], box) for box in removed):
                break
            index = next(iter(adjacent[node] - gone))
            gone.add(index)
            kind, a, b, data = edges[index]
            node = b if node == a else a
            if any(inside(node[1], box) for box in kept) and len(adjacent[node] - gone) == 0:
                return None, "the cut reached a kept pin"

    left = [edge for index, edge in enumerate(edges) if index not in gone]
    if not left:
        return None, "nothing would be left"

    # nothing that is left may still touch a removed pin
    margin = 200
    for kind, a, b, data in left:
        low = (min(a[1][0], b[1][0]), min(a[1][1], b[1][1]))
        high = (max(a[1][0], b[1][0]), max(a[1][1], b[1][1]))
        for box in removed:
            if low[0] <= box[2] + margin and high[0] >= box[0] - margin \
                    and low[1] <= box[3] + margin and high[1] >= box[1] - margin:
                return None, "wiring that is left still reaches a removed pin"
    alive = set()
    for kind, a, b, data in left:
        alive.update((a, b))
    output = []
    for kind, a, b, data in left:
        word = "+ ROUTED" if not output else "NEW"
        if kind == "wire":
            output.append(f"      {word} Metal{data} ( {a[1][0]} {a[1][1]} ) ( {b[1][0]} {b[1][1]} )")
        else:
            output.append(f"      {word} Metal{a[0]} ( {a[1][0]} {a[1][1]} ) {data}")
    for number, point, line in patches:
        if (number, point) in alive:
            text = line.strip()
            text = re.sub(r"^\+\s*ROUTED", "NEW", text)
            output.append("      " + text.rstrip(";").rstrip())
    return output, f"{len(gone)} of {len(edges)} pieces cut"


def main():
    parser = argparse.ArgumentParser(description="Cuts the wiring of unloaded nets back to their kept pins.")
    parser.add_argument("--def", dest="def_path", required=True, help="patched DEF, rewritten in place")
    parser.add_argument("--pruned", required=True, help="nets with their removed and kept pin boxes")
    parser.add_argument("--touched", required=True, help="nets to route, appended to where a cut fails")
    args = parser.parse_args()

    nets = read_pruned(args.pruned)
    with open(args.def_path) as source:
        lines = source.read().split("\n")

    inside_nets = False
    result = []
    index = 0
    rerouted = []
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
        pruned, note = (None, "the net has no wiring") if not routing else \
            prune(routing, nets[name]["removed"], nets[name]["kept"])
        if pruned is None:
            rerouted.append(match.group(1))
            print(f"eco_prune: {name}: {note}, so it is routed again")
            result.extend(head)
            result[-1] = result[-1] + " ;"
        else:
            print(f"eco_prune: {name}: {note}")
            result.extend(head)
            result.extend(pruned)
            result[-1] = result[-1] + " ;"
        index = end + 1

    with open(args.def_path, "w") as target:
        target.write("\n".join(result))
    if rerouted:
        with open(args.touched, "a") as target:
            for name in rerouted:
                target.write(f"{name}\n")
    print(f"eco_prune: {len(nets) - len(rerouted)} nets cut back, {len(rerouted)} to route again")


if __name__ == "__main__":
    sys.exit(main())
