#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_eco_mutants.py
# Mutants of a change's new RTL lines against the testbench
# ----------------------------------------------------------------------

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import sim_files  # noqa: E402
from sim_files import CheckError  # noqa: E402

MODELS = ["tb/models/fsdc_macro_activity.svh",
          "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv",
          "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]
FIRST_RUN = "test=test_mode"
PERIOD = "period_ns=8.695"

HUNK = re.compile(r"^@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@")
ASSIGN = re.compile(r"^(\s*assign\s+\w+\s*=\s*)(.*?)(\s*;\s*)$")
CONNECTION = re.compile(r"^(\s*\.\w+\s*\(\s*)(.*?)(\s*\)\s*,?\s*)$")
CONSTANT = re.compile(r"^(\s*localparam\b[^=]*=\s*)(\d+)'h([0-9a-fA-F]+)(\s*;\s*)$")
DECLARATION = re.compile(r"^\s*(?:(?:input|output|inout)\s+)?logic\b[^=()]*[;,]?\s*$")
TERM = re.compile(r"^(~?)\s*(\w+|1'b[01])$")
BENCH_LINE = re.compile(r"^(?:RUN|BENCH|CHECK|NOTE|ERROR cycle) ")
RUN_ERROR = re.compile(r"^(?:%?Error|ERROR|%?Fatal|FATAL)\b|^BENCH FAIL", re.M)


# ----------------------------------------------------------------------
# Added lines of the patch
# ----------------------------------------------------------------------

def added_lines(patch):
    """Lines that the patch adds under rtl/, as (file, line, text).

    A line that only moves or re-indents a removed line of its own file
    is left out, because it adds no logic.
    """
    found = []
    removed = {}
    current = None
    line = 0
    for text in Path(patch).read_text().splitlines():
        if text.startswith("+++ "):
            name = text[4:].split("\t")[0]
            current = name[2:] if name.startswith("b/") else None
            removed.setdefault(current, set())
            continue
        if text.startswith("--- ") or current is None:
            continue
        match = HUNK.match(text)
        if match:
            line = int(match.group(1))
            continue
        if text.startswith("-"):
            removed[current].add(" ".join(text[1:].split()))
        elif text.startswith("+"):
            found.append((current, line, text[1:]))
            line += 1
        elif text.startswith(" "):
            line += 1
    return [(name, number, text) for name, number, text in found
            if name.startswith("rtl/") and " ".join(text.split()) not in removed[name]]


# ----------------------------------------------------------------------
# Mutants of one line
# ----------------------------------------------------------------------

def parse_expression(text):
    """Operands and operators of a chain of & and | over optionally inverted names."""
    parts = re.split(r"\s*([&|])\s*", text.strip())
    terms = []
    for part in parts[0::2]:
        match = TERM.match(part)
        if not match:
            raise CheckError(f"operand {part!r} of {text!r} is not a name or a bit")
        terms.append([match.group(1) == "~", match.group(2)])
    return terms, parts[1::2]


def render(terms, operators):
    words = []
    for index, (inverted, name) in enumerate(terms):
        if name in ("1'b0", "1'b1") and inverted:
            inverted, name = False, "1'b1" if name == "1'b0" else "1'b0"
        if index:
            words.append(operators[index - 1])
        words.append(("~" if inverted else "") + name)
    return " ".join(words)


def expression_mutants(text):
    """Each operand inverted and stuck at 0 and 1, each & made |, each ~ dropped."""
    terms, operators = parse_expression(text)
    changes = []
    for index, (inverted, name) in enumerate(terms):
        shown = ("~" if inverted else "") + name
        flipped = [list(term) for term in terms]
        flipped[index][0] = not inverted
        changes.append((f"{shown} inverted", render(flipped, operators)))
        for bit in "01":
            stuck = [list(term) for term in terms]
            stuck[index] = [False, f"1'b{bit}"]
            changes.append((f"{shown} stuck at {bit}", render(stuck, operators)))
        if inverted:
            dropped = [list(term) for term in terms]
            dropped[index][0] = False
            changes.append((f"~ of {name} dropped", render(dropped, operators)))
    for index, operator in enumerate(operators):
        if operator == "&":
            swapped = list(operators)
            swapped[index] = "|"
            changes.append(("& made |" if len(operators) == 1 else f"& {index + 1} made |", render(terms, swapped)))

    # rules that give the same text are one mutant
    merged = {}
    for rule, result in changes:
        merged.setdefault(result, []).append(rule)
    original = render(terms, operators)
    return [(", ".join(rules), result) for result, rules in merged.items() if result != original]


def line_mutants(text):
    """Mutants of one added line as (rule, original part, mutated part, mutated line)."""
    match = CONSTANT.match(text)
    if match:
        head, width, digits, tail = match.groups()
        width = int(width)
        value = int(digits, 16)
        size = (width + 3) // 4
        result = []
        for bit in range(width):
            changed = format(value ^ (1 << bit), f"0{size}{'X' if digits.isupper() else 'x'}")
            result.append((f"bit {bit} inverted", f"{width}'h{digits}", f"{width}'h{changed}",
                           f"{head}{width}'h{changed}{tail}"))
        return result

    for pattern in (ASSIGN, CONNECTION):
        match = pattern.match(text)
        if match:
            head, expression, tail = match.groups()
            return [(rule, expression, mutant, f"{head}{mutant}{tail}")
                    for rule, mutant in expression_mutants(expression)]

    stripped = text.strip()
    if not stripped or stripped.startswith("//") or DECLARATION.match(text):
        return []
    raise CheckError(f"added line {stripped!r} is neither a declaration nor a known expression")


def all_mutants(patch, source):
    mutants = []
    for name, number, text in added_lines(patch):
        lines = (source / name).read_text().splitlines()
        if number > len(lines) or lines[number - 1] != text:
            raise CheckError(f"{name}:{number} of the patched copy is not the patch's added line")
        for rule, original, changed, changed_line in line_mutants(text):
            mutants.append({"id": len(mutants) + 1, "file": name, "line": number, "rule": rule,
                            "original": original, "mutant": changed, "text": changed_line})
    if not mutants:
        raise CheckError(f"no mutant in the rtl/ lines of {patch}")
    return mutants


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

def file_list(path, source, design, replaced=None):
    bench = design["bench"]
    lines = [f"+define+{name}" for name in ["FUNCTIONAL"] + design.get("defines", []) + bench.get("defines", [])]
    lines += [f"+incdir+{(source / folder).resolve()}" for folder in design.get("inc", []) + bench.get("inc", [])]
    files = [str(item) for item in sim_files.cell_models()]
    files += [str((source / item).resolve()) for item in MODELS + design["files"] + bench["files"]]
    if replaced:
        original, copy = replaced
        files = [str(copy) if item == str(original.resolve()) else item for item in files]
    path.write_text("\n".join(lines + files) + "\n")


def run_bench(command, files, top, run, source, log, timeout):
    """One run of the bench: ('pass'|'fail'|'hang'|'error', seconds, reason)."""
    words = shlex.split(command) + ["-f", str(files), "--top", top] + [f"+{item}" for item in run.split()]
    words.append(f"+{PERIOD}")
    start = time.monotonic()
    with open(log, "w") as output:
        output.write(" ".join(words) + "\n")
        output.flush()
        try:
            code = subprocess.run(words, cwd=source, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except FileNotFoundError as error:
            raise CheckError(f"simulator not found: {error}") from error
        except subprocess.TimeoutExpired:
            return "hang", time.monotonic() - start, f"no end within {timeout:.0f} s"
    seconds = time.monotonic() - start

    text = log.read_text(errors="replace")
    body = text.splitlines()[1:]
    lines = [line for line in body if line.strip()]

    # no line from the bench: the build failed, which is no verdict
    if code != 0 and not any(BENCH_LINE.match(line) for line in lines):
        return "error", seconds, f"exit {code}, {lines[0].strip() if lines else 'no output'}"
    error = RUN_ERROR.search("\n".join(body))
    if code == 0 and lines and lines[-1].strip() == "BENCH PASS" and not error:
        return "pass", seconds, ""
    reason = error.group(0) if error else (lines[-1].strip() if lines else "no output")
    first_error = next((line.strip() for line in lines if line.startswith("ERROR")), "")
    return "fail", seconds, f"exit {code}, {first_error or reason}"


def run_list(design, requested):
    runs = [item.lstrip("+") for item in design["bench"]["plusargs"]]
    if requested is not None:
        wanted = [item.strip().lstrip("+") for item in requested.split(",") if item.strip()]
        unknown = [item for item in wanted if item not in runs]
        if unknown:
            raise CheckError(f"runs not in the bench: {', '.join(unknown)}")
        runs = [item for item in runs if item in wanted]
    if not runs:
        raise CheckError("no run to simulate")
    return sorted(runs, key=lambda item: item != FIRST_RUN)


# ----------------------------------------------------------------------
# Mutant runs
# ----------------------------------------------------------------------

def simulate_mutant(args, design, source, runs, limits, mutant):
    folder = Path(args.out).resolve() / "mutants" / f"{mutant['id']:02d}"
    folder.mkdir(parents=True, exist_ok=True)
    original = source / mutant["file"]
    lines = original.read_text().splitlines(keepends=True)
    ending = "\n" if lines[mutant["line"] - 1].endswith("\n") else ""
    lines[mutant["line"] - 1] = mutant["text"] + ending
    copy = folder / Path(mutant["file"]).name
    copy.write_text("".join(lines))
    files = folder / "files.f"
    file_list(files, source, design, (original, copy))

    total = 0.0
    for run in runs:
        log = folder / f"{run.replace('=', '_').replace(' ', '_')}.log"
        state, seconds, reason = run_bench(args.simulator, files, design["bench"]["top"], run, source, log,
                                           limits[run])
        total += seconds
        if state != "pass":
            return dict(mutant, verdict="not run" if state == "error" else "caught", run=run,
                        reason=reason, seconds=total)
    return dict(mutant, verdict="survived", run="all passed", reason="", seconds=total)


def print_mutants(mutants):
    print(f"{'id':>3}  {'file:line':<27} {'original':<22} {'mutant':<22} rule")
    for item in mutants:
        place = f"{item['file'][4:]}:{item['line']}"
        print(f"{item['id']:>3}  {place:<27} {item['original']:<22} {item['mutant']:<22} {item['rule']}")


def print_verdicts(results):
    print(f"{'id':>3}  {'file:line':<27} {'mutant':<22} {'verdict':<9} {'time':>7}  run, first error")
    for item in results:
        place = f"{item['file'][4:]}:{item['line']}"
        detail = item["run"] + (f", {item['reason']}" if item["reason"] else "")
        print(f"{item['id']:>3}  {place:<27} {item['mutant']:<22} {item['verdict']:<9} "
              f"{item['seconds']:6.1f}s  {detail[:110]}")


def main():
    parser = argparse.ArgumentParser(description="Simulates each mutant of a patch's new RTL lines with the bench.")
    parser.add_argument("--patch", required=True, help="change as a patch")
    parser.add_argument("--src", required=True, help="checkout with the patch applied")
    parser.add_argument("--simulator", required=True, help="simulator command with the kit's cells")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--runs", help="comma-separated runs of the bench (default: all of design.json)")
    parser.add_argument("--jobs", type=int, default=2, help="simulations at a time")
    parser.add_argument("--list", action="store_true", help="print the mutants and stop")
    args = parser.parse_args()

    start = time.monotonic()
    source = Path(args.src).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads((source / "design.json").read_text())
        mutants = all_mutants(args.patch, source)
        print(f"eco_mutants: {len(mutants)} mutants from the rtl/ lines of {args.patch}")
        print_mutants(mutants)
        if args.list:
            return 0
        runs = run_list(design, args.runs)
        print(f"eco_mutants: runs in order: {' '.join(runs)}")

        # unchanged copy: every run must pass, and sets each run's time-out
        folder = out / "unchanged"
        folder.mkdir(parents=True, exist_ok=True)
        files = folder / "files.f"
        file_list(files, source, design)
        limits = {}
        failed = []

        def baseline(run):
            log = folder / f"{run.replace('=', '_').replace(' ', '_')}.log"
            return run, run_bench(args.simulator, files, design["bench"]["top"], run, source, log, 600)

        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for run, (state, seconds, reason) in pool.map(baseline, runs):
                print(f"eco_mutants: unchanged {run}: {state}, {seconds:.1f} s {reason}".rstrip())
                limits[run] = max(120.0, 5 * seconds)
                if state != "pass":
                    failed.append(run)
        if failed:
            print(f"FAIL eco_mutants: the unchanged copy fails {', '.join(failed)}, logs in {folder}")
            return 1

        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda item: simulate_mutant(args, design, source, runs, limits, item), mutants))
    except CheckError as error:
        print(f"FAIL eco_mutants: cannot run: {error}")
        return 1

    print_verdicts(results)
    caught = sum(item["verdict"] == "caught" for item in results)
    survived = sum(item["verdict"] == "survived" for item in results)
    not_run = sum(item["verdict"] == "not run" for item in results)
    with open(out / "mutants.tsv", "w") as table:
        table.write("id\tfile\tline\trule\toriginal\tmutant\tverdict\trun\treason\tseconds\n")
        for item in results:
            table.write("\t".join(str(item[key]) for key in ("id", "file", "line", "rule", "original", "mutant",
                                                             "verdict", "run", "reason")))
            table.write(f"\t{item['seconds']:.1f}\n")
    print(f"eco_mutants: {caught} caught, {survived} survived"
          + (f", {not_run} could not run" if not_run else "")
          + f" ({time.monotonic() - start:.0f} s, runs {','.join(runs)})")
    if survived or not_run:
        print("FAIL eco_mutants")
        return 1
    print("PASS eco_mutants")
    return 0


if __name__ == "__main__":
    sys.exit(main())
