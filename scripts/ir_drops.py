#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_drops.py
# Worst static drop per supply net against the block's share
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys
import tomllib

DROP = re.compile(r"^([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)")


def block_share(path):
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    shares = [goal["max"] for goal in settings.get("goal", []) if goal.get("figure") == "ir_drop_pct"]
    if len(shares) != 1:
        raise ValueError(f"{path} holds {len(shares)} goals on ir_drop_pct, not one")
    return float(shares[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a sign-off run with the IR check")
    parser.add_argument("--goals", required=True, help="configuration with the goal on ir_drop_pct")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        share = block_share(args.goals)
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"ir_drops: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        sys.exit(f"ir_drops: {args.report} has no result of the IR check")

    items = {item["name"]: item for item in check.get("items", [])}
    notes = " ".join(check.get("notes", []))
    failures = []
    if check.get("status") != "pass":
        failures.append(f"the IR check ended {check.get('status')}")

    # drop per net, with the cell where it is worst
    for net in args.nets:
        item = items.get(f"drop/{net}")
        match = DROP.match(item["text"]) if item else None
        if not match:
            failures.append(f"no readable drop of {net} in {args.report}")
            continue
        percent, millivolts, cell, x, y = match.groups()
        points = re.search(rf"{net} at the (\d+) points", notes)
        count = points.group(1) if points else "?"
        verdict = "within" if float(percent) <= share else "over"
        print(f"{args.label}  {net}  {float(percent):.3f} %  {float(millivolts):.2f} mV  "
              f"{count} feed points  at {cell} ({x}, {y})  {verdict} the block's {share:g} %")
        if verdict == "over":
            failures.append(f"{net} drops {percent} %, over the block's {share:g} %")

    for failure in failures:
        print(f"ir_drops: {failure}", file=sys.stderr)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
