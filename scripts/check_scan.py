#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_scan.py
# Scan shift simulation through every chain
# ----------------------------------------------------------------------

import argparse
import random
import re
import sys
import time
from pathlib import Path

import sim_files
from sim_files import CheckError

TESTBENCH = "tests/scan/scan_shift_tb.sv"
TOP = "scan_shift_tb"

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ_]+$|^\d+$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
REPORT_LINE = re.compile(r"^chain\s+(\d+)\s+\S+\s+(\d+)\s+flops.*\bfirst\s+(\S+)\s+last\s+(\S+)")


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text(errors="replace")
        self.cells = {}
        self.pins = {}
        self.bodies = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}

        for direction, high, low, names in PORT.findall(self.text):
            for name in (item.strip() for item in names.split(",")):
                if high:
                    bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                    members = {f"{name}[{bit}]" for bit in bits}
                else:
                    members = {name}
                (self.inputs if direction == "input" else self.outputs).update(members)

        for match in INSTANCE.finditer(self.text):
            cell, name = match.group(1), match.group(2).lstrip("\\")
            if cell in KEYWORDS:
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            self.cells[name] = cell
            self.pins[name] = pins
            self.bodies[name] = match.span(3)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and not net.startswith("{"):
                    self.drivers[net] = (name, pin)

        self.flops = sorted(name for name, pins in self.pins.items() if "SCD" in pins)

    def source(self, net):
        """Kind, name and inversion of what drives a net through buffers."""
        inverted = False
        for _ in range(64):
            if net in self.inputs:
                return "port", net, inverted
            if CONSTANT.match(net):
                return "constant", net, inverted
            if net not in self.drivers:
                return "undriven net", net, inverted
            name, pin = self.drivers[net]
            cell = self.cells[name]
            if name in self.pins and "SCD" in self.pins[name]:
                return "flop", name, inverted ^ (pin == "Q_N")
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = self.pins[name].get("A", "")
                continue
            return "cell", f"{name} ({cell})", inverted
        return "buffer loop", net, inverted

    def trace(self, index):
        """Flops of one chain from scan_in to scan_out, or an error."""
        kind, name, inverted = self.source(f"scan_out[{index}]")
        flops = []
        seen = set()
        while kind == "flop":
            if name in seen:
                return None, inverted, f"loop at {name}"
            seen.add(name)
            flops.append(name)
            kind, name, step = self.source(self.pins[name]["SCD"])
            inverted ^= step
        if kind != "port" or name != f"scan_in[{index}]":
            where = f"SCD of {flops[-1]}" if flops else f"scan_out[{index}]"
            return None, inverted, f"{where} comes from {kind} {name} after {len(flops)} flops"
        flops.reverse()
        return flops, inverted, ""

    def edit_pin(self, instance, pin, net):
        """Netlist text with one pin of one instance connected to net."""
        start, end = self.bodies[instance]
        body = self.text[start:end]
        if net.startswith("\\"):
            net += " "
        pattern = re.compile(r"(\." + pin + r"\s*\()\s*(\\\S+\s|[^()]*?)\s*(\))")
        body, count = pattern.subn(lambda match: match.group(1) + net + match.group(3), body, count=1)
        if count != 1:
            raise CheckError(f"no pin {pin} on {instance}")
        return self.text[:start] + body + self.text[end:]


def read_stitch_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = REPORT_LINE.match(line.strip())
        if match:
            chains[int(match.group(1))] = (int(match.group(2)),
                                           match.group(3).replace("\\", ""),
                                           match.group(4).replace("\\", ""))
    return chains


# ----------------------------------------------------------------------
# Faulty copy for the test mode
# ----------------------------------------------------------------------

