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

Release 1.3 rebuilds both revisions in all layers from release 1.2's RTL
(REVISION 0x03) with new clock trees. The following table gives the
specification's targets against release 1.3's layouts, built by `make signoff`
from a clean checkout of commit 46f4501 (run c10) and again, to the same
digests, of commits d24ec2f (run c11) and 7e9d6d5, whose shift constraints
time `scan_en` (run c13), with the run of each figure.

| Target | Specification | Revision A | Revision B | Runs |
|---|---|---|---|---|
| Clocks, setup, hold | core 115 MHz (8.695 ns), bus 57.5 MHz related to it, setup at 1.08 V 125 C with 5 % OCV and 0.26 ns uncertainty, hold at the fast corner with 50 ps | setup +1.300 ns, hold +0.080 ns, no exception between the clocks | +1.660 ns, +0.032 ns | c10 |
| Ports, slew | ingress 3.5 ns in, egress 4.3 ns out, bus and irq 9.6 ns, data slew 1.263 ns at most | port budgets and electrical checks pass at every corner and mode | pass | c10 |
| Scan shift | 20 MHz on both clock ports, every port 20 ns, setup and hold in every mode | setup +20.432 ns, hold +0.087 ns; from `scan_en` to its 8,165 endpoints setup +20.432 ns, hold +0.195 ns | +21.397 ns, +0.043 ns; from `scan_en` (8,162) +21.397 ns, +0.268 ns | t01, c13 |
| Size, modes | about 32,000 cells, functional and scan shift, full scan, clock gating | 32,063 logic cells at 19 lanes, 16 chains, 7,994 scan flip-flops, 159 clock gates (171 with layout copies) | same netlist (168 with copies) | c04, k06 |
| Outline | about 1.4:1 at 51 % (A), 9 % strip at 56 % at most (B) | 1865.28 x 1334.34 um, 50.87 % with spares | 1865.28 x 1254.96 um, 55.82 % with spares | k06 |
| Layers, DRC, LVS | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, no DRC or LVS error | clean | clean | c10 |
| Latency, estimate | at most 6 cycles, at most 1,008,000 lane-cycles | 5 cycles, 937,954 lane-cycles | same | c10 |
| Timing models | not kinder than the block's sign-off | within 3 ps | within 1 ps | c10 |
| Static IR drop | 3 % per rail, of which the block keeps 2 % | VDD 0.091 %, VSS 0.078 % at 39.6 mW; 0.095 %, 0.100 % at the stress workload's 64.1 mW | VDD 0.065 %, VSS 0.079 %; 0.071 %, 0.099 % at 63.5 mW | c10, g01, c11 |
| Current density | DC average limits of the process specification, section 2.15, at 125 C | worst 14.6 % of its limit (Metal1), vias at most 6.8 % | worst 16.4 % (Metal1), vias at most 6.7 % | g01, c11 |

Release 1.3's own targets are given against release 1.2 (run k01) in the
next table. Figures are those of the routed trees, from the flow's clock
report and sign-off's power check (runs k06 and c10 read the same layouts).

| Figure | Release 1.2 | Target | Revision A | Revision B |
|---|---|---|---|---|
| Cells from `clk` to a register | 14 / 11-13 | at most 10 | 7 to 9 | 6 to 9 |
| Mean core insertion delay, slow | 2.212 / 2.043 ns | at most 1.6 ns | 1.839 ns, missed | 1.864 ns, missed |
| Register skew of `clk`, slow | 0.439 / 0.381 ns | at most 0.20 ns | 0.263 ns, missed | 0.488 ns, missed |
| Cells from `s_axi_aclk` to a register | 20 / 18 | at most 10 | 10 | 10 |
| Bus less core mean, slow and fast | -0.015, +0.030 / -0.091, +0.007 ns | within 0.10 ns | -0.041, -0.002 ns | -0.042, -0.005 ns |
| Clock network area | 26,292 / 23,896 um2 | at most 75 % of release 1.1's | 18,198 um2 (69 %) | 17,990 um2 (75.3 %), missed |
| Hold cells | 727 / 513 | fewer | 1,039, missed | 993, missed |
| `clock_power_mw` | 9.35 / 8.46 mW | at most 80 % | 7.17 mW (77 %) | 6.70 mW (79 %) |
| `power_mw` | 42.13 / 40.78 mW | at most 96 % | 39.60 mW (94 %) | 39.05 mW (95.8 %) |
| Utilization with spares | 51.5 / 55.99 % | A 51.2 %, B 55.7 % at most | 50.87 % | 55.82 %, missed |

