#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_model.py
# Liberty model against the block's own port timing
# ----------------------------------------------------------------------

import argparse
import filecmp
import os
import shlex
import subprocess
import sys
from fnmatch import fnmatch
from pathlib import Path

import liberty

# ----------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------

GROUPS = [
    ("ingress_*", "input", "ingress_*"),
    ("s_axi_* in", "input", "s_axi_*"),
    ("egress_*", "output", "egress_*"),
    ("s_axi_* out", "output", "s_axi_*"),
    ("irq", "output", "irq"),
]

# Figures of each direction. A margin is the model's figure less the
# block's, turned so that a negative margin means a kinder model.
FIGURES = {
    "input": [("setup", "max", +1), ("hold", "min", +1)],
    "output": [("max c2o", "max", +1), ("min c2o", "min", -1)],
}

ARC_TYPES = {
    "setup": ("setup_rising",),
    "hold": ("hold_rising",),
    "max c2o": ("rising_edge",),
    "min c2o": ("rising_edge",),
}

TIME_LIMIT = 900


class CheckError(Exception):
    pass


def group_of(name, direction):
    for label, kind, pattern in GROUPS:
        if kind == direction and fnmatch(name, pattern):
            return label
    return None


# ----------------------------------------------------------------------
# Block timing
# ----------------------------------------------------------------------

PATH_FIELDS = ["port", "direction", "side", "transition", "source_clock", "target_clock", "kind",
               "slack", "arrival", "required", "edge", "capture_latency", "crpr", "margin",
               "clock_pin", "clock_pin_arrival", "data_pin", "data_pin_arrival", "port_slew"]
TEXT_FIELDS = {"port", "direction", "side", "transition", "source_clock", "target_clock", "kind",
               "clock_pin", "data_pin"}


class Block:
    """Port paths of one corner, as the timer wrote them."""

    def __init__(self, path):
        self.clocks, self.loads, self.paths = {}, {}, {}
        self.unconstrained = set()
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                try:
                    self.take(fields)
                except (ValueError, IndexError) as error:
                    raise CheckError(f"{path}:{number}: unparsed line ({error})")
        if not self.clocks or not self.paths:
            raise CheckError(f"{path}: no clocks or no paths")
        self.clock_pins = {}
        for name, (pin, period, early_slew, late_slew) in self.clocks.items():
            arrivals = {}
            for records in self.paths.values():
                for record in records:
                    if record["target_clock"] == name and record["clock_pin"] == pin:
                        arrivals.setdefault("early" if record["side"] == "max" else "late", set()).add(
                            round(record["clock_pin_arrival"], 5))
            if any(len(values) != 1 for values in arrivals.values()) or len(arrivals) != 2:
                raise CheckError(f"{path}: no single early and late arrival at clock pin {pin}: {arrivals}")
            self.clock_pins[name] = {side: values.pop() for side, values in arrivals.items()}

    def take(self, fields):
        kind = fields[0]
        if kind == "clock" and len(fields) == 6:
            self.clocks[fields[1]] = (fields[2], float(fields[3]), float(fields[4]), float(fields[5]))
        elif kind == "load" and len(fields) == 3:
            self.loads[fields[1]] = float(fields[2])
        elif kind == "none" and len(fields) == 5:
            self.unconstrained.add(tuple(fields[1:]))
        elif kind == "path" and len(fields) == len(PATH_FIELDS) + 1:
            record = {name: (value if name in TEXT_FIELDS else float(value))
                      for name, value in zip(PATH_FIELDS, fields[1:])}
            key = (record["port"], record["side"], record["transition"])
            self.paths.setdefault(key, []).append(record)
        else:
            raise ValueError(f"{len(fields)} fields of kind {kind}")

    def figure(self, record):
        """Figure of one path in ns, against the clock at the clock pin, less the clock uncertainty."""
        port, side = record["port"], record["side"]
        if record["source_clock"] != record["target_clock"]:
            raise CheckError(f"{port}: path from {record['source_clock']} to {record['target_clock']}")
        clock = record["target_clock"]
        pin, period, early_slew, late_slew = self.clocks[clock]
        if record["direction"] == "input":
            if record["kind"] != "check" or record["data_pin"] != port or record["clock_pin"] != pin:
                raise CheckError(f"{port}: {record['kind']} path from {record['data_pin']} where a register check was expected")
            edge, capture, crpr, margin = (record[name] for name in ("edge", "capture_latency", "crpr", "margin"))
            latest = record["data_pin_arrival"] + record["slack"]
            if side == "max":
                uncertainty = edge + capture + crpr - margin - record["required"]
                figure = edge + record["clock_pin_arrival"] - latest - uncertainty
            else:
                uncertainty = record["required"] - capture - crpr - margin
                earliest = record["data_pin_arrival"] - record["slack"]
                figure = earliest - edge - record["clock_pin_arrival"] - uncertainty
            slew = early_slew if side == "max" else late_slew
            return figure, uncertainty, {"related_pin_transition": slew,
                                         "constrained_pin_transition": record["port_slew"]}
        if record["kind"] != "output":
            raise CheckError(f"{port}: {record['kind']} path where an output delay was expected")
        # The launch takes the late clock for the latest arrival, the early one for the earliest.
        launch = self.clock_pins[clock]["late" if side == "max" else "early"]
        slew = late_slew if side == "max" else early_slew
        return record["arrival"] - launch, 0.0, {"input_net_transition": slew, "related_pin_transition": slew}