def break_chain(netlist, request, folder):
    index, _, kind = request.partition(":")
    index = int(index)
    kind = kind or "open"
    flops, _, problem = netlist.trace(index)
    if flops is None or len(flops) < 3:
        raise CheckError(f"chain {index} cannot be broken: {problem or 'too short'}")
    middle = len(flops) // 2
    if kind == "open":
        text = netlist.edit_pin(flops[middle], "SCD", "1'b0")
        what = f"SCD of {flops[middle]} tied low"
    elif kind == "skip":
        text = netlist.edit_pin(flops[middle + 1], "SCD", netlist.pins[flops[middle]]["SCD"])
        what = f"{flops[middle]} left out of the chain"
    elif kind == "clock":
        # the clock gate of the flop nearest the middle that has one is
        # closed in shift mode; the chain's structure stays intact
        order = sorted(range(len(flops)), key=lambda position: abs(position - middle))
        gates = [netlist.drivers.get(netlist.pins[flops[position]]["CLK"], ("", ""))[0] for position in order]
        gates = [gate for gate in gates if gate and "SCE" in netlist.pins[gate] and "GCLK" in netlist.pins[gate]]
        if not gates:
            raise CheckError(f"no flop of chain {index} is behind a clock gate")
        text = netlist.edit_pin(gates[0], "SCE", "1'b0")
        what = f"SCE of clock gate {gates[0]} tied low"
    else:
        raise CheckError(f"unknown break kind {kind}; use open, skip or clock")
    path = Path(folder) / f"broken_chain{index}_{kind}.v"
    path.write_text(text)
    print(f"scan: test mode, chain {index} broken in {path}: {what}")
    return path


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

def measured_delay(outputs, inputs, inverted, shortest_window):
    """Delays at which scan_out repeats scan_in exactly to the end."""
    cycles = len(outputs)
    expected = "".join("01"[bit ^ inverted] for bit in inputs)
    return [delay for delay in range(1, cycles - shortest_window + 1)
            if outputs[delay:] == expected[:cycles - delay]]


def describe_miss(outputs, inputs, inverted, delay):
    unknown = sum(1 for value in outputs[delay:] if value not in "01")
    wrong = [cycle for cycle in range(delay, len(outputs))
             if outputs[cycle] in "01" and outputs[cycle] != "01"[inputs[cycle - delay] ^ inverted]]
    first = f", first wrong at cycle {wrong[0]}" if wrong else ""
    return f"at length {delay}: {unknown} unknown and {len(wrong)} wrong cycles{first}"


