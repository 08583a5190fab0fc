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
planned outline, and revision B is the same outline less a 21-row strip along
the south edge, for the case that the downlink block south of it grows. Both
carry 528 spare cells and a revision code in ID that a change in metal alone
can set, and `make metal_eco` makes such a change on release 1.1's layout:
release 1.2, in which `test_mode` holds the ten SRAMs idle, is made that
way and signed off in both revisions (runs e02, c05 and v03).

![Revision A at placement](runs/reva_floorplan.png)

## Targets and results

The following table compares the specification's targets with the measured
results of both revisions. Every figure comes from the run named in its row
(records in `runs/`). Run c04 built commit 38a837b from a clean checkout, with the
build inputs of release 1.1 (doc/releases.rst).

| Target | Specification | Revision A | Revision B | Runs |
|---|---|---|---|---|
| Core clock | 115 MHz (8.695 ns), slow corner 1.08 V 125 C, 5 % OCV, 0.26 ns setup uncertainty | setup slack +1.136 ns | +1.532 ns | c04 |
| Bus clock | 57.5 MHz, related to the core clock | timed in the same runs, no exception | same | c04 |
| Hold | fast corner, 50 ps uncertainty | +0.080 ns | +0.068 ns | c04 |
| Data slew | 1.263 ns at most (specification, section 8) | electrical check passes at every corner and mode | passes | c04 |
| Port budgets | ingress 3.5 ns in, egress 4.3 ns out, bus and irq 9.6 ns | sdc and constrained checks pass, port skew 0.176 ns | 0.094 ns | c04 |
| Modes | functional and scan shift, full scan, clock gating | 16 chains, 7,994 scan flip-flops, 159 clock gates | same netlist | c04, `make check_scan` |
| Size | about 32,000 cells | 32,063 logic cells at 19 lanes, spares apart | same netlist | c04 |
| Spares | room below 56 % in B, same set in both | 528 cells (5,926 um2) in 54 clusters, every register within 246 um | same set, within 234 um | c04 |
| Outline | about 1.4:1, 51 % utilization (A); 9 % strip, 56 % (B) | 1865.28 x 1334.34 um (2,488,918 um2 of at most 2,489,000), 51.5 % with spares | 1865.28 x 1254.96 um (2,340,852 um2 of at most 2,341,600), 55.99 % with spares | c04 |
| Pin edges | ingress west, egress east, bus and irq north, none south; B equal from the north-west corner | floorplan check passes | passes, 442 pins and LEF pins equal to A's | c04 |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passes, no signal above Metal5 | same | c04 |
| Static IR drop | 3 % per rail (block share 2 %) | 0.071 % | 0.069 % | c04 |
| Latency | at most 6 cycles | 5 | 5 | bench |
| Estimate | about 40,000 cycles at 24 lanes, scaled inversely with the lanes (the specification bounds the product at 1,008,000 lane-cycles, 42,000 cycles at 24 lanes) | 49,365 cycles at 19 lanes in EST_CYCLES, 49,366 between interrupts: 937,954 lane-cycles, 39,081 cycles at 24 lanes | same | bench |
| DRC, LVS | none | 0 markers, clean | 0 markers, clean | c04 |
| Coverage, mutants | 90 % lines and branches; mutant bars 85 % and 70 % | 100 %, 100 %; 100 % and 90 % caught | same bench | c04 |
| Timing models | not kinder than the block's sign-off | within 2 ps at every corner | within 2 ps | c04, `make model_check` |
| Power | | 42.1 mW on the workload | 40.7 mW | c04 |
| Release 1.2, `test_mode` holds the SRAMs idle, metal only | base layers, pins and outline kept, no cell added, moved or resized | 36 spares, 94 nets routed on Metal1 to Metal5; SIGNOFF PASS, 31 checks, frozen 11 of 11 items; setup +1.127 ns, hold +0.080 ns, 42.1 mW | 36 spares, 96 nets; SIGNOFF PASS, 31 checks, frozen 11 of 11 items; +1.568 ns, +0.065 ns, 40.8 mW | e02, c05 |
| Metal-only change, trial (not released) | base layers, pins and outline kept | revision code 0x02 to 0x03: one pin moved, 2 nets rerouted, Metal1 to Metal3, no cell added or moved; whole sign-off of the change SIGNOFF PASS, frozen 11 of 11 items | same, SIGNOFF PASS, frozen 11 of 11 items | e01 |

## Status