## Status

Release 1.3 (build commit 46f4501) is signed off in both revisions. `make
signoff RELEASE=1` from a clean checkout (run c10) gave SIGNOFF PASS for A and
B under the release bars, both power goals of each met, and all 18 own checks
passed. The last run is `make signoff RELEASE=1` from a clean checkout of
commit 7e9d6d5, whose shift constraints leave `scan_en` free so that its
transition between shift and capture is timed (run c13): the same layouts
(equal digests), SIGNOFF PASS for A and B under the release bars, and all 22
own checks passed, the current-density check of both revisions included. The
revision-code change 0x03 to 0x04 was made on both revisions' layouts with the
metal-only stage, proved equivalent and signed off whole under the release
bars, `[frozen]` passed and no cell added, moved or resized (runs e03 and e04);
its timing passed again with the present shift constraints (run c12's record).
The supply grids of both revisions stay within every current-density limit at
the workload's and a stress workload's currents (run g01, [grid
picture](runs/reva_grid.png)), so release 1.3's layouts stand, and the analysis
joins their hand-off. Release 1.2 (build commit d488991) stays signed off, and
every release is rebuilt from its build commit ([Fumaria-SDC
Releases](doc/releases.rst)).

The following items are open.

- The missed insertion delay, skew, hold, clock area and utilization targets above stand in `signoff/pending` with their best figures and causes, and `make check_targets` holds them to the routed layouts.
- Mutants 104 and 107 of `fsdc_lag_engine.sv` survive the bench and change nothing at the ports or in a register read. `make check_lag_queues` checks the queue facts that both rest on.
- For the same-cycle cases 1 and 18 at IRQ_STATUS the ports can't tell the outcome from one more cycle of bus latency, and case 18's DONE event is not swept.
- The timing models cover `func` only. The shift constraints are handed off for the chip's own timing.
- The change stage's router judges its own markers only, so a metal-only change is judged by sign-off alone.
- Current density is judged against the process specification's DC average limits only. It states no AC (RMS or peak) limit, so the clock nets' current is not checked.
- The bus slave takes a read whose `s_axi_arready` is already high even if a write is offered in that cycle, and serves the write after it. The interface notes now say so, but the testbench's bus monitor still holds the stricter rule, which its twelve runs never reach, so the stress run pauses its reads while it writes.

## Building

The project's sign-off is the installed command `signoff`, which the build needs
with the synthesis, layout, simulation and equivalence tools of
[tools/README.rst](tools/README.rst), OpenROAD, KLayout with its Python module,
Verilator, Python 3 with numpy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` must be a link to a folder outside the checkout, under `/var/cache`.

| Command | Result |
|---|---|
| `make ci` | the test command: locked limits, model, target-check and current-density check tests, bench, coverage and mutants, both revisions through placement, floorplan checks, early sign-off, equivalence, scan shift, unknown-output and lag-queue checks |
| `make all REV=reva` | revision A to GDS and hand-off views in `build/reva/handoff/` (`REV=revb` for revision B) |
| `make signoff` | both revisions to GDS, the whole `signoff run` of each, and the project's own checks of the routed designs and their views (`RELEASE=1` applies the release bars) |
| `make synth`, `layout`, `cts`, `groute`, `route`, `eco`, `final`, `gds`, `handoff` | single stages, each rerun only when the content of its inputs changes |
| `make check_floorplan_final`, `check_targets`, `check_scan`, `check_views`, `model_check`, `clock_report`, `clock_picture` | floorplan and release targets of the routed design, scan shift, hand-off views, timing models and clock trees |
| `make em_stress`, `check_em`, `grid_picture` | power and IR at the stress workload, current density of the supply grid at the workload's and the stress currents, and the grid picture |
| `make metal_eco REV=reva ECO_PATCH=<patch>` | a metal-only change on release 1.3's layout, held to its digests, in `build/eco/` (`ECO_BASE=<commit>` rebuilds another release as the base) |

## Documents

- [doc/plan.rst](doc/plan.rst), the specification with its floorplan and clocking
- [doc/interface.rst](doc/interface.rst), ports, registers and simultaneous requests
- [doc/integration.rst](doc/integration.rst), notes for chip integration and the hand-off views
- [doc/design_review.rst](doc/design_review.rst), review findings and the tests that cover them
- [doc/releases.rst](doc/releases.rst), releases, their build commits, runs and changes
- [runs/index.rst](runs/index.rst), run table and run records
- [tools/README.rst](tools/README.rst), tools, versions and the step each runs
