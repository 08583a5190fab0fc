#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_xprop.py
# Four-state check of the outputs after the minimum resets
# ----------------------------------------------------------------------

import argparse
import re
import shutil
import sys
import time
from pathlib import Path

import sim_files
from sim_files import CheckError

TESTBENCH = "tests/xprop/xprop_tb.sv"
TOP = "xprop_tb"
DEFAULT_BREAK = "fsdc_axil_slave.sv:s_axi_bvalid"
RESET_VALUE = r"(?:1'b[01]|'[01]|\d+|\d+'[bdh][0-9a-fA-F_]+|[A-Z]\w*)"


# ----------------------------------------------------------------------
# Faulty copy for the test mode
# ----------------------------------------------------------------------

def break_reset(rtl_files, request, folder):
    """Copies the RTL and deletes the reset assignment of one register."""
    file_name, _, register = request.partition(":")
    copy = Path(folder) / "broken_rtl"
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    copied = []
    for path in rtl_files:
        target = copy / path.name
        shutil.copyfile(path, target)
        copied.append(target)

    target = copy / file_name
    if not target.is_file() or not register:
        raise CheckError(f"cannot break {request}: give FILE:REGISTER of a file in the RTL")
    pattern = re.compile(r"^[ \t]*" + re.escape(register) + r"\s*<=\s*" + RESET_VALUE + r"\s*;[ \t]*\n", re.M)
    text, count = pattern.subn("", target.read_text(), count=1)
    if count != 1:
        raise CheckError(f"cannot break {request}: no constant assignment of {register}")
    target.write_text(text)
    print(f"xprop: test mode, reset of {register} removed in {target}")
    return copied


# ----------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------

def run(args, name, sources):
    out = Path(args.out)
    macros, sram_files = sim_files.sram_models(sources)
    file_list = out / f"{name}_files.f"
    sim_files.write_file_list(file_list, sim_files.cell_models() + sram_files + list(sources) + [TESTBENCH])
    log = out / f"{name}_sim.log"
    shown = sources[0].parent if len(sources) > 1 else sources[0]
    print(f"xprop: {name}: {shown}, with {', '.join(macros)} as behavioural models, log {log}")
    code, seconds = sim_files.simulate(args.simulator, file_list, TOP, [], log)

    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.startswith("XPROP")]
    for line in lines:
        if not line.startswith("XPROP UNKNOWN") or args.verbose:
            print(f"xprop: {name}: {line[6:]}")
    summary = next((line for line in lines if line.startswith("XPROP checked")), "")
    passed = code == 0 and "XPROP PASS" in lines and not any(line.startswith("XPROP FAIL") for line in lines)
    if not summary:
        print(f"xprop: {name}: the testbench ended without its summary (exit code {code})")
        passed = False
    print(f"{'PASS' if passed else 'FAIL'} check_xprop {name}: {summary[6:] or 'no result'}, "
          f"simulation {seconds:.1f} s")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation: no unknown output after the minimum resets.")
    parser.add_argument("--rtl", default="rtl", help="RTL folder")
    parser.add_argument("--netlist", help="gate-level netlist to run as well")
    parser.add_argument("--simulator", required=True, help="four-state simulator command with the kit's cells")
    parser.add_argument("--out", default="build/xprop", help="build folder")
    parser.add_argument("--break", dest="break_reset", nargs="?", const=DEFAULT_BREAK, metavar="FILE:REGISTER",
                        help=f"test mode: check a copy of the RTL without that register's reset, which must fail "
                             f"(default {DEFAULT_BREAK})")
    parser.add_argument("--verbose", action="store_true", help="print every first unknown")
    args = parser.parse_args()

    start = time.monotonic()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    results = []
    try:
        rtl_files = sorted(Path(args.rtl).glob("*.sv"))
        if not rtl_files:
            raise CheckError(f"no RTL in {args.rtl}")
        if args.break_reset:
            results.append(run(args, "broken_rtl", break_reset(rtl_files, args.break_reset, out)))
        else:
            results.append(run(args, "rtl", rtl_files))
            if args.netlist:
                if not Path(args.netlist).is_file():
                    raise CheckError(f"no netlist {args.netlist}")
                results.append(run(args, "netlist", [Path(args.netlist)]))
    except CheckError as error:
        print(f"FAIL check_xprop: cannot run: {error}")
        return 1

    total = time.monotonic() - start
    if all(results):
        print(f"PASS check_xprop: {len(results)} run{'s' if len(results) > 1 else ''}, total {total:.1f} s")
        return 0
    print(f"FAIL check_xprop: {results.count(False)} of {len(results)} runs failed, total {total:.1f} s")
    return 1


if __name__ == "__main__":
    sys.exit(main())
