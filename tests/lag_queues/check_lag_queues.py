#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_lag_queues.py
# Runs the lag engine's stream queue invariant check
# ----------------------------------------------------------------------

import argparse
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
TESTBENCH = HERE / "lag_queues_tb.sv"
SOURCES = ["rtl/fsdc_clock_gate.sv", "rtl/fsdc_lag_lane.sv", "rtl/fsdc_peak_tracker.sv", "rtl/fsdc_lag_engine.sv"]
CELL_MODEL = "tb/models/sg13g2_slgcp_1.sv"
CLOSING = re.compile(r"^lag_queues: (\d+) passed, (\d+) failed$", re.M)

# While a pass runs the reference queue asks for a word only when it is
# empty, so counts read a stale word and the correlation is wrong.
BREAKS = {
    "one_word": ("assign want[s]    = produce_active[s] && (3'(held[s]) + 3'(flight[s]) < 3'd2);",
                 "assign want[s]    = produce_active[s] && (3'(held[s]) + 3'(flight[s]) < ((s == 0 && run_active) ? 3'd1 : 3'd2));"),
}


def broken_engine(name, folder):
    old, new = BREAKS[name]
    text = (ROOT / "rtl/fsdc_lag_engine.sv").read_text()
    if text.count(old) != 1:
        sys.exit(f"lag_queues: cannot apply {name}, its line is not in the lag engine")
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / "fsdc_lag_engine.sv"
    target.write_text(text.replace(old, new))
    print(f"lag_queues: test mode, {name} applied in {target}")
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--break", dest="broken", choices=sorted(BREAKS))
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    files = [ROOT / CELL_MODEL] + [ROOT / path for path in SOURCES] + [TESTBENCH]
    if args.broken:
        files[-2] = broken_engine(args.broken, out / "broken_rtl")
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    log = out / "lag_queues.log"
    command = shlex.split(args.simulator) + ["-f", str(file_list), "--top", "lag_queues_tb"]
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=300).returncode
    except subprocess.TimeoutExpired:
        code = None
    text = log.read_text(errors="replace")
    found = CLOSING.findall(text)
    if code != 0 or not found or int(found[-1][1]) != 0 or int(found[-1][0]) == 0:
        print(f"lag_queues: FAIL (exit {code}), log {log}")
        print("\n".join(line for line in text.splitlines() if line.startswith("lag_queues:"))[-2000:])
        return 1
    print(f"lag_queues: PASS, {found[-1][0]} checks, log {log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
