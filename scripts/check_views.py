#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_views.py
# Reads the hand-off views back against the netlist
# ----------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import klayout.db as db

import liberty

TIME_LIMIT = 900

# GDS datatype of the pin labels of the kit's layer map
LABEL_DATATYPE = 25


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def passed(self, text):
        self.lines.append(f"pass  {text}")
        print(self.lines[-1], flush=True)

    def failed(self, text):
        self.failures += 1
        self.lines.append(f"FAIL  {text}")
        print(self.lines[-1], flush=True)

    def note(self, text):
        self.lines.append(f"note  {text}")
        print(self.lines[-1], flush=True)


def compare_names(report, label, found, expected):
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    if missing or extra:
        shown = ", ".join(missing[:5] + extra[:5])
        report.failed(f"{label}: {len(missing)} netlist ports missing, {len(extra)} not in the netlist ({shown})")
        return False
    report.passed(f"{label}: {len(found)} ports, as the netlist")
    return True


# ----------------------------------------------------------------------
# Timer and router sessions
# ----------------------------------------------------------------------

def run_session(args, step, name, settings):
    """One session of check_views.tcl; returns its records, which must end in done."""
    out = args.out / f"{name}.tsv"
    log = args.out / f"{name}.log"
    out.unlink(missing_ok=True)
    command = shlex.split(args.timer) + [str(args.script)]
    environment = dict(os.environ, CHECK_STEP=step, CHECK_OUT=str(out), **settings)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name}: no result in {TIME_LIMIT} s (log {log})")
    records = []
    if out.exists():
        records = [line.rstrip("\n").split("\t") for line in out.open()]
    if result.returncode != 0 or not records or records[-1] != ["done", step]:
        tail = log.read_text().strip().splitlines()[-3:]
        raise CheckError(f"{name}: session failed with exit code {result.returncode} (log {log}): {' | '.join(tail)}")
    return records[:-1]


def read_design(args, report, corner, spef, sdc):
    """Netlist ports with their load count, after the SPEF and the SDC are read."""
    name = f"design_{Path(spef).stem}_{Path(sdc).stem}"
    records = run_session(args, "design", name, {"CHECK_CORNER": corner, "CHECK_NETLIST": str(args.netlist),
                                                 "CHECK_SPEF": str(spef), "CHECK_SDC": str(sdc)})
    ports, counts, drivers, pin_loads = {}, {}, {}, {}
    constraints = None
    for record in records:
        kind = record[0]
        if kind == "port" and len(record) == 4:
            ports[record[1]] = (record[2], int(record[3]))
        elif kind == "annotation" and len(record) == 3:
            counts[record[1]] = int(record[2])
            drivers.setdefault(record[1], [])
        elif kind == "driver" and len(record) == 3:
            drivers.setdefault(record[1], []).append(record[2])
        elif kind == "pin_loads" and len(record) == 3:
            pin_loads[record[1]] = int(record[2])
        elif kind == "constraints" and len(record) == 4:
            constraints = record[1:]
        else:
            raise CheckError(f"{name}: unparsed record {record}")
    if not ports:
        raise CheckError(f"{name}: the netlist has no ports")
    if set(counts) != {"unannotated", "partially unannotated"} or \
            any(len(drivers[kind]) != count for kind, count in counts.items()):
        raise CheckError(f"{name}: annotation report incomplete: {counts}")
    if constraints is None:
        raise CheckError(f"{name}: constraints not read")

    # Only a port that drives nothing inside, or a cell output with no load
    # (a spare's), may stay without parasitics.
    unloaded = {port for port, (direction, loads) in ports.items() if loads == 0}
    unloaded |= {pin for pin, loads in pin_loads.items() if loads == 0}
    surprises = sorted(set(drivers["unannotated"]) - unloaded) + drivers["partially unannotated"]
    if surprises:
        report.failed(f"{Path(spef).name}: {len(surprises)} nets without full parasitics ({', '.join(surprises[:5])})")
    else:
        report.passed(f"{Path(spef).name}: every loaded net annotated "
                      f"({len(drivers['unannotated'])} unloaded ports without parasitics)")
    report.passed(f"{Path(sdc).name}: read with the netlist and {Path(spef).name} at {corner}, "
                  f"{constraints[0]} clocks, worst setup {constraints[1]} ns, hold {constraints[2]} ns")
    return {port: direction for port, (direction, loads) in ports.items()}


def read_model(args, path):
    records = run_session(args, "models", f"liberty_{path.stem}", {"CHECK_LIBERTY": str(path)})
    libraries = [record for record in records if record[0] == "library"]
    pins = {}
    for record in records:
        if record[0] == "lib_pin" and len(record) == 4:
            pins[record[2]] = record[3]
        elif record[0] != "library":
            raise CheckError(f"{path.name}: unparsed record {record}")
    if len(libraries) != 1:
        raise CheckError(f"{path.name}: {len(libraries)} libraries read")
    # bus groups come as pins of their own, without a bit index
    return {name: direction for name, direction in pins.items()}


