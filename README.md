<!-- ----------------------------------------------------------------------
  README.md
  Fumaria-SDC block overview and status
  ---------------------------------------------------------------------- -->

# Fumaria-SDC

Fumaria-SDC is the uplink delay-spread controller of the DAS hub, a flat hard
block on IHP SG13G2 with a 115 MHz core clock and a 32-bit AXI4-Lite slave. It
delays eight 32-bit sample streams, each in its own 256x32 SRAM, and sums them
for the uplink framer, while 19 lag lanes correlate 4-bit snapshots held in two
512x64 SRAMs and an offset solver sets the delays so that the combined spread
stays inside a programmed share of the LTE cyclic prefix. Revision A is the
planned outline, and revision B the same netlist in it less a 21-row south strip.

![Revision A at placement](runs/reva_floorplan.png)

## Targets and results

The following table gives the specification's targets against the results of
release 1.2, the last release signed off, with the run of each figure. Run c04
measured release 1.1's layouts, on which release 1.2 changed only metal.

| Target | Specification | Revision A | Revision B | Runs |
|---|---|---|---|---|
| Clocks, setup, hold | core 115 MHz (8.695 ns) and bus 57.5 MHz related to it, setup at the slow corner 1.08 V 125 C with 5 % OCV and 0.26 ns uncertainty, hold at the fast corner with 50 ps | setup +1.127 ns, hold +0.080 ns, bus clock timed with the core clock, no exception | +1.568 ns, +0.065 ns | c06 |
| Ports, slew | ingress 3.5 ns in, egress 4.3 ns out, bus and irq 9.6 ns, data slew 1.263 ns at most (specification, section 8) | port budgets and electrical checks pass at every corner and mode, port skew 0.176 ns | pass, 0.094 ns | c04, c06 |
| Size, modes | about 32,000 cells, functional and scan shift, full scan, clock gating | 32,063 logic cells at 19 lanes (spares apart), 16 chains, 7,994 scan flip-flops, 159 clock gates | same netlist | c04 |
| Spares | room below 56 % in B, same set in both | 528 cells (5,926 um2) in 54 clusters, 36 used by release 1.2 | same set, 36 used | c04, e02 |
| Outline | about 1.4:1 at 51 % (A), 9 % strip at 56 % (B) | 1865.28 x 1334.34 um, 51.5 % with spares | 1865.28 x 1254.96 um, 55.99 % with spares | c04 |
| Pin edges | ingress west, egress east, bus and irq north, none south, B equal from the north-west corner | floorplan check passes | 442 pins equal to A's | c04, c05 |
| Layers, DRC, LVS | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, no DRC or LVS error | no signal above Metal5, DRC and LVS clean | same | c04, e02, c06 |
| Static IR drop | 3 % per rail (block share 2 %) | 0.071 % | 0.069 % | c04 |
| Latency, estimate | at most 6 cycles, about 40,000 cycles at 24 lanes, inversely with the lanes (at most 1,008,000 lane-cycles) | 5 cycles, 49,366 cycles at 19 lanes, 937,954 lane-cycles (39,081 cycles at 24 lanes) | same | c06 |
| Coverage, mutants | 90 % lines and branches, mutant bars 85 % and 70 % | 100 % and 100 %, 100 % and 90 % caught | same bench | c04 |
| Timing models | not kinder than the block's sign-off | within 3 ps | within 3 ps | c06 |
| Power | | 42.13 mW on the workload | 40.78 mW | c06 |

## Status

Release 1.2 (build commit d488991) is signed off in both revisions. From a
clean checkout, `make signoff` passed the sign-off of release 1.1's layouts and
of the metal-only change (`[frozen]` 11 of 11) and 33 own checks (run c06), and
the release runs passed (run v03). Each release is rebuilt from its build commit.

Release 1.3, an all-layer release of both revisions, is in progress and not
signed off. The sources hold release 1.2's RTL and locked testbench (REVISION
0x03), and the clock trees are rebuilt for power and area
([Fumaria-SDC Releases](doc/releases.rst), section 5). `make signoff` of
commit 7f33d89 from a clean checkout (run c08) passed every check of the
sign-off command in both revisions but `record`, whose file still holds
release 1.0's power, wire length and setup figures, so both verdicts are
SIGNOFF FAIL until the figures are recorded again. The table gives release
1.3's targets against release 1.2 and run c08.

