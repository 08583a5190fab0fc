<!--
  ----------------------------------------------------------------------
  README.md
  Fumaria-SDC block overview and status
  ----------------------------------------------------------------------
-->

# Fumaria-SDC

Fumaria-SDC is the uplink delay-spread controller of the DAS hub, a flat hard
block on IHP SG13G2 with a 115 MHz core clock. It takes eight 32-bit sample
streams from the fronthaul deframer, delays each in its own 256x32 SRAM and
adds them into one stream for the uplink framer. A capture unit takes 4-bit
snapshots of all eight streams into two 512x64 SRAMs, 19 lag lanes correlate
each remote against a reference stream over plus or minus 128 lags, and an
offset solver sets the eight delays so that the combined spread stays inside
a programmed share of the LTE cyclic prefix. Settings and results sit behind
a 32-bit AXI4-Lite slave with one interrupt.

The block is delivered in two outlines from one netlist. Revision A is the
planned outline, and revision B is the same outline less a strip along the
south edge, for the case that the downlink block south of it grows.

![Revision A, routed](runs/reva_routed.png)

## Status

Both revisions are signed off. The whole `signoff run` ended in
SIGNOFF PASS for revision A (run s02, `signoff/fumaria_sdc.toml`) and for
revision B (run s03, `signoff/fumaria_sdc_revb.toml`), each with 29 checks
passed in the functional and scan shift modes at the slow, typical and fast
corners, and nothing is pending. `make signoff` from a clean checkout
(run c01) rebuilt both revisions from the RTL to GDS and ended in SIGNOFF
PASS for each, with 30 checks passed including the record check, and the
project's own checks of the routed designs passed (`signoff: 11 passed, 0
failed`). `make ci` ends with `ci: 12 passed, 0 failed`. The block is
implemented and timed flat, so sign-off's timing is the block's flat timing. The sign-off runs' excerpts
are in `runs/excerpts/`.

RTL freeze is declared at commit 09dce8e (19 lanes); the RTL has not changed
since. The outline was then derived from the routed standard-cell area at
51 % (run r03, and section 7 of the specification).

Known weaknesses, none of which fails a check:

- Four mutants survive the bench. Two (`fsdc_lag_engine.sv` queue head
  load and reset constant of a queue flag) change nothing at the ports, and
  two (`next_span` stuck at 1 and the solver's search exit) change only the
  estimate period or the solver's length, within the limits that the
  specification sets.
- Same-cycle races of the interface document (a W1C meeting its event, a
  bus and a solver write of an OFFSET in one cycle and the like) cannot be
  aimed at from the ports, so the bench does not test them.
- The fast-corner hold margin is 48 ps (A) and 50 ps (B) at sign-off.
- `test_mode` has no function inside the block and is listed as an unread
  input.
- Revision B's strip is 8.6 % of the free area, not 9 %, because rows are
  cut in whole pairs; its utilization is 55.9 %.
- The layout stages extract on nominal RC, so their slack reads about
  0.1 to 0.5 ns better than sign-off's.

## Targets and results

The following table compares the specification's targets with the measured
results. Every figure comes from the run named in its row (records in
`runs/`), with the netlist of RTL freeze.

| Target | Specification | Revision A | Revision B | Runs |
|---|---|---|---|---|
| Core clock | 115 MHz (8.695 ns), slow corner 1.08 V 125 C, 5 % OCV, 0.26 ns setup uncertainty | setup slack +1.113 ns | +0.847 ns | s02, s03 |
| Bus clock | 57.5 MHz, related to the core clock | timed in the same runs, no exception | same | s02, s03 |
| Hold | fast corner, 50 ps uncertainty | +0.048 ns | +0.050 ns | s02, s03 |
| Scan shift | 20 MHz | setup +26.25 ns, hold +0.048 ns | +26.52 ns, +0.050 ns | s02, s03 |
| Port budgets | ingress 3.5 ns in, egress 4.3 ns out, bus and irq 9.6 ns | sdc and constrained checks pass, port skew 0.108 ns | 0.155 ns | s02, s03 |
| Modes | functional and scan shift, full scan, clock gating | 16 chains, 7,994 scan flip-flops, 159 clock gates | same netlist | s02, `make check_scan` |
| Size | about 32,000 cells | 32,050 logic cells at 19 lanes (33,721 synthesized) | same netlist | r03, s02 |
| Outline | about 1.4:1, 51 % utilization (A); 9 % strip, 56 % (B) | 1865.28 x 1334.34 um, 51.2 % | 1865.28 x 1258.74 um, 55.9 % | s02, s03 |
| Pin edges | ingress west, egress east, bus and irq north, none south; B equal from the north-west corner | floorplan check passes | passes, 442 pins equal to A's | s02, s03 |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passes, no signal above Metal5 | same | s02, s03 |
| Static IR drop | 3 % per rail (block share 2 %) | 0.099 % | 0.077 % | s02, s03 |
| Latency | at most 6 cycles | 5 | 5 | bench |
| Estimate | 42,000 cycles at 24 lanes, scaled inversely with the lanes | 49,366 cycles at 19 lanes (937,954 lane-cycles of 1,008,000) | same | bench |
| DRC, LVS | none | 0 markers, clean | 0 markers, clean | s02, s03 |
| Coverage, mutants | 90 % lines and branches; mutant bars 85 % and 70 % | 100 %, 100 %; 97 % and 85 % caught | same bench | c01 |
| Power | | 42.9 mW on the workload | 43.8 mW | s02, s03 |

## Building

The project needs the installed sign-off command `signoff`, the four tools
listed in [tools/README.rst](tools/README.rst) (synthesis, place and route,
four-state simulation and equivalence), OpenROAD, KLayout with its Python
module, Verilator, Python 3 with numpy and pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`. Make `build/` a link to a folder outside the checkout before
the first run.

| Command | Result |
|---|---|
| `make ci` | the test command: locked limits, model tests, bench, coverage and mutants, both revisions through placement with their floorplan checks, early sign-off, equivalence of the placed netlist, scan shift and unknown-output checks; ends with `N passed, N failed` |
| `make all REV=reva` | revision A from RTL to GDS and hand-off views (`REV=revb` for revision B) |
| `make signoff` | both revisions to GDS, the whole `signoff run` of each, and the project's own checks of the routed designs |
| `make synth`, `layout`, `cts`, `groute`, `route`, `eco`, `final`, `gds`, `handoff` | single stages; each reruns only when the content of its inputs changes |
| `python3 -m pytest model` | reference model self-tests |

Hand-off views of each revision are written to `build/<rev>/final/` (GDS,
DEF, netlist) and `build/<rev>/handoff/` (LEF, Liberty per corner, SPEF,
SDC per mode).

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification, floorplan and clocking |
| [doc/interface.rst](doc/interface.rst) | ports, registers and simultaneous requests |
| [doc/integration.rst](doc/integration.rst) | clocks, drivers, resets, pins, power feed and scan for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [runs/index.rst](runs/index.rst) | run table and run records |
| [tools/README.rst](tools/README.rst) | tools, versions and the step each runs |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and its vector generator |
| `tests/cases/` | vectors generated by the model |
| `tests/scan/`, `tests/xprop/` | harnesses of the scan shift and unknown-output checks |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | layout stages (OpenROAD Tcl) and the settings of each revision |
| `scripts/` | floorplan, pin, feed-point, GDS and check scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
