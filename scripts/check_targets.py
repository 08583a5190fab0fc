#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_targets.py
# Release 1.3's clock, hold and area targets of one revision
# ----------------------------------------------------------------------
#
# The figures come from the flow's clock report of the routed layout
# (its JSON) and from the floorplan check's utilization figures. Power
# and clock power are sign-off's figures and stand as goals in the
# revision's sign-off configuration, not here.
#
# A missed target fails unless signoff/pending lists it under
# layout_targets:REV:ITEM, a key that names no sign-off configuration,
# and a listed target that is met fails too, since its row must then go.
# A missing figure or an unread file fails.

import argparse
import json
import sys

# Release 1.1's and 1.2's figures are those of run k01 (release 1.2's
# rebuilt layouts; release 1.2 changed no cell of the tree).
BASELINE = {
    "reva": {"clock_network_area_um2": 26292.0, "hold_cells": 727},
    "revb": {"clock_network_area_um2": 23896.0, "hold_cells": 513},
}

UTILIZATION_MAX = {"reva": 51.2, "revb": 55.7}


def targets(rev, report, figures):
    """(item, figure, bound text, met) for each target."""
    clocks = report["clocks"]
    rows = []

    def add(item, value, bound, met, unit=""):
        rows.append((item, f"{value:g}{unit}", bound, met))

    for clock in ("clk", "s_axi_aclk"):
        entry = clocks[clock]
        add(f"depth_{clock}", entry["depth_max"], "at most 10 cells", entry["depth_max"] <= 10, " cells")
        slow = entry["insertion"]["slow"]
        add(f"skew_{clock}", slow["skew_ns"], "at most 0.20 ns", slow["skew_ns"] <= 0.20 + 1e-9, " ns")
    mean = clocks["clk"]["insertion"]["slow"]["mean_ns"]
    add("insertion_clk", mean, "at most 1.6 ns", mean <= 1.6 + 1e-9, " ns")
    for corner in ("slow", "fast"):
        offset = report["bus_minus_core_mean_ns"][corner]
        add(f"bus_match_{corner}", offset, "within 0.10 ns", abs(offset) <= 0.10 + 1e-9, " ns")
    area = report["clock_network_area_um2"]
    limit = 0.75 * BASELINE[rev]["clock_network_area_um2"]
    add("clock_area", area, f"at most {limit:.0f} um2 (75 % of release 1.1's)", area <= limit, " um2")
    hold = report["hold_cells"]["count"]
    before = BASELINE[rev]["hold_cells"]
    add("hold_cells", hold, f"fewer than release 1.2's {before}", hold < before)
    utilization = figures["utilization_pct"]
    add("utilization", round(utilization, 2), f"at most {UTILIZATION_MAX[rev]:g} %",
        utilization <= UTILIZATION_MAX[rev] + 1e-9, " %")
    return rows


def read_pending(path, rev):
    listed = {}
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip() if line.lstrip().startswith("#") else line.strip()
            if not text:
                continue
            key = text.split()[0]
            parts = key.split(":")
            if len(parts) == 3 and parts[0] == "layout_targets" and parts[1] == rev:
                listed[parts[2]] = text[len(key):].strip()
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rev", required=True, choices=sorted(BASELINE))
    parser.add_argument("--clock-report", required=True, help="JSON of the clock report")
    parser.add_argument("--figures", required=True, help="JSON of the floorplan check's figures")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        with open(args.clock_report) as handle:
            report = json.load(handle)
        with open(args.figures) as handle:
            figures = json.load(handle)
        if report.get("errors"):
            raise ValueError(f"the clock report has errors: {report['errors'][:3]}")
        rows = targets(args.rev, report, figures)
        listed = read_pending(args.pending, args.rev)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL targets: {error!r}")
        return 1

    failed = 0
    items = set()
    for item, value, bound, met in rows:
        items.add(item)
        if met and item in listed:
            verdict = "FAIL"
            note = "met, but still listed as pending"
        elif met:
            verdict = "PASS"
            note = ""
        elif item in listed:
            verdict = "OPEN"
            note = f"pending: {listed[item]}"
        else:
            verdict = "FAIL"
            note = "missed and not listed as pending"
        failed += verdict == "FAIL"
        print(f"{verdict:<5} {item:<18} {value:<14} {bound}" + (f"  ({note})" if note else ""))
    for item in sorted(set(listed) - items):
        print(f"FAIL  {item:<18} listed as pending, but no such target")
        failed += 1
    print(f"targets of {args.rev} from {report.get('rev_dir')} ({report.get('stage')}): "
          f"{len(rows)} targets, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
