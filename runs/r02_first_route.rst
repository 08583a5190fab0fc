.. ----------------------------------------------------------------------
.. r02_first_route.rst
.. First clock tree and routing of both revisions, 24 lanes
.. ----------------------------------------------------------------------

=====================================================
Run r02: first clock tree and routing, both revisions
=====================================================

1 Setting
=========

The 24-lane netlist of run r01 was carried through the clock tree, global
and detailed routing, fill and GDS in both outlines, followed by a partial
sign-off run of the checks slack, electrical, clocks, routing and antenna.

2 Failures and causes
=====================

Global routing with the layer adjustments that an earlier IHP design used
(0.65 on Metal2, 0.5 on Metal3, 0.15 above) overflowed by 1,318 tracks where
the delay channels meet the gap between the delay columns. The channel
junctions are at their capacity, so the reserve taken from Metal2 and Metal3
has to be small there.

The delay-line placement regions, kept through the clock stage, made the
legalizer push tree, repair and hold cells past the next macro row. The tree
zig-zagged and hold cells drove 200 um wires into the SRAMs.

The tree builder takes no buffer distance under 151 um, and at 150 um it
built a tree 25 levels deep with 3.5 ns of insertion delay.

The partial sign-off failed electrical on two items.

::

    slew: 6 pins over the limit at the slow corner, worst _33600_/B
          at 2.634 ns against 2.507 ns
    port_buffers: scan_in[2..5] without a buffer

The flow extracts with nominal rules, while sign-off uses maximum RC at the
slow corner, about 11 % more. Repair had also removed eight of the buffers
that scan stitching had put on the scan inputs.

3 Fixes
=======

The tree is built with buffers at most 300 um apart, which gives 13 to 17
levels. The adjustments are now 0.15 on Metal2 and 0.1 on Metal3, halved and then
dropped by the stage where a few edges stay over capacity. The placement
regions are released at the clock stage. Repairs keep 20 % of the slew and
capacitance limits free, and the scan input buffers are kept from removal.

4 Result
========

The following table gives the routed figures of both revisions after the
fixes (flow timing on nominal RC, partial sign-off on its own extraction).

=====================================  ============  ============
Figure                                 Revision A    Revision B
=====================================  ============  ============
GRT overflow                           0             0
router DRC markers                     0             0
antenna violations                     0             0
routed WNS, slow, flow                 +1.442 ns     +1.152 ns
routed hold, fast, flow                +0.033 ns     +0.052 ns
sign-off setup slack                   +1.000 ns     +0.631 ns
sign-off hold slack                    +0.035 ns     +0.052 ns
sign-off clock skew                    0.195 ns      0.310 ns
hold cells in front of SRAM inputs     213           193
SRAM clock advance, slow corner        0.27-0.38 ns  0.27-0.37 ns
=====================================  ============  ============

The partial sign-off then passed slack, electrical, clocks, routing and
antenna on both revisions. DRC, LVS, power and IR were not run.
