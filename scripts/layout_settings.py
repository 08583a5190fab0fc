# ----------------------------------------------------------------------
# layout_settings.py
# Revision settings and kit macro outlines for the layout scripts
# ----------------------------------------------------------------------

import os
import re


def read_settings(path):
    """Reads NAME = VALUE lines of a revision's make file, following include lines."""
    values = {}
    folder = os.path.dirname(path)
    with open(path) as handle:
        text = re.sub(r"\\\n", " ", handle.read())
        for line in text.splitlines():
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            if line.startswith("include "):
                included = line.split(None, 1)[1].strip()
                if not os.path.isabs(included):
                    included = os.path.join(folder, os.path.basename(included))
                values.update(read_settings(included))
                continue
            match = re.match(r"([A-Z0-9_]+)\s*[:?]?=\s*(.*)$", line)
            if match:
                values[match.group(1)] = convert(match.group(2).strip())
    return values


def convert(text):
    try:
        return float(text)
    except ValueError:
        return text


def read_macro_lef(path):
    """Returns the size and the edge of the signal pins (in orientation R0) of a LEF macro."""
    with open(path) as handle:
        text = handle.read()
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    edges = set()
    for name, body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", text, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        for rect in re.findall(r"RECT\s+([-\d. ]+);", body):
            x0, y0, x1, y1 = map(float, rect.split())
            if y0 <= 0.0:
                edges.add("S")
            elif y1 >= height:
                edges.add("N")
            elif x0 <= 0.0:
                edges.add("W")
            elif x1 >= width:
                edges.add("E")
            else:
                edges.add("inside")
    return {"width": width, "height": height, "pin_edges": edges}


# edge that each orientation turns an R0 edge into
ORIENT_EDGE = {
    "R0": {"N": "N", "S": "S", "E": "E", "W": "W"},
    "MX": {"N": "S", "S": "N", "E": "E", "W": "W"},
    "MY": {"N": "N", "S": "S", "E": "W", "W": "E"},
    "R180": {"N": "S", "S": "N", "E": "W", "W": "E"},
}

# DEF names of the orientations
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
ORIENT_FROM_DEF = {value: key for key, value in DEF_ORIENT.items()}


def orient_facing(pin_edge, wanted):
    for orient, table in ORIENT_EDGE.items():
        if table[pin_edge] == wanted:
            return orient
    raise ValueError(f"no orientation turns edge {pin_edge} to {wanted}")