# ----------------------------------------------------------------------
# Model timing
# ----------------------------------------------------------------------

def model_figure(pin, clock, figure, transition, values, templates):
    table_kind = {"setup": "constraint", "hold": "constraint"}.get(figure, "cell")
    table_name = f"{transition}_{table_kind}" if table_kind == "constraint" else f"cell_{transition}"
    found = []
    for timing in pin.children("timing"):
        if timing.attributes.get("related_pin") != clock:
            continue
        if timing.attributes.get("timing_type") not in ARC_TYPES[figure]:
            continue
        for table in timing.children(table_name):
            found.append(liberty.Table(table, templates).lookup(**values))
    if not found:
        return None
    # of a pair of clock-to-output arcs, the early one gives the minimum
    return min(found) if figure == "min c2o" else max(found)


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def compare(corner, timing_path, library_path):
    block = Block(timing_path)
    library = liberty.read(library_path)
    cells = liberty.cells(library)
    if len(cells) != 1:
        raise CheckError(f"{library_path}: {len(cells)} cells where one was expected")
    templates = liberty.templates(library)
    pins = liberty.pins(next(iter(cells.values())))
    rows = []
    for (port, side, transition), records in sorted(block.paths.items()):
        direction = records[0]["direction"]
        group = group_of(port, direction)
        if group is None:
            continue
        if port not in pins:
            raise CheckError(f"{library_path}: no pin {port}")
        for figure, figure_side, sense in FIGURES[direction]:
            if figure_side != side:
                continue
            for record in records:
                clock = record["target_clock"]
                value, uncertainty, values = block.figure(record)
                if direction == "output":
                    if port not in block.loads:
                        raise CheckError(f"{timing_path}: no load of {port}")
                    capacitance = float(pins[port].attributes.get("capacitance", 0.0))
                    values["total_output_net_capacitance"] = capacitance + block.loads[port]
                model = model_figure(pins[port], clock, figure, transition, values, templates)
                if model is None:
                    raise CheckError(f"{library_path}: {port} has no {figure} arc for {transition} against {clock}")
                margin = sense * (model - value)
                rows.append((corner, group, figure, port, transition, value, uncertainty, model, margin))
    return rows