| Figure | Release 1.2 | Release 1.3 target | Run c08 |
|---|---|---|---|
| Cells from `clk` to a register clock pin, clock gates counted | 14 (A), 11 to 13 (B), k01 | at most 10 | 6 to 7 (A), 7 to 8 (B) |
| Mean core insertion delay at the registers, slow corner | 2.212 ns (A), 2.043 ns (B), k01 | at most 1.6 ns | 1.502 ns (A), 1.360 ns (B) |
| Register skew of each clock, slow corner | `clk` 0.439 ns (A), 0.381 ns (B), k01 | at most 0.20 ns | 0.347 ns (A), 0.302 ns (B), missed |
| Cells from `s_axi_aclk` to a register | 20 (A), 18 (B), k01 | at most 10 | 9 |
| Bus mean arrival less core mean, slow and fast corner | -0.015 and +0.030 ns (A), -0.091 and +0.007 ns (B), k01 | within 0.10 ns | -0.051 and -0.044 ns (A), +0.055 and +0.015 ns (B) |
| Clock network cell area (trees and SRAM clock buffers) | 26,292 um2 (A), 23,896 um2 (B), k01 | at most 75 % of release 1.1's | 90 % (A), 96 % (B), missed |
| Hold cells (instances named `hold*`) | 727 (A), 513 (B), k01 | fewer | 698 (A), 754 (B), B missed |
| `clock_power_mw` | 9.35 mW (A), 8.46 mW (B), c06 | at most 80 % | 8.31 mW (A), 8.37 mW (B), missed |
| `power_mw` | 42.13 mW (A), 40.78 mW (B), c06 | at most 96 % (A 40.4 mW, B 39.1 mW) | 40.77 mW (A), 40.74 mW (B), missed |
| Utilization with spares | 51.5 % (A), 55.99 % (B), c04 | A at most 51.2 %, B at most 55.7 % | 51.1 % (A), 55.97 % (B), B missed |

The following items are open.

- Both sign-offs of release 1.3 fail only `record` (run c08); `runs/signoff.csv` must be recorded again, then `make signoff` and `signoff run --release` repeated.
- Revision A's timing model at the fast corner is kinder than the block by 6 ps on 15 of 4,812 port figures, against the model check's 5 ps (run c08).
- Skew, clock area, clock power, total power and B's utilization miss release 1.3's targets after three clock trees (runs k04, k05, c08); the causes are in run c08's record.
- The metal-only stage's own equivalence proof can't prove the clock gate copies (INCONCLUSIVE), so the 0x04 revision trial on release 1.3 is made in A but not signed off (run c08).

- Mutants 104 and 107 of `fsdc_lag_engine.sv` survive the bench and change nothing at the ports or in a register read. `make check_lag_queues` checks the queue facts that both rest on.
- For the same-cycle cases 1 and 18 at IRQ_STATUS the ports can't tell the outcome from one more cycle of bus latency, and case 18's DONE event is not swept.
- The timing models cover `func` only. The shift constraints are handed off for the chip's own timing.
- The change stage's router judges its own markers only, so a metal-only change is judged by sign-off alone.
- The twelve bench runs take about the 40 s that sign-off's bench rules ask (40.5 s loaded, 21.3 s quiet, 46 s and 48 s in run v03), which the command notes and does not fail.

## Building

The project's sign-off is the installed command `signoff`, which the build needs
with the synthesis, layout, simulation and equivalence tools of
[tools/README.rst](tools/README.rst), OpenROAD, KLayout with its Python module,
Verilator, Python 3 with numpy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` must be a link to a folder outside the checkout, under `/var/cache`.

| Command | Result |
|---|---|
| `make ci` | the test command: locked limits, model tests, bench, coverage and mutants, both revisions through placement, floorplan checks, early sign-off, equivalence, scan shift, unknown-output and lag-queue checks |
| `make all REV=reva` | revision A to GDS and hand-off views in `build/reva/handoff/` (`REV=revb` for revision B) |
| `make signoff` | both revisions to GDS, the whole `signoff run` of each, and the project's own checks of the routed designs and their views |
| `make synth`, `layout`, `cts`, `groute`, `route`, `eco`, `final`, `gds`, `handoff` | single stages, each rerun only when the content of its inputs changes |
| `make check_floorplan_final`, `check_scan`, `check_views`, `model_check`, `clock_report` | floorplan targets of the routed design, scan shift, hand-off views, timing models and clock trees |
| `make metal_eco REV=reva ECO_BASE=<commit> ECO_PATCH=<patch>` | a metal-only change on a released layout rebuilt from its commit and held to its digests, in `build/eco/` |

## Documents

- [doc/plan.rst](doc/plan.rst), the specification with its floorplan and clocking
- [doc/interface.rst](doc/interface.rst), ports, registers and simultaneous requests
- [doc/integration.rst](doc/integration.rst), notes for chip integration and the hand-off views
- [doc/design_review.rst](doc/design_review.rst), review findings and the tests that cover them
- [doc/releases.rst](doc/releases.rst), releases, their build commits, runs and changes
- [runs/index.rst](runs/index.rst), run table and run records
- [tools/README.rst](tools/README.rst), tools, versions and the step each runs
