#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eq_points.py
# Points where two netlists differ, with witnesses
# ----------------------------------------------------------------------

import argparse
import json
import os
import shutil
import subprocess
import sys

from eq_job import CLOCKS, libraries


def main():
    parser = argparse.ArgumentParser(description="Compares two netlists register by register.")
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("folder")
    parser.add_argument("out", help="points and witnesses, tab-separated")
    args = parser.parse_args()

    top = os.environ.get("SYNTH_TOP", "fumaria_sdc")
    threads = os.environ.get("THREADS", "4")

    # eqcheck refuses linked paths and inputs beside its working folder
    folder = os.path.realpath(args.folder)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "in"))
    shutil.copy(args.golden, os.path.join(folder, "in", "golden.v"))
    shutil.copy(args.candidate, os.path.join(folder, "in", "candidate.v"))

    command = ["eqcheck", "in/golden.v", "in/candidate.v", "--top", top, "--paired",
               "--report", "report.json", "--log", "eqcheck.log", "--threads", threads, "--wall", "1800"]
    for library in libraries():
        command += ["--lib", library]
    for clock in CLOCKS:
        command += ["--clock", clock]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    with open(os.path.join(folder, "eqcheck.out"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode not in (0, 1):
        sys.exit(f"eq_points: no answer (exit {result.returncode}), see {folder}/eqcheck.out")

    with open(os.path.join(folder, "report.json")) as source:
        report = json.load(source)
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing", [])
    if result.returncode == 1 and not failing:
        sys.exit("eq_points: the designs differ, but no point is listed")
    if diagnosis.get("undecided"):
        sys.exit(f"eq_points: {diagnosis['undecided']} points undecided")

    # one line a point, then its witness: the leaves that set it apart
    with open(args.out, "w") as target:
        target.write("# kind\tpoint\tleaf\tvalue\n")
        for index, point in enumerate(failing):
            target.write(f"point\t{point['candidate']}\t-\t-\n")
            for leaf, value in sorted(point.get("leaves", {}).items()):
                target.write(f"leaf\t{point['candidate']}\t{leaf}\t{value}\n")
    print(f"eq_points: {len(failing)} points differ")


if __name__ == "__main__":
    main()