def time_block(args, corner, spef):
    """The timer's port paths of one corner, into a file of the check's folder."""
    out = args.out / f"{corner}.tsv"
    log = args.out / f"{corner}.log"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, MODEL_CORNER=corner, MODEL_NETLIST=str(args.netlist), MODEL_SPEF=str(spef),
                       MODEL_SDC=str(args.sdc), MODEL_OUT=str(out))
    command = shlex.split(args.timer) + [str(args.script)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{corner}: no result in {TIME_LIMIT} s (log {log})")
    if result.returncode != 0 or not out.exists():
        raise CheckError(f"{corner}: timing session failed with exit code {result.returncode} (log {log})")
    return out


def parasitics(args, name, fallback):
    """Sign-off's own extraction of the corner where it was made from this layout."""
    signoff_def = args.signoff / "layout" / "final.def"
    signoff_spef = args.signoff / "parasitics" / f"{name}.spef"
    if signoff_def.is_file() and signoff_spef.is_file() and filecmp.cmp(signoff_def, args.def_file, shallow=False):
        return signoff_spef
    return fallback


def main():
    parser = argparse.ArgumentParser(description="Compare each corner's Liberty model with the block's own port timing.")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--script", type=Path, default=Path(__file__).parent.parent / "flow" / "model_check.tcl")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="layout of the netlist")
    parser.add_argument("--sdc", type=Path, required=True, help="constraints of the modelled mode")
    parser.add_argument("--signoff", type=Path, required=True, help="output folder of a sign-off run")
    parser.add_argument("--models", type=Path, required=True, help="folder of the Liberty models")
    parser.add_argument("--corner", action="append", nargs=3, required=True,
                        metavar=("CORNER", "SIGNOFF_NAME", "SPEF"), help="model corner, sign-off's name, own SPEF")
    parser.add_argument("--tolerance", type=float, required=True, help="ns by which the model may be kinder")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    rows = []
    sources = []
    try:
        for corner, name, fallback in args.corner:
            spef = parasitics(args, name, Path(fallback))
            sources.append(f"{corner} {spef}")
            print(f"{corner}: block timed with {spef}", flush=True)
            timing = time_block(args, corner, spef)
            rows.extend(compare(corner, timing, args.models / f"{args.top}_{corner}.lib"))
    except (CheckError, liberty.LibertyError, OSError) as error:
        print(f"model check FAILED: {error}")
        return 1

    # worst margin of each corner, group and figure
    worst = {}
    for row in rows:
        key = row[:3]
        if key not in worst or row[8] < worst[key][8]:
            worst[key] = row
    corners = [corner for corner, name, fallback in args.corner]
    groups = [group[0] for group in GROUPS]
    lines = [f"models {args.models}, block parasitics: " + "; ".join(sources),
             f"margin = model - block (min c2o: block - model) in ns, block figures less the clock uncertainty; "
             f"a model kinder by more than {args.tolerance:.3f} ns fails",
             f"{'corner':<6} {'group':<12} {'figure':<8} {'block':>8} {'uncert':>7} {'model':>8} "
             f"{'margin':>8}  worst port"]
    failures = 0
    for corner in corners:
        for label, direction, pattern in GROUPS:
            for figure, side, sense in FIGURES[direction]:
                if (corner, label, figure) not in worst:
                    lines.append(f"{corner:<6} {label:<12} {figure:<8} no paths  MISSING")
                    failures += 1
    for key in sorted(worst, key=lambda key: (corners.index(key[0]), groups.index(key[1]), key[2])):
        corner, group, figure, port, transition, block, uncertainty, model, margin = worst[key]
        verdict = "" if margin >= -args.tolerance else "  KINDER"
        failures += verdict != ""
        lines.append(f"{corner:<6} {group:<12} {figure:<8} {block:8.3f} {uncertainty:7.3f} {model:8.3f} "
                     f"{margin:8.3f}  {port} {transition}{verdict}")
    kinder = sum(1 for row in rows if row[8] < -args.tolerance)
    lines.append(f"{len(rows)} port figures, {kinder} kinder than the block by more than {args.tolerance:.3f} ns")
    (args.out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures or not rows:
        print("model check FAILED")
        return 1
    print("model check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