def run_check(args, netlist_path):
    out = Path(args.out)
    netlist = Netlist(netlist_path)
    chain_count = len([name for name in netlist.inputs if name.startswith("scan_in[")])
    if chain_count == 0:
        raise CheckError("netlist has no scan_in port")
    print(f"scan: netlist {netlist_path}, {len(netlist.cells)} cells, {len(netlist.flops)} scan flip-flops, "
          f"{chain_count} chains")

    report = {}
    if args.stitch_report and Path(args.stitch_report).is_file():
        report = read_stitch_report(args.stitch_report)
        print(f"scan: stitch report {args.stitch_report}, {len(report)} chains")
    else:
        print(f"scan: no stitch report at {args.stitch_report}; lengths compared with the netlist only")

    # structure from the netlist
    traced = {}
    failures = []
    for index in range(chain_count):
        flops, inverted, problem = netlist.trace(index)
        traced[index] = (flops, inverted, problem)
        if flops is None:
            failures.append(f"chain {index}: netlist: {problem}")
    chained = set()
    for flops, _, _ in traced.values():
        chained.update(flops or [])
    # spare flip-flops stay out of the chains by design
    spares = [name for name in netlist.flops if name.startswith("spare_")]
    loose = [name for name in netlist.flops if name not in chained and not name.startswith("spare_")]
    if loose and all(flops is not None for flops, _, _ in traced.values()):
        failures.append(f"{len(loose)} scan flip-flops on no chain, first {loose[0]}")
    chained_spares = sorted(chained.intersection(spares))
    if chained_spares:
        failures.append(f"{len(chained_spares)} spare flip-flops in a chain, first {chained_spares[0]}")
    print(f"scan: {len(spares)} spare flip-flops, outside the chains")

    # stimulus, distinct per chain
    lengths = [len(flops) for flops, _, _ in traced.values() if flops]
    lengths += [entry[0] for entry in report.values()]
    cycles = max(lengths or [1024]) + args.margin
    patterns = []
    for index in range(chain_count):
        generator = random.Random(7919 * (index + 1) + args.seed)
        patterns.append([generator.getrandbits(1) for _ in range(cycles)])
    stem = Path(netlist_path).stem
    stimulus = out / f"{stem}_stimulus.hex"
    trace = out / f"{stem}_trace.txt"
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            word = sum(patterns[index][cycle] << index for index in range(chain_count))
            handle.write(f"{word:04x}\n")
    if trace.exists():
        trace.unlink()

    sources = [netlist_path]
    macros, sram_files = sim_files.sram_models(sources)
    file_list = out / f"{stem}_files.f"
    sim_files.write_file_list(file_list, sim_files.cell_models() + sram_files + sources + [TESTBENCH])
    log = out / f"{stem}_sim.log"
    print(f"scan: simulating {cycles} shift cycles ({', '.join(macros)} as behavioural models), log {log}")
    code, seconds = sim_files.simulate(args.simulator, file_list, TOP,
                                       [f"stimulus={stimulus}", f"trace={trace}"], log)
    rows = trace.read_text().split() if trace.exists() else []
    if code != 0 or len(rows) != cycles:
        raise CheckError(f"simulation ended with code {code} after {len(rows)} of {cycles} cycles; see {log}")

    # each chain against its own pattern
    for index in range(chain_count):
        outputs = "".join(row[len(row) - 1 - index] for row in rows)
        flops, inverted, _ = traced[index]
        found = measured_delay(outputs, patterns[index], inverted, args.margin // 2)
        stitched = report.get(index, (None,))[0]
        expected = len(flops) if flops else stitched
        problems = []
        if len(found) != 1:
            problems.append("no length repeats the pattern" if not found else f"ambiguous lengths {found}")
            if expected:
                problems.append(describe_miss(outputs, patterns[index], inverted, expected))
        else:
            if flops and found[0] != len(flops):
                problems.append(f"simulated length differs from the netlist's {len(flops)}")
            if stitched is not None and found[0] != stitched:
                problems.append(f"simulated length differs from the stitch report's {stitched}")
        if flops and index in report:
            _, first, last = report[index]
            if (first, last) != (flops[0], flops[-1]):
                problems.append(f"ends {flops[0]} .. {flops[-1]} differ from the stitch report")
        if report and index not in report:
            problems.append("not in the stitch report")
        if flops is None:
            problems.append("broken in the netlist")

        simulated = str(found[0]) if len(found) == 1 else "none"
        status = "FAIL" if problems else "PASS"
        print(f"{status} chain {index:2d}: stitched {stitched if stitched is not None else '-':>4}  "
              f"netlist {len(flops) if flops else '-':>4}  simulated {simulated:>4}"
              f"{'  inverted' if inverted else ''}{'  (' + '; '.join(problems) + ')' if problems else ''}")
        if problems:
            failures.append(f"chain {index}")

    return failures, cycles, seconds, len(chained)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a layout netlist.")
    parser.add_argument("--netlist", required=True, help="placed or routed netlist with stitched chains")
    parser.add_argument("--stitch-report", help="chain report of the stitch stage, compared when present")
    parser.add_argument("--simulator", required=True, help="simulator command for netlists with the kit's cells")
    parser.add_argument("--out", default="build/scan", help="build folder")
    parser.add_argument("--margin", type=int, default=128, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1, help="pattern seed")
    parser.add_argument("--break", dest="break_chain", metavar="CHAIN[:open|skip|clock]",
                        help="test mode: check a copy with one chain broken, which must fail")
    args = parser.parse_args()

    start = time.monotonic()
    Path(args.out).mkdir(parents=True, exist_ok=True)
    try:
        if not Path(args.netlist).is_file():
            raise CheckError(f"no netlist {args.netlist}")
        netlist_path = args.netlist
        if args.break_chain:
            netlist_path = break_chain(Netlist(args.netlist), args.break_chain, args.out)
        failures, cycles, seconds, flops = run_check(args, netlist_path)
    except CheckError as error:
        print(f"FAIL check_scan: cannot run: {error}")
        return 1

    total = time.monotonic() - start
    if failures:
        print(f"FAIL check_scan: {len(failures)} problem{'s' if len(failures) > 1 else ''} ({'; '.join(failures[:6])}), "
              f"{cycles} shift cycles, simulation {seconds:.1f} s, total {total:.1f} s")
        return 1
    print(f"PASS check_scan: every chain shifts its pattern in order at its stitched length, "
          f"{flops} flip-flops, {cycles} shift cycles, simulation {seconds:.1f} s, total {total:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