Release 1.2 of Fumaria-SDC, built from commit d488991, is signed off in both
revisions (doc/releases.rst lists every release). It is a metal-only change
of release 1.1 that makes `test_mode` hold the ten SRAMs idle and sets
REVISION to 0x03; release 1.1's RTL, testbench, constraints and flow are
unchanged in it, and the change is the patch `eco/test_mode_idle.patch`.
`make signoff` from a clean checkout of d488991 with an empty build folder
(run c06, 3 h 49 min) rebuilt release 1.1's layout of each revision, held its final DEF
and GDS to the digests of `eco/release_1.1.digests`, made the change, and
ran the whole `signoff run` of all four configurations and the project's
own checks (`signoff: 33 passed, 0 failed`): SIGNOFF PASS for
release 1.1's layouts (`signoff/fumaria_sdc.toml`,
`signoff/fumaria_sdc_revb.toml`, 30 checks each with the record check, the
figures of c04) and for the change (`signoff/fumaria_sdc_eco.toml`,
`signoff/fumaria_sdc_revb_eco.toml`, 31 checks each with the record check; A +1.127 ns setup, +0.080 ns hold; B +1.568 ns, +0.065 ns), with `[frozen]`
passed and no cell added, moved or resized. Run c05, from 23c75ee whose
build inputs differ only in that step script, gave the same four verdicts
and figures on the same layouts (equal by sha256). `signoff run --release` of both
change configurations (run v03, on changed layouts whose final DEFs equal
run c05's): SIGNOFF PASS, 31 checks each, `[frozen]` 11 of 11, the figures
of c05. Release 1.0 rebuilds from its build commit 47ab6f2 (run b01, partial
sign-off figures equal to run c02's), and release 1.1's layouts are rebuilt
to their digests in every `make signoff` of release 1.2.

- The function and its entry and exit sequences are specified
  (specification 2.5, 2.6 and 6; interface section 1 and 3.1; integration
  notes sections 6 and 9.4).
- The testbench's run `test_mode` sees, through its SRAM models' counts, no
  macro enabled from the raising of `test_mode` to the end of the exit
  reset, the first access after it, and ID 0x03; it fails on release 1.1's
  RTL (6,619 accesses). All twelve runs pass on the changed RTL, and the
  sign-off's bench and gate simulations run them on the RTL and both final
  netlists of each revision (runs c05 and c06).
- `make check_eco_mutants` draws 74 mutants from the patch's new RTL lines
  and all 74 are caught in runs c05 and c06; without the `test_mode` run 20
  survive (run c05).
- `make check_scan SCAN_MACRO_IDLE=1` on each revision's changed final
  netlist finds no macro enabled at any clock edge from the first shift to
  the end of the exit reset (runs c05 and c06), and 559 to 808 enabled edges at each
  macro of release 1.1's netlists.
- The change uses 36 spares in each revision and routes 94 (A) and 96 (B)
  nets on Metal1 to Metal5 and Via1 to Via4, with every other wire held
  (run e02, picture `runs/reva_change.png`). Equivalence and the RTL check
  compare it with `test_mode` free, as does the stage's own proof.
- The hand-off views of both revisions are written from the changed layout
  and read back by `make check_views` (runs c05 and c06) and `make model_check`
  (4,812 port figures each, within 3 ps of the change's sign-off).

The following is open or listed.

- In run c05, `make signoff`'s two model checks of the changes failed
  because the step built the base layout into the change's folder; with the
  step fixed they pass in run c06 (4,812 port figures each, within 3 ps).
- Revision B is at 55.99 % against the 56.0 % ceiling with the spares in
  (about 55 um2 of room at routing in run c04). A later all-layer release
  that folds the patch into rtl/ must check that figure first.
- Two mutants survive the bench, both in `fsdc_lag_engine.sv`, and they
  change nothing at the ports or in a register read. The queue head load
  (mutant 107) fires only at a pass's last count, and the head is loaded
  again before the next pass reads it. The inverted reset constant of a
  queue flag (mutant 104) meets an empty queue at every correlation start,
  and after a reset nothing reads the flag until the next start clears it.
  `make check_lag_queues` checks the queue facts that both rest on; a formal
  proof of them did not finish and is not kept.
- The same-cycle cases of the interface document are swept from the ports
  (run `race`). For cases 1 and 18 at IRQ_STATUS the ports can't tell the
  same-cycle outcome from one more cycle of bus latency, and the DONE event
  of case 18 is not swept.
- In release 1.1, `test_mode` has no function inside the block and is
  listed as an unread input; from release 1.2 it holds the SRAMs idle.
- The change stage's router checks its own markers only; sign-off's routing
  check found faults that it had passed (run e02, items 13 and 15), so a
  change is judged by sign-off alone.
- Release 1.0's rebuild (run b01) was read by a partial run of the
  sign-off command (size, parasitics, slack, power), not by a whole
  sign-off.
- The timing models cover `func` only. The shift constraints are handed off
  for the chip's own timing of the scan paths.
- The twelve bench runs took 40.5 s in a row on a loaded machine, against
  the 40 s that the sign-off's bench rules ask, and 21.3 s on a quiet one;
  in the release runs of the changes they took 46 s (A) and 48 s (B) beside
  other runs (run v03), which the command notes and does not fail.

## Building

The project needs the installed sign-off command `signoff`, which is its
sign-off, the four tools listed in [tools/README.rst](tools/README.rst)
(synthesis, place and route, four-state simulation and equivalence),
OpenROAD, KLayout with its Python module, Verilator, Python 3 with numpy and
pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link to a
folder outside the checkout before the first run.

| Command | Result |
|---|---|
| `make ci` | the test command: locked limits, model tests, bench, coverage and mutants, both revisions through placement with their floorplan checks, early sign-off, equivalence of the placed netlist, scan shift, unknown-output and lag-queue checks; ends with `N passed, N failed` |
| `make all REV=reva` | revision A from RTL to GDS and hand-off views (`REV=revb` for revision B) |
| `make signoff` | both revisions of release 1.1 to GDS and their digests, release 1.2's change of each, the whole `signoff run` of all four configurations, and the project's own checks of the routed designs, the change and their views |
| `make synth`, `layout`, `cts`, `groute`, `route`, `eco`, `final`, `gds`, `handoff` | single stages; each reruns only when the content of its inputs changes |
| `make check_views`, `make model_check` | hand-off views read back against the netlist, and the timing models against the block's sign-off timing |
| `make ir_pitch REV=reva PITCH=400` | the sign-off IR check with chip straps at another pitch |
| `make metal_eco REV=reva` | release 1.2's change (`eco/test_mode_idle.patch`) on release 1.1's layout, held to its digests, in `build/eco/`: plan, spares, routing of the changed nets, GDS, hand-off views and equivalence with the changed RTL; signed off by `signoff/fumaria_sdc_eco.toml` (`_revb_eco` for B). `ECO_PATCH=` names another change and `ECO_BASE=<commit>` rebuilds the base from a commit |
| `make check_scan REV=reva SCAN_NETLIST=build/eco/reva/final/fumaria_sdc.v SCAN_MACRO_IDLE=1` | the scan shift check, and no SRAM enabled from the first shift to the end of the exit reset |
| `make check_eco_mutants` | every mutant of the change's new RTL lines against the testbench |
| `make change_picture REV=reva` | the change's rerouted nets and spares on the routed layout |
| `python3 scripts/layout_digest.py check --digests eco/release_1.1.digests --rev reva --def ... --gds ...` | a final layout against release 1.1's digests |
| `make run_pictures`, `make routed_picture` | floorplan, congestion and routed pictures of one revision |
| `python3 -m pytest model` | reference model self-tests |

The hand-off views of each revision are written to `build/<rev>/handoff/`:
GDS, LEF, the final netlist with scan, Liberty at the slow, typical and fast
corners, SPEF at maximum and minimum RC, and SDC of the functional and shift
modes (Fumaria-SDC Integration Notes, section 7).

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification, floorplan and clocking |
| [doc/interface.rst](doc/interface.rst) | ports, registers and simultaneous requests |
| [doc/integration.rst](doc/integration.rst) | clocks, drivers, resets, pins, power feed and scan for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [doc/releases.rst](doc/releases.rst) | releases, their build commits, runs and changes |
| [runs/index.rst](runs/index.rst) | run table and run records |
| [tools/README.rst](tools/README.rst) | tools, versions and the step each runs |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and its vector generator |
| `eco/` | release 1.2's change as a patch, and release 1.1's layout digests |
| `tests/cases/` | vectors generated by the model, and the patches that test the metal-only change |
| `tests/eco_mutants/` | mutant run of a change's new RTL lines |
| `tests/scan/`, `tests/xprop/`, `tests/lag_queues/` | harnesses of the scan shift, unknown-output and lag-queue checks |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | layout stages (OpenROAD Tcl) and the settings of each revision |
| `scripts/` | floorplan, pin, feed-point, GDS and check scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
