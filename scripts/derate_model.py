#!/usr/bin/env python3
# ----------------------------------------------------------------------
# derate_model.py
# On-chip variation on a model's delay arcs
# ----------------------------------------------------------------------

import argparse
import re
import sys

import liberty

DERATE = re.compile(r"^\s*set_timing_derate\s+(.*)$", re.M)
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
TABLE = re.compile(r"(\b(?:cell_rise|cell_fall)\s*\(\s*\w*\s*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)", re.S)
TIMING_TYPE = re.compile(r"\btiming_type\s*:\s*(\w+)\s*;")

# Delay arcs that the model is written with, and which end of the derate
# each takes. Of a pair of clock-to-output arcs the writer puts the early
# times in the one that carries an sdf_cond.
EARLY_TYPES = {"min_clock_tree_path"}
LATE_TYPES = {"max_clock_tree_path"}
EDGE_TYPES = {"rising_edge", "falling_edge"}


class DerateError(Exception):
    pass


def read_derates(path):
    """The early and late factors of the constraints, which must cover cells and nets alike."""
    with open(path) as handle:
        text = handle.read()
    factors = {}
    for match in DERATE.finditer(text):
        words = match.group(1).split()
        sides = [side for side in ("early", "late") if f"-{side}" in words]
        kinds = [kind for kind in ("cell_delay", "net_delay") if f"-{kind}" in words]
        values = [word for word in words if NUMBER.fullmatch(word)]
        if len(sides) != 1 or len(values) != 1 or not kinds or len(words) != len(kinds) + 2:
            raise DerateError(f"{path}: derate that this script can't apply: {match.group(0).strip()}")
        for kind in kinds:
            factors[(sides[0], kind)] = float(values[0])
    for side in ("early", "late"):
        cell, net = factors.get((side, "cell_delay")), factors.get((side, "net_delay"))
        if cell is None or net is None:
            raise DerateError(f"{path}: no {side} derate on both cells and nets")
        if cell != net:
            raise DerateError(f"{path}: {side} derates of cells ({cell}) and nets ({net}) differ")
    return factors[("early", "cell_delay")], factors[("late", "cell_delay")]


def timing_groups(text):
    """Spans of every timing() group, found by counting braces."""
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r'[{}"]|/\*').search(text, position)
            if brace is None:
                raise DerateError(f"timing group at offset {match.start()} is not closed")
            if brace.group() == '"':
                position = text.index('"', brace.end()) + 1
                continue
            if brace.group() == "/*":
                position = text.index("*/", brace.end()) + 2
                continue
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.start(), position


def scale_tables(group, factor):
    def scale_values(match):
        numbers = NUMBER.sub(lambda number: f"{float(number.group()) * factor:.5f}", match.group(2))
        return match.group(1) + numbers + match.group(3)
    return TABLE.subn(scale_values, group)


def derate(text, early, late):
    pieces = []
    last = 0
    counts = {"early": 0, "late": 0}
    for start, end in timing_groups(text):
        group = text[start:end]
        kind = TIMING_TYPE.search(group)
        kind = kind.group(1) if kind else "combinational"
        if kind in EDGE_TYPES:
            side = "early" if re.search(r"\bsdf_cond\s*:", group) else "late"
        elif kind in EARLY_TYPES:
            side = "early"
        elif kind in LATE_TYPES:
            side = "late"
        else:
            continue
        group, tables = scale_tables(group, early if side == "early" else late)
        if not tables:
            raise DerateError(f"{kind} arc at offset {start} holds no delay table")
        counts[side] += 1
        pieces.append(text[last:start])
        pieces.append(group)
        last = end
    pieces.append(text[last:])
    return "".join(pieces), counts


def main():
    parser = argparse.ArgumentParser(description="Apply the constraints' derates to a model's delay arcs.")
    parser.add_argument("--sdc", required=True, help="constraints that the model was written from")
    parser.add_argument("--out", required=True)
    parser.add_argument("model")
    args = parser.parse_args()

    try:
        early, late = read_derates(args.sdc)
        with open(args.model) as handle:
            text = handle.read()
        derated, counts = derate(text, early, late)
        if not counts["early"] or counts["early"] != counts["late"]:
            raise DerateError(f"{counts['early']} early and {counts['late']} late delay arcs; a pair was expected of each")
        first_line = derated.index("\n") + 1
        note = f"/* delay arcs derated by {early} early and {late} late, as the constraints time the block */\n"
        derated = derated[:first_line] + note + derated[first_line:]
        liberty.parse(derated)
    except (DerateError, liberty.LibertyError, OSError, ValueError) as error:
        print(f"derate FAILED: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(derated)
    print(f"{args.out}: {counts['early']} early arcs by {early}, {counts['late']} late arcs by {late}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
