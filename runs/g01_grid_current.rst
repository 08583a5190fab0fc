.. ----------------------------------------------------------------------
.. g01_grid_current.rst
.. Run g01, current density of release 1.3's supply grid
.. ----------------------------------------------------------------------

====================================================
Run g01: current density of release 1.3's power grid
====================================================

The supply grids of both revisions of release 1.3 were judged for current
density on the final layouts of run c10, whose DEF and GDS equal
``eco/release_1.3.digests`` (checked again before the run). The grid itself
is described in Fumaria-SDC Design Specification, section 7.7.

1 Runs
======

Four runs of the sign-off command gave the segment currents, each with its
own output folder, on 2026-12-25.

===========  ===  ========  ========================================  ==========  ======
Folder       Rev  Currents  Command                                   Power (mW)  Time
===========  ===  ========  ========================================  ==========  ======
ir_reva      A    workload  ``signoff run ... --only ir``             39.60       13 min
ir_revb      B    workload  ``signoff run ... --only ir``             39.05       13 min
stress_reva  A    stress    ``make em_stress`` (``--only power,ir``)  64.08       27 min
stress_revb  B    stress    ``make em_stress`` (``--only power,ir``)  63.49       27 min
===========  ===  ========  ========================================  ==========  ======

The workload runs read the sign-off configurations of run c10 and gave its
drops again, to the microvolt. The stress runs read
``signoff/fumaria_sdc_stress.toml`` and ``fumaria_sdc_revb_stress.toml``,
which take the power check's activity from the testbench's stress run
(``+test=stress``) between its ``stress_from_ns`` and ``stress_to_ns``
(16.1 us to 1,304.0 us of a 1,307.3 us run). The power check passed its own
rules in both (every pin annotated, ``clk`` at the signed-off period). All
currents are the typical corner's (1.2 V, 25 C) and none is scaled. The
check then ran as ``make check_em`` on each revision with these folders.

.. code-block:: text

   A  PASS  power   4 of 4 items passed, 640 s
            note: activity is counted from 16092 to 1.30398e+06 ns of the run's 1.3073e+06
      PASS  ir      2 of 2 items passed, 966 s
      figures: power_mw=64.076
   A  workload  VSS  252058 segments, 252058 judged; 33.000 mA drawn, 32.996 mA through 320 feed points
   A  stress    VDD  255889 segments, 255889 judged; 53.417 mA drawn, 53.397 mA through 350 feed points
   check_em: PASS   (both revisions)

The excerpts are ``g01_ir.txt`` (the runs' IR reports), ``g01_reva_em.txt``
and ``g01_revb_em.txt`` (the check) and ``g01_reva_pins.csv`` and
``g01_revb_pins.csv`` (the current of each supply pin).

2 Result
========

Every segment of both nets was matched to a drawn shape and judged, and
every item of both revisions is within its limit at both currents. The
feed points carry the current that the cells draw to within 0.1 %. The
worst density of each layer is given in the following table, in percent of
its limit, for each revision (A, B), current (wl for the workload's, st for
the stress run's) and net.

=========  ========  ========  ========  ========  ========  ========  ========  ========  ========
Layer      Limit     A wl VDD  A wl VSS  A st VDD  A st VSS  B wl VDD  B wl VSS  B st VDD  B st VSS
=========  ========  ========  ========  ========  ========  ========  ========  ========  ========
Metal1     1 mA/um   13.1      13.9      13.9      14.6      16.4      11.6      15.6      12.0
Via1       0.4 mA    2.1       1.9       2.1       2.7       2.0       1.9       2.1       2.5
Via2       0.4 mA    2.1       1.9       2.1       2.7       2.0       1.9       2.1       2.5
Via3       0.4 mA    2.1       1.9       2.1       2.7       2.0       1.9       2.1       2.5
Metal4     2 mA/um   0.4       0.4       2.1       1.7       0.4       0.4       2.0       1.7
Via4       0.4 mA    2.1       1.9       2.1       2.7       2.0       1.9       2.1       2.5
Metal5     2 mA/um   0.9       0.7       3.8       2.9       1.0       0.8       3.8       2.9
TopVia1    1.4 mA    1.6       1.4       6.8       5.3       1.6       1.4       6.7       5.4
TopMetal1  15 mA/um  0.5       0.5       0.6       0.6       0.5       0.5       0.8       0.8
=========  ========  ========  ========  ========  ========  ========  ========  ========  ========

The place, current, width or cut count of each worst item is in the
check's excerpts. Via1 to Via4 have the same worst figure in each column,
since the stacks carry one current through all four levels. The grid has no Metal2 or
Metal3 wire of its own. The highest Metal1 figures lie on segments that
join a cell's own pin node, which the check judges at the cell's pin shape
(0.26 um) and not at the 0.44 um rail, so they overstate the rail. The
highest rail segment proper is 13.9 % (A, VDD, stress, at 1035.9, 567.0 um),
and B's rails reach 10.6 %.

The stress case raised the SRAM grid the most: the Metal5 macro grid went
from 0.9 % to 3.8 %, the TopVia1 arrays over the SRAMs from 1.6 % to
6.8 %, and the SRAM supply pins from 0.4 % to 2.1 %, because every delay
line is read or written on every cycle. The standard-cell grid moved little
(Metal1 13.1 % to 13.9 % in A's VDD), as the logic's activity rose less.

The ten highest places of revision A at the stress currents are marked in
``reva_grid.png`` (``make run_grid_picture REV=reva``). All are Metal1
segments between 10.9 % and 14.6 % of the limit. Three of them (2, 3 and 5)
lie on one VDD rail at y = 567 um, from 1037 to 1106 um.

.. image:: reva_grid.png

3 Temperature and AC limits
===========================

The process specification gives its limits for 11 years at 105 C
(measurement condition A.v of SG13G2 Process Specification, section 2.15)
and no scaling to other temperatures, so the block at 125 C is held to them
as stated. The worst item uses 16.4 % of its limit, so a derating for the
higher temperature would have to cut the limits by more than a factor of
six to reach it. Neither the process specification nor the layout rules
state an AC (RMS or peak) limit, so the clock nets were not checked, and
the item is written down as not checked in the integration notes, section
8.

4 Supply pins
=============

The current of each TopMetal1 strap and of its busiest feed point is given
in Fumaria-SDC Integration Notes, section 5.4. At the stress currents no
pin carries more than 2.84 mA (B, VSS at 1643.8 um) and no feed point more
than 0.45 mA.

5 Checks of the check
=====================

``tests/em`` (11 cases, in ``make ci``) runs the check on a made-up grid and
sees it pass, and fail on a rail over its limit, a via array with too few
cuts, a stress scale that pushes a rail over, a missing current file, an
unparsed line, a net with no segments, a layer without a limit, a segment
off the layout, an IR log without its report and feed points that don't
carry the net. On revision A's workload currents, a first version of the
check matched via arrays by both node positions and left 1,465 Via1, 696
TopVia1 and 77 Via4 segments unmatched, because the analysis puts a via's
lower node on the nearest rail node, and 1,544 Metal4 segments of the SRAM
supply pins had no shape, because the SRAM pins' names were misread. An
unmatched segment fails the check, and it passed only once every segment
was judged.

Not run here: the whole sign-off, which is run c11, and any AC check.
