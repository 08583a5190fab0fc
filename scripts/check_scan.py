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


# ----------------------------------------------------------------------
# Macro idle test
# ----------------------------------------------------------------------

IDLE_TESTBENCH = "tests/scan/scan_idle_tb.sv"
IDLE_TOP = "scan_idle_tb"
MACRO_CELL = re.compile(r"^RM_IHPSG13_1P_")
MACRO_PINS = ("A_CLK", "A_MEN", "A_WEN", "A_REN")
MACRO_COUNT = 10
RESET_CYCLES = 16
# Two cycles where one is required keep the half-rate bus clock low when
# the scan clock takes over.
MODE_CYCLES = 2
AFTER_EXIT_CYCLES = 64
RESULT_CORE = re.compile(r"^core window (\d) edges (\d+)$")
RESULT_MACRO = re.compile(r"^macro (\d+) window (\d) edges (\d+) enabled (\d+) unknown (\d+) first (-?\d+) pins (\S+)$")
RESULT_CYCLES = re.compile(r"^cycles (\d+)$")


def read_stitch_report_strictly(path, chain_count):
    """Chain report in which every line must parse and every chain appear once."""
    if not path or not Path(path).is_file():
        raise CheckError(f"no stitch report at {path}")
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = REPORT_LINE.match(line.strip())
        if not match:
            raise CheckError(f"{path} line {number}: unknown chain report line: {line.strip()[:100]}")
        index = int(match.group(1))
        if index in chains:
            raise CheckError(f"{path} line {number}: chain {index} listed twice")
        chains[index] = int(match.group(2))
    if sorted(chains) != list(range(chain_count)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, the netlist has 0 to {chain_count - 1}")
    return chains


def find_macros(netlist):
    macros = sorted(name for name, cell in netlist.cells.items() if MACRO_CELL.match(cell))
    if len(macros) != MACRO_COUNT:
        raise CheckError(f"{len(macros)} single-port SRAM macros in the netlist, {MACRO_COUNT} expected")
    for name in macros:
        missing = [pin for pin in MACRO_PINS if not netlist.pins[name].get(pin)]
        if missing:
            raise CheckError(f"macro {name} has no connection on {', '.join(missing)}")
    return macros


def write_probes(path, macros):
    def reference(name, pin):
        escaped = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
        return f"{IDLE_TOP}.dut.{escaped}.{pin}"

    lines = ["// generated by scripts/check_scan.py from the netlist's macro instances",
             "module scan_idle_probes (",
             "    output logic [`SCAN_MACROS-1:0] clock,",
             "    output logic [`SCAN_MACROS-1:0] select,",
             "    output logic [`SCAN_MACROS-1:0] write,",
             "    output logic [`SCAN_MACROS-1:0] read",
             ");"]
    for index, name in enumerate(macros):
        lines.append(f"    assign clock[{index}]  = {reference(name, 'A_CLK')};")
        lines.append(f"    assign select[{index}] = {reference(name, 'A_MEN')};")
        lines.append(f"    assign write[{index}]  = {reference(name, 'A_WEN')};")
        lines.append(f"    assign read[{index}]   = {reference(name, 'A_REN')};")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


class TestSequence:
    """Stimulus lines, one a cycle, with named phases."""

    def __init__(self, generator):
        self.generator = generator
        self.lines = []
        self.phases = []

    def add(self, name, kind, count, reset, scan_en, test_mode, window):
        self.phases.append((name, len(self.lines), len(self.lines) + count - 1, window))
        bits = self.generator.getrandbits
        for _ in range(count):
            reset_n = 0 if reset else 1
            self.lines.append(
                f"{kind} {reset_n} {reset_n} {scan_en} {test_mode} {window} {bits(16):04x} "
                f"{bits(8):02x} {bits(256):064x} {bits(12):03x} {bits(1)} {bits(32):08x} {bits(4):x} "
                f"{bits(1)} {bits(1)} {bits(12):03x} {bits(1)} {bits(1)}")

    def phase(self, cycle):
        for name, first, last, _ in self.phases:
            if first <= cycle <= last:
                return name
        return "outside the sequence"

    def cycles(self, window):
        return sum(last - first + 1 for _, first, last, phase_window in self.phases if phase_window == window)


def build_sequence(seed, load_cycles, loads, captures):
    sequence = TestSequence(random.Random(seed))

    # entry with functional clocks
    sequence.add("entry reset", "F", RESET_CYCLES, 1, 0, 0, 0)
    sequence.add("entry, test_mode raised", "F", MODE_CYCLES, 1, 0, 1, 0)

    # loads and captures with the scan clock on both ports
    for load in range(1, loads + 1):
        name = f"load {load}" if load == 1 else f"unload {load - 1} and load {load}"
        sequence.add(name, "S", load_cycles, 0, 1, 1, 1)
        sequence.add(f"capture {load}", "S", captures, 0, 0, 1, 1)

    # exit, then normal operation
    sequence.add("exit reset", "F", RESET_CYCLES, 1, 0, 1, 1)
    sequence.add("exit, test_mode dropped", "F", MODE_CYCLES, 1, 0, 0, 1)
    sequence.add("after the exit", "F", AFTER_EXIT_CYCLES, 0, 0, 0, 2)
    return sequence


def read_idle_results(path, macro_count):
    core = {}
    macros = {}
    cycles = None
    for line in Path(path).read_text().splitlines():
        if match := RESULT_CORE.match(line):
            core[int(match.group(1))] = int(match.group(2))
        elif match := RESULT_MACRO.match(line):
            index, window = int(match.group(1)), int(match.group(2))
            macros[index, window] = dict(edges=int(match.group(3)), enabled=int(match.group(4)),
                                         unknown=int(match.group(5)), first=int(match.group(6)),
                                         pins=match.group(7))
        elif match := RESULT_CYCLES.match(line):
            cycles = int(match.group(1))
        elif line.strip():
            raise CheckError(f"unknown result line in {path}: {line[:100]}")
    if cycles is None or sorted(core) != [0, 1, 2] or len(macros) != 3 * macro_count:
        raise CheckError(f"incomplete results in {path}")
    return core, macros, cycles


def run_macro_idle(args, netlist_path):
    if args.idle_loads < 2 or args.idle_captures < 1:
        raise CheckError("the test needs at least two loads and one capture cycle after each")
    out = Path(args.out)
    netlist = Netlist(netlist_path)
    chain_count = len([name for name in netlist.inputs if name.startswith("scan_in[")])
    report = read_stitch_report_strictly(args.stitch_report, chain_count)
    lengths = []
    for index in range(chain_count):
        flops, _, problem = netlist.trace(index)
        if flops is None:
            raise CheckError(f"chain {index} does not trace in the netlist: {problem}")
        if len(flops) != report[index]:
            raise CheckError(f"chain {index} has {len(flops)} flops in the netlist, {report[index]} in the stitch report")
        lengths.append(len(flops))
    macros = find_macros(netlist)

    seed = args.idle_seed if args.idle_seed is not None else random.SystemRandom().randrange(1, 2**31)
    sequence = build_sequence(seed, max(lengths), args.idle_loads, args.idle_captures)
    print(f"scan: macro idle test, seed {seed}, {len(macros)} macros, {args.idle_loads} loads of "
          f"{max(lengths)} shift cycles with {args.idle_captures} capture cycles after each, "
          f"resets of {RESET_CYCLES} core cycles")

    stem = Path(netlist_path).stem
    stimulus = out / f"{stem}_idle_stimulus.txt"
    result = out / f"{stem}_idle_result.txt"
    probes = out / f"{stem}_idle_probes.sv"
    stimulus.write_text("\n".join(sequence.lines) + "\n")
    if result.exists():
        result.unlink()
    write_probes(probes, macros)

    sources = [netlist_path]
    _, sram_files = sim_files.sram_models(sources)
    file_list = out / f"{stem}_idle_files.f"
    sim_files.write_file_list(file_list, sim_files.cell_models() + sram_files + sources + [probes, IDLE_TESTBENCH],
                              defines=("FUNCTIONAL", f"SCAN_MACROS={len(macros)}"))
    log = out / f"{stem}_idle_sim.log"
    print(f"scan: simulating {len(sequence.lines)} cycles, log {log}")
    code, seconds = sim_files.simulate(args.simulator, file_list, IDLE_TOP,
                                       [f"stimulus={stimulus}", f"result={result}"], log)
    if code != 0 or not result.exists():
        raise CheckError(f"simulation ended with code {code} and no results; see {log}")
    core, counts, cycles = read_idle_results(result, len(macros))
    if cycles != len(sequence.lines):
        raise CheckError(f"simulation played {cycles} of {len(sequence.lines)} cycles; see {log}")
    if core[1] != sequence.cycles(1) or core[2] != sequence.cycles(2):
        raise CheckError(f"clk rose {core[1]} and {core[2]} times in the test and after it, "
                         f"{sequence.cycles(1)} and {sequence.cycles(2)} cycles were played")

    # enables from the first shift cycle to the end of the exit reset
    failures = []
    width = max(len(name) for name in macros)
    print(f"     {'macro':<{width}}  {'A_CLK':>6}  {'enabled':>7}  {'unknown':>7}  {'first enabled':<44}  "
          f"after the exit")
    for index, name in enumerate(macros):
        test, after = counts[index, 1], counts[index, 2]
        problems = []
        if test["edges"] != core[1]:
            problems.append(f"A_CLK rose {test['edges']} times in {core[1]} cycles")
        if test["enabled"]:
            unknown = f" ({test['unknown']} unknown)" if test["unknown"] else ""
            problems.append(f"enabled at {test['enabled']} edges{unknown}")
        if problems:
            failures.append(f"{name}: {'; '.join(problems)}")
        first = "-"
        if test["first"] >= 0:
            pins = test["pins"]
            first = (f"cycle {test['first']} ({sequence.phase(test['first'])}), "
                     f"MEN {pins[0]} WEN {pins[1]} REN {pins[2]}")
        print(f"{'FAIL' if problems else 'PASS'} {name:<{width}}  {test['edges']:>6}  {test['enabled']:>7}  "
              f"{test['unknown']:>7}  {first:<44}  {after['enabled']} of {after['edges']}")
    return failures, seed, seconds, core[1]


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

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
    parser.add_argument("--macro-idle", action="store_true",
                        help="also run the test sequence with test_mode high and count SRAM enables, which must be none")
    parser.add_argument("--idle-seed", type=int, help="seed of the macro idle test, drawn at random when not given")
    parser.add_argument("--idle-loads", type=int, default=2, help="chain loads in the macro idle test")
    parser.add_argument("--idle-captures", type=int, default=4, help="capture cycles after each load")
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
        status = 1
    else:
        print(f"PASS check_scan: every chain shifts its pattern in order at its stitched length, "
              f"{flops} flip-flops, {cycles} shift cycles, simulation {seconds:.1f} s, total {total:.1f} s")
        status = 0
    if not args.macro_idle:
        return status

    # macro idle test
    start = time.monotonic()
    try:
        idle_failures, seed, seconds, test_cycles = run_macro_idle(args, netlist_path)
    except CheckError as error:
        print(f"FAIL check_scan --macro-idle: cannot run: {error}")
        return 1
    total = time.monotonic() - start
    if idle_failures:
        print(f"FAIL check_scan --macro-idle: {len(idle_failures)} of {MACRO_COUNT} macros fail the test "
              f"({'; '.join(idle_failures[:3])}{'; ...' if len(idle_failures) > 3 else ''}), seed {seed}, "
              f"simulation {seconds:.1f} s, total {total:.1f} s")
        return 1
    print(f"PASS check_scan --macro-idle: no SRAM enabled at any A_CLK edge of {test_cycles} cycles from the "
          f"first shift to the end of the exit reset, seed {seed}, simulation {seconds:.1f} s, total {total:.1f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