def read_lef(args, path, name):
    records = run_session(args, "lef", name, {"CHECK_LEF": str(path)})
    size = None
    pins = {}
    for record in records:
        if record[0] == "size" and len(record) == 3:
            size = (float(record[1]), float(record[2]))
        elif record[0] == "lef_pin" and len(record) == 9:
            pin, direction, use, layer = record[1:5]
            box = tuple(float(value) for value in record[5:9])
            entry = pins.setdefault(pin, {"direction": direction, "use": use, "shapes": []})
            entry["shapes"].append((layer, box))
        else:
            raise CheckError(f"{path.name}: unparsed record {record}")
    if size is None:
        raise CheckError(f"{path.name}: no macro size")
    return size, pins


# ----------------------------------------------------------------------
# Checks of each view
# ----------------------------------------------------------------------

def direction_of(text):
    return {"input": "input", "output": "output", "inout": "inout", "bidirect": "inout"}.get(text.lower(), text.lower())


def check_directions(report, label, found, netlist):
    wrong = sorted(name for name in found if name in netlist and direction_of(found[name]) != netlist[name])
    if wrong:
        report.failed(f"{label}: {len(wrong)} ports with another direction ({', '.join(wrong[:5])})")


def check_liberty(args, report, path, netlist):
    readable = True
    try:
        liberty.read(path)
    except liberty.LibertyError as error:
        report.failed(f"{path.name}: not a whole Liberty file ({error})")
        readable = False
    try:
        pins = read_model(args, path)
    except CheckError as error:
        report.failed(f"{path.name}: the timer can't read it ({error})")
        return
    if not readable:
        return
    pins = {name: direction for name, direction in pins.items()
            if name in netlist or not any(port.startswith(name + "[") for port in netlist)}
    if compare_names(report, f"{path.name} pins", set(pins), set(netlist)):
        check_directions(report, f"{path.name} pins", pins, netlist)


def check_lef(args, report, path, netlist):
    try:
        size, pins = read_lef(args, path, "lef")
    except CheckError as error:
        report.failed(f"{path.name}: unreadable ({error})")
        return None
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    if compare_names(report, f"{path.name} signal pins", set(signals), set(netlist)):
        check_directions(report, f"{path.name} signal pins",
                         {name: pin["direction"] for name, pin in signals.items()}, netlist)
    if not supplies:
        report.failed(f"{path.name}: no supply pins")
    else:
        report.passed(f"{path.name}: supply pins {', '.join(supplies)}, macro {size[0]} x {size[1]} um")
    return size, pins, supplies


def check_gds(report, path, top, netlist, supplies):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        report.failed(f"{path.name}: unreadable ({error})")
        return
    cell = layout.cell(top)
    if cell is None:
        report.failed(f"{path.name}: no cell {top}")
        return
    labels = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype != LABEL_DATATYPE:
            continue
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    if supplies is None:
        # without the abstract the supply names are unknown, so only missing labels count
        missing = sorted(set(netlist) - labels)
        if missing:
            report.failed(f"{path.name} pin labels: {len(missing)} netlist ports missing ({', '.join(missing[:5])})")
        else:
            report.passed(f"{path.name} pin labels: every netlist port labelled")
        return
    compare_names(report, f"{path.name} pin labels", labels - set(supplies), set(netlist))
    missing_supplies = sorted(set(supplies) - labels)
    if missing_supplies:
        report.failed(f"{path.name}: no label of {', '.join(missing_supplies)}")


SDC_PORTS = re.compile(r"\bget_ports\s+(?:-\w+\s+)*(\{[^}]*\}|\[[^\]]*\]|\S+)")


def sdc_port_names(text):
    """Every name that a get_ports of the constraints asks for."""
    for match in SDC_PORTS.finditer(text):
        argument = match.group(1)
        if argument.startswith("{"):
            argument = argument[1:-1]
        for name in argument.split():
            yield name.replace("\\", "").strip("{}")


def port_matches(name, netlist):
    if name in netlist:
        return True
    if any(port.startswith(name + "[") for port in netlist):
        return True
    if any(character in name for character in "*?"):
        pattern = re.compile("^" + re.escape(name).replace(r"\*", ".*").replace(r"\?", ".") + "$")
        return any(pattern.match(port) for port in netlist)
    return False


def check_sdc_ports(report, path, netlist):
    names = list(sdc_port_names(path.read_text()))
    unknown = sorted({name for name in names if not port_matches(name, netlist)})
    if not names:
        report.failed(f"{path.name}: no get_ports")
    elif unknown:
        report.failed(f"{path.name}: {len(unknown)} get_ports names match no netlist port ({', '.join(unknown[:5])})")
    else:
        report.passed(f"{path.name}: {len(names)} get_ports names, each a netlist port")


