.. ----------------------------------------------------------------------
.. s03_revb_signoff.rst
.. Whole sign-off run of revision B and how it closed
.. ----------------------------------------------------------------------

=============================================
Run s03: whole sign-off of revision B, passed
=============================================

1 How revision B closed
=======================

Revision B takes the frozen 19-lane netlist into revision A's outline less
a south strip of 20 rows (75.60 um, 8.6 % of revision A's free area), so its
die is 1865.28 x 1258.74 um. It runs through the same scripts with one
settings file, ``flow/revb.mk``, that changes only the die height, the
utilization band of the floorplan check and the sign-off configuration.
Pins, macro rows and the pin-free band are planned in revision A's frame
from the north-west corner, so every pin keeps its place and no pin or macro
sits in the strip. The macros stay on the 6.9 um grid and move south with
the lower edge. Rows, the clock tree and all repairs are built anew.

Three findings of the earlier runs made the difference at 56 %. The delay
channels were sized at 74.42 um between macros with the logic of each
channel held in a placement region (review R6, run r01), so the channels did
not overflow when the free area shrank. The capacity reserve on Metal2 and
Metal3 was lowered at the channel junctions, and revision B needed none
(run r02). The second setup repair after legalizing (run r03) kept the
paths from the ingress register into the delay channels from the legalizer's
long moves.

2 Figures
=========

The following table compares revision B with revision A (run s02). Both
were run with ``--record``, and both ended in SIGNOFF PASS with 29 checks
passed.

==========================================  ============  ============
Figure                                      A (s02)       B (s03)
==========================================  ============  ============
die                                         1865.28 x     1865.28 x
                                            1334.34 um    1258.74 um
utilization (specification's definition)    51.2 %        55.9 %
setup slack, func, slow corner              +1.113 ns     +0.847 ns
hold slack, func, fast corner               +0.048 ns     +0.050 ns
setup slack, shift, slow corner             +26.25 ns     +26.52 ns
clock skew (registers)                      0.316 ns      0.301 ns
mean clock latency                          2.249 ns      2.131 ns
port skew                                   0.108 ns      0.155 ns
static drop, worst rail                     0.099 %       0.077 %
power, workload                             42.9 mW       43.8 mW
DRC markers, router violations              0, 0          0, 0
hold cells at SRAM inputs                   142           125
wire length                                 2.765 m       2.645 m
==========================================  ============  ============

The floorplan check of the routed revision B finds its 442 pins where
revision A has them, measured from the north-west corner. The excerpt of
the report is ``runs/excerpts/s03_revb_signoff.txt``.
