#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eq_job.py
# Equivalence job of a netlist against the RTL
# ----------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CORNER = "slow_1p08V_125C"
MACROS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
CLOCKS = ["clk", "s_axi_aclk"]
SCAN_OUTPUTS = ["scan_out"]

# cells that carry no logic in a placed netlist
NO_LOGIC = ["sg13g2_antennanp", "sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8",
            "sg13g2_decap_4", "sg13g2_decap_8"]


def libraries():
    files = [os.path.join(KIT, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{CORNER}.lib")]
    files += [os.path.join(KIT, "sg13g2_sram", "lib", f"{macro}_{CORNER}.lib") for macro in MACROS]
    return [os.path.realpath(f) for f in files]


def drop_output_ports(text, top, ports):
    """Turn the named outputs of the top module into plain wires."""
    start = re.search(r"\bmodule\s+\\?%s\b" % re.escape(top), text)
    if start is None:
        sys.exit(f"eq_job: module {top} not found in the netlist")
    end = text.index("endmodule", start.end())
    head_end = text.index(";", start.end())
    head = text[start.start():head_end]
    body = text[head_end:end]
    for port in ports:
        head = re.sub(r",\s*\\?%s\b(\s*\[[^\]]*\])?" % re.escape(port), "", head)
        head = re.sub(r"\(\s*\\?%s\b\s*,\s*" % re.escape(port), "(", head)
        body = re.sub(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?\\?%s\s*;)" % re.escape(port), r"wire\1", body)
    return text[:start.start()] + head + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["synth", "layout"])
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("--gate-copies", action="store_true",
                        help="the netlist holds copies of clock gates made in layout")
    args = parser.parse_args()

    top = os.environ.get("SYNTH_TOP", "fumaria_sdc")
    rtl = os.environ["SYNTH_RTL"].split()
    lanes = os.environ.get("SYNTH_LANES", "")
    stages = os.path.join(os.environ.get("SYNTH_DIR", "build/synth"), "stages")
    threads = os.environ.get("THREADS", "4")

    # eqcheck refuses linked paths and inputs beside the job
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)

    # reference from the RTL
    command = ["gatesyn", "ref", "--top", top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings")]
    for library in libraries():
        command += ["--lib", library]
    if lanes:
        command += ["-G", f"LANES={lanes}"]
    if args.kind == "layout":
        for port in SCAN_OUTPUTS:
            command += ["--remove-port", port]
    command += rtl
    subprocess.run(command, check=True)

    # candidate, with the scan outputs taken off a layout netlist
    with open(args.netlist) as source:
        text = source.read()
    if args.kind == "layout":
        text = drop_output_ports(text, top, SCAN_OUTPUTS)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(text)

    hints = []
    if os.path.isdir(stages):
        shutil.copytree(stages, os.path.join(inputs, "st"))
        hints = ["in/st"]

    # Both clocks are listed and the pulse rule is off, because the bus
    # and core registers share no clock. Scan shift is held off.
    constants = {"scan_en": 0}
    if args.kind == "layout":
        constants["test_mode"] = 0
    # a changed RTL that reads an input of the scan set compares it free
    for name in os.environ.get("EQ_FREE_INPUTS", "").split():
        constants.pop(name, None)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {top}",
        f"verilog_design2_top: {top}",
        "liberty_files: [%s]" % ", ".join(f"'{path}'" for path in libraries()),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join(CLOCKS),
        "control_rule: off",
        "constants: {%s}" % ", ".join(f"{name}: {value}" for name, value in constants.items()),
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"threads: {threads}",
        "budget_wall_s: 3600",
    ]
    if hints:
        lines.append("hints: [%s]" % ", ".join(f"'{path}'" for path in hints))
    if args.kind == "layout":
        lines.append("ignored_cells: [%s]" % ", ".join(NO_LOGIC))
    # A routed netlist holds copies of the clock gates whose registers
    # spread too far for one gate. Unpaired, the search finds no relation
    # between the registers (INCONCLUSIVE); registers paired one to one
    # may each take a copy of their gate, and the claim is then strict.
    if args.gate_copies:
        lines.append("registers: paired")
        lines.append("cloned_gates: allow")
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(os.path.join(folder, "job.yaml"))


if __name__ == "__main__":
    main()
