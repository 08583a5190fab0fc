.. ----------------------------------------------------------------------
.. s05_reva_signoff.rst
.. Whole sign-off of revision A after the area recovery
.. ----------------------------------------------------------------------

=============================================
Run s05: whole sign-off of revision A, passed
=============================================

Revision A was rebuilt with the clock tree, repair and extraction changes of
run r04 in its frozen outline of 1865.28 x 1334.34 um, and the whole sign-off
ran with ``--record`` at commit 41425bd. It ended in SIGNOFF PASS with 29
checks passed. The following table compares it with run s02, the sign-off of
revision A before the changes.

==========================================  ============  ============
Figure                                      A (s02)       A (s05)
==========================================  ============  ============
standard-cell area                          838,975 um2   829,725 um2
utilization (specification's definition)    51.2 %        50.7 %
setup slack, func, slow corner              +1.113 ns     +1.232 ns
hold slack, func, fast corner               +0.048 ns     +0.053 ns
setup slack, shift, slow corner             +26.25 ns     +26.54 ns
clock skew (registers)                      0.316 ns      0.321 ns
mean clock latency                          2.249 ns      1.868 ns
port skew                                   0.108 ns      0.061 ns
static drop, worst rail                     0.099 %       0.082 %
power, workload                             42.9 mW       42.5 mW
hold cells at SRAM inputs                   142           127
wire length                                 2.765 m       2.752 m
DRC markers, LVS                            0, clean      0, clean
==========================================  ============  ============

Utilization falls below the 51 % at which the outline was sized, because
the outline stays frozen with the RTL while the clock tree became smaller.
The four surviving mutants are those of run s04. The excerpt of the report
is ``runs/excerpts/s05_reva_signoff.txt``.
