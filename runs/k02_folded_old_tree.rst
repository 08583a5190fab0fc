.. ----------------------------------------------------------------------
.. k02_folded_old_tree.rst
.. Run k02, release 1.2's RTL with release 1.1's clock stage
.. ----------------------------------------------------------------------

==============================================================
Run k02: release 1.2's RTL in all layers, release 1.1's tree
==============================================================

Release 1.2's change was folded into the sources (commit 087d6ee), so the
synthesized netlist now holds the ``test_mode`` gating of the ten SRAMs in
its own cells. Its netlist is the same file as that of run c06's changed
copy (md5 47c58d80). Both revisions were taken through ``make all`` with
release 1.1's clock stage unchanged, four threads each, side by side, to
see what an all-layer build of release 1.2 costs before the clock trees
are rebuilt.

Result
======

Revision B's routed utilization rises to 56.30 % with the spares, over the
56.0 % ceiling, and the floorplan check fails on it. The following lines
are from ``make check_floorplan_final``.

.. code-block:: text

   A  PASS utilization: 51.5 % (842649 um2 of 43042 cells over 1637266 um2 free), band 48 to 54 %
   B  PASS utilization: 56.3 % (838808 um2 of 42781 cells over 1489962 um2 free), band 53 to 59 %
   B  FAIL utilization_ceiling: 56.30 % with 528 spare cells (5926 um2) counted, 55.90 % without, ceiling 56 %

The following table compares the flow's own figures with release 1.2's
layouts (utilization from run c04, clock figures from run k01, hold cells
from the clock stage reports of run c06). Timing is that of the last
routed stage at nominal RC, insertion delay that of the clock report at
the ECO stage.

=====================================  ==============  ==============  ==============  ==============
Figure                                 A, release 1.2  A, k02          B, release 1.2  B, k02
=====================================  ==============  ==============  ==============  ==============
Utilization with spares                51.5 %          51.5 %          55.99 %         56.30 %
Setup WNS, slow corner (ns)            n/a             +1.496          n/a             +1.481
Hold WNS, fast corner (ns)             n/a             +0.053          n/a             +0.091
Core mean insertion, slow (ns)         2.212           2.225           2.043           1.958
Core register skew, slow (ns)          0.439           0.296           0.381           0.383
Bus mean less core mean, slow (ns)     -0.015          -0.226          -0.091          -0.592
Hold cells of the clock stage          303             342             335             320
=====================================  ==============  ==============  ==============  ==============

Diagnosis
=========

The gating adds about 100 cells, which B has no room for. The tree builder
also no longer matches the bus clock to the core clock in this build: the
bus tree of B arrives 0.59 ns before the core mean at the slow corner,
against 0.09 ns in release 1.1. Both follow from the tree as the builder
makes it, 14 levels from the ``clk`` pin with a chain for the bus clock,
and motivate the rebuilt trunk of runs k03 and k04.

Not measured: the sign-off command was not run on these layouts, and no
power figure was taken.
