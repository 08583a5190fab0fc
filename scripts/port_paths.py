#!/usr/bin/env python3
# ----------------------------------------------------------------------
# port_paths.py
# Endpoints whose worst path starts at one port, from sign-off's timing
# ----------------------------------------------------------------------
"""Reads the per-endpoint slacks that the sign-off command writes for each
mode and corner (OUT/timing/MODE/CORNER/sta.tsv) and tabulates, for every
run folder given, how many endpoints have their worst path from PORT and
the worst setup and hold slack among them. It judges nothing: it fails only
when a folder, a corner or a line can't be read."""

import argparse
import sys
from pathlib import Path


def read_slacks(path, port):
    """Counts of all endpoint checks and of the setup and hold endpoints
    from PORT, with the worst setup and hold from PORT, from one sta.tsv."""
    counts = {"all": 0, "setup": 0, "hold": 0}
    worst = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: slack line with {len(fields)} fields")
            _, side, check, _, value, endpoint, startpoint = fields
            try:
                slack = float(value)
            except ValueError:
                raise ValueError(f"{path}:{number}: slack '{value}' is not a number") from None
            if side not in ("max", "min"):
                raise ValueError(f"{path}:{number}: unknown path side '{side}'")
            counts["all"] += 1
            if startpoint != port:
                continue
            kind = "setup" if side == "max" else "hold"
            counts[kind] += 1
            if kind not in worst or slack < worst[kind][0]:
                worst[kind] = (slack, endpoint)
    return counts, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a sign-off output folder and its label, repeated")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    lines = [
        "# Written by scripts/port_paths.py from the sign-off command's",
        f"# per-endpoint slacks (timing/{args.mode}/CORNER/sta.tsv): endpoints whose",
        f"# worst path starts at {args.port}, and the worst setup and hold among them.",
        "",
        f"{'run':<12} {'corner':<16} {'setup ends':>10} {'hold ends':>9} {'all checks':>10}  "
        f"{'setup (ns)':>10}  {'hold (ns)':>9}  worst setup / worst hold endpoint",
    ]
    for entry in args.run:
        label, _, folder = entry.partition("=")
        if not folder:
            sys.exit(f"port_paths: --run {entry} is not LABEL=FOLDER")
        mode_dir = Path(folder) / "timing" / args.mode
        corners = sorted(path for path in mode_dir.glob("*") if path.is_dir())
        if not corners:
            sys.exit(f"port_paths: no corner folder in {mode_dir}")
        for corner in corners:
            table = corner / "sta.tsv"
            if not table.is_file():
                sys.exit(f"port_paths: {table} is missing")
            try:
                counts, worst = read_slacks(table, args.port)
            except ValueError as error:
                sys.exit(f"port_paths: {error}")
            if counts["all"] == 0:
                sys.exit(f"port_paths: {table} holds no slack line")
            setup = worst.get("setup")
            hold = worst.get("hold")
            ends = " / ".join(item[1] for item in (setup, hold) if item) or "-"
            setup_text = f"{setup[0]:+.3f}" if setup else "n/a"
            hold_text = f"{hold[0]:+.3f}" if hold else "n/a"
            lines.append(
                f"{label:<12} {corner.name:<16} {counts['setup']:>10} {counts['hold']:>9} {counts['all']:>10}  "
                f"{setup_text:>10}  {hold_text:>9}  {ends}")
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
