.. ----------------------------------------------------------------------
.. s04_revb_signoff.rst
.. Whole sign-off of revision B at its full strip, and how it closed
.. ----------------------------------------------------------------------

==================================================
Run s04: whole sign-off of revision B, passed
==================================================

1 How revision B closed
=======================

Revision B takes the frozen 19-lane netlist into revision A's outline less
a south strip of 21 rows (79.38 um, 9.0 % of revision A's free area), so its
die is 1865.28 x 1254.96 um (2,340,833 um2) against the locked goal of
2,341,600 um2. It runs through the same scripts with one settings file,
``flow/revb.mk``, that changes only the die height, the utilization band of
the floorplan check and the sign-off configuration. Pins, macro rows and the
pin-free band are planned in revision A's frame from the north-west corner,
so every pin keeps its place and no pin or macro sits in the strip. The
macros stay on the 6.9 um grid and move south by 75.90 um. Rows, the clock
tree and all repairs are built anew.

Four findings of the earlier runs made the difference at 56 %. The delay
channels were sized at 74.42 um between macros with the logic of each
channel held in a placement region (review R6, run r01), so the channels did
not overflow when the free area shrank. The capacity reserve on Metal2 and
Metal3 was lowered at the channel junctions, and revision B needed none
(run r02). The second setup repair after legalizing (run r03) kept the
paths from the ingress register into the delay channels from the
legalizer's long moves. At the full strip the clock tree leaves and the
setup repair of the scan enable were cut down (run r04), which took the
routed utilization from 56.2 % to 55.5 %.

2 Figures
=========

The run ended in SIGNOFF PASS with 29 checks passed, at commit 41425bd with
``--record``. The following table compares it with run s03 (20 rows) and
with revision A (run s05).

==========================================  ============  ============  ============
Figure                                      B, 20 rows    B, 21 rows    A
                                            (s03)         (s04)         (s05)
==========================================  ============  ============  ============
die                                         1865.28 x     1865.28 x     1865.28 x
                                            1258.74 um    1254.96 um    1334.34 um
die area (goal 2,341,600 um2 for B)         2,347,903     2,340,833     2,488,918
standard-cell area                          836,897 um2   827,423 um2   829,725 um2
utilization (specification's definition)    55.9 %        55.5 %        50.7 %
setup slack, func, slow corner              +0.847 ns     +0.580 ns     +1.232 ns
hold slack, func, fast corner               +0.050 ns     +0.073 ns     +0.053 ns
setup slack, shift, slow corner             +26.52 ns     +26.23 ns     +26.54 ns
clock skew (registers)                      0.301 ns      0.292 ns      0.321 ns
clock slew at the registers                 n/a           96 ps         96 ps
port skew                                   0.155 ns      0.072 ns      0.061 ns
static drop, worst rail                     0.077 %       0.081 %       0.082 %
power, workload                             43.8 mW       41.5 mW       42.5 mW
hold cells at SRAM inputs                   125           148           127
wire length                                 2.645 m       2.686 m       2.752 m
DRC markers, LVS                            0, clean      0, clean      0, clean
==========================================  ============  ============  ============

The worst setup path runs from the bypass select of delay line 2 into the
combiner's partial sum, through small cells that drive long wires at maximum
RC (run r04, section 4). The four surviving mutants of the bench are the same
as in run s03 (the README lists them). The routed floorplan check finds the
442 pins where revision A has them, measured from the north-west corner, and
the hand-off views' read-back check finds revision B's LEF pins equal to
revision A's.

The excerpt of the report is ``runs/excerpts/s04_revb_signoff.txt``.