def from_north_west(size, pins):
    """Pin shapes with y counted down from the north edge."""
    height = size[1]
    moved = {}
    for name, pin in pins.items():
        shapes = sorted((layer, (round(x1, 3), round(height - y2, 3), round(x2, 3), round(height - y1, 3)))
                        for layer, (x1, y1, x2, y2) in pin["shapes"])
        moved[name] = (pin["direction"], pin["use"], shapes)
    return moved


def check_reference_pins(args, report, size, pins):
    try:
        reference_size, reference_pins = read_lef(args, args.pins_of, "lef_reference")
    except CheckError as error:
        report.failed(f"{args.pins_of}: unreadable ({error})")
        return
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    reference = {name: pin for name, pin in reference_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if reference_size[0] != size[0]:
        report.failed(f"widths differ: {size[0]} um here, {reference_size[0]} um in {args.pins_of}")
    ours = from_north_west(size, signals)
    theirs = from_north_west(reference_size, reference)
    differing = sorted(name for name in set(ours) | set(theirs) if ours.get(name) != theirs.get(name))
    if differing:
        report.failed(f"pins against {args.pins_of} from the north-west corner: {len(differing)} differ "
                      f"({', '.join(differing[:5])})")
    else:
        report.passed(f"pins against {args.pins_of} from the north-west corner: {len(ours)} identical "
                      f"in name, direction, layer and shape")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and hold them to the netlist.")
    parser.add_argument("--views", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer and router")
    parser.add_argument("--script", type=Path, default=Path(__file__).parent.parent / "flow" / "check_views.tcl")
    parser.add_argument("--pins-of", type=Path, help="LEF of the revision whose pins these must match")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    top = args.top
    views = {
        "gds": args.views / f"{top}.gds",
        "lef": args.views / f"{top}.lef",
        "netlist": args.views / f"{top}.v",
        "spef_max": args.views / f"{top}_max.spef",
        "spef_min": args.views / f"{top}_min.spef",
        "sdc_func": args.views / f"{top}_func.sdc",
        "sdc_shift": args.views / f"{top}_shift.sdc",
    }
    for corner in ("slow", "typ", "fast"):
        views[f"liberty_{corner}"] = args.views / f"{top}_{corner}.lib"
    args.netlist = views["netlist"]

    report = Report()
    present = {}
    for name, path in views.items():
        if not path.is_file():
            report.failed(f"{path}: missing")
        elif path.stat().st_size == 0:
            report.failed(f"{path}: empty")
        else:
            present[name] = path

    netlist = None
    if "netlist" in present:
        # the netlist with the kit's libraries, each SPEF at its corner, each mode's constraints
        pairs = [("slow", "spef_max", "sdc_func"), ("fast", "spef_min", "sdc_shift")]
        for corner, spef, sdc in pairs:
            if spef not in present or sdc not in present:
                continue
            try:
                ports = read_design(args, report, corner, present[spef], present[sdc])
            except CheckError as error:
                report.failed(f"{present[spef].name} and {present[sdc].name}: {error}")
                continue
            if netlist is not None and ports != netlist:
                report.failed("netlist ports differ between sessions")
            netlist = ports
        if netlist is None:
            try:
                records = run_session(args, "design", "design_ports", {
                    "CHECK_CORNER": "slow", "CHECK_NETLIST": str(args.netlist), "CHECK_SPEF": "", "CHECK_SDC": ""})
                netlist = {record[1]: record[2] for record in records if record[0] == "port"}
            except CheckError as error:
                report.failed(f"{args.netlist.name}: unreadable ({error})")
    if netlist:
        report.passed(f"{args.netlist.name}: {len(netlist)} ports")
        for name in ("sdc_func", "sdc_shift"):
            if name in present:
                check_sdc_ports(report, present[name], netlist)
        for corner in ("slow", "typ", "fast"):
            if f"liberty_{corner}" in present:
                check_liberty(args, report, present[f"liberty_{corner}"], netlist)
        lef = check_lef(args, report, present["lef"], netlist) if "lef" in present else None
        if "gds" in present:
            check_gds(report, present["gds"], top, netlist, lef[2] if lef else None)
        if lef and args.pins_of:
            if args.pins_of.is_file():
                check_reference_pins(args, report, lef[0], lef[1])
            else:
                report.note(f"{args.pins_of} not built, so the pins were not compared with it")
    else:
        report.failed("no netlist ports to hold the views to")

    (args.out / "report.txt").write_text("\n".join(report.lines) + "\n")
    if report.failures:
        print(f"view check FAILED: {report.failures} failures")
        return 1
    print(f"view check passed: {len(views)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
