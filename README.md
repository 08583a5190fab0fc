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
can set, and `make metal_eco` makes such a change on a released base.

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
| Estimate | 42,000 cycles at 24 lanes, scaled inversely with the lanes | 49,365 cycles at 19 lanes in EST_CYCLES, 49,366 between interrupts (937,954 lane-cycles of 1,008,000) | same | bench |
| DRC, LVS | none | 0 markers, clean | 0 markers, clean | c04 |
| Coverage, mutants | 90 % lines and branches; mutant bars 85 % and 70 % | 100 %, 100 %; 100 % and 90 % caught | same bench | c04 |
| Timing models | not kinder than the block's sign-off | within 2 ps at every corner | within 2 ps | c04, `make model_check` |
| Power | | 42.1 mW on the workload | 40.7 mW | c04 |
| Metal-only change | base layers, pins and outline kept | revision code 0x02 to 0x03: one pin moved, 2 nets rerouted, Metal1 to Metal3, no cell added or moved; whole sign-off of the change SIGNOFF PASS, frozen 11 of 11 items | same, SIGNOFF PASS, frozen 11 of 11 items | e01 |

## Status

This is release 1.1 of Fumaria-SDC, whose build inputs are those of commit
38a837b (doc/releases.rst lists every release). Both revisions are signed
off. `make signoff` from a clean checkout of 38a837b with an empty build
folder (run c04) rebuilt both revisions from the RTL to GDS and hand-off
views, and the whole `signoff run` ended in SIGNOFF PASS for revision A
(`signoff/fumaria_sdc.toml`) and for revision B
(`signoff/fumaria_sdc_revb.toml`), with 30 checks passed each, and
nothing is pending. The project's own checks passed (`signoff: 16 passed, 0 failed`).
`signoff run --release` ended in SIGNOFF PASS for both revisions, with 30 checks passed each (run v02). `make ci` on commit
6d14da0, whose build inputs are the same, ends with `ci: 13 passed, 0
failed`. The commits after 38a837b change only documents and run records.

Release 1.1 adds the following to release 1.0, whose RTL it keeps apart from
the revision field.

- 528 spare cells in 54 clusters in both revisions, counted apart from the
  logic cells (specification, section 7.9). Revision B holds them at
  55.99 % with the spares counted (run r05 shows how).
- ID[15:8] from a tie-high and a tie-low cell per bit, joined in metal,
  reading 0x02 (interface, section 3.1).
- A data slew limit of 1.263 ns in both modes, met with no area that the
  tries could show. Revision B's setup margin went from +0.580 ns (c02) to
  +1.532 ns, and its power from 41.5 to 40.7 mW (run c04).
- `make metal_eco`, the metal-only change of a released base. Its trial on
  the revision code of each revision (run e01) changed one pin and two nets
  on Metal1 to Metal3 and Via1 and Via2, with no cell added, moved or
  resized, and was proved equal to the changed RTL. Revision A's change passed its whole sign-off with the `[frozen]` section
  (SIGNOFF PASS, 30 passed), and revision B's too (SIGNOFF PASS, 30 passed). The trial is
  not released.

The following is open or listed, and none of it fails a check.

- Revision B is at 55.99 % against the 56.0 % ceiling with the spares in. Any
  change before routing moved it by up to 0.4 points in the tries of run
  r05, so a later flow change must be checked against the ceiling again.
- The spare path of the metal-only change (a new gate on a spare) has run
  on a test input only (tests/cases/eco_logic_change.patch, run e01), not
  under sign-off.
- The equivalence proofs of the metal-only change hold scan_en and
  test_mode low, as the other proofs do.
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
- `test_mode` has no function inside the block and is listed as an unread
  input.
- The timing models cover `func` only. The shift constraints are handed off
  for the chip's own timing of the scan paths.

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
| `make signoff` | both revisions to GDS, the whole `signoff run` of each, and the project's own checks of the routed designs and their views |
| `make synth`, `layout`, `cts`, `groute`, `route`, `eco`, `final`, `gds`, `handoff` | single stages; each reruns only when the content of its inputs changes |
| `make check_views`, `make model_check` | hand-off views read back against the netlist, and the timing models against the block's sign-off timing |
| `make ir_pitch REV=reva PITCH=400` | the sign-off IR check with chip straps at another pitch |
| `make metal_eco REV=reva ECO_BASE=<commit> ECO_PATCH=<patch>` | a metal-only change of the release built from that commit, in `build/eco/`: plan, spares, routing of the changed nets, GDS, hand-off views and equivalence with the changed RTL; signed off by `signoff/fumaria_sdc_eco.toml` (`_revb_eco` for B) |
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
| `tests/cases/` | vectors generated by the model, and the patches that test the metal-only change |
| `tests/scan/`, `tests/xprop/`, `tests/lag_queues/` | harnesses of the scan shift, unknown-output and lag-queue checks |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | layout stages (OpenROAD Tcl) and the settings of each revision |
| `scripts/` | floorplan, pin, feed-point, GDS and check scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
