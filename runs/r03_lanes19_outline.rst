.. ----------------------------------------------------------------------
.. r03_lanes19_outline.rst
.. Lane count and outline from measured cell counts and area
.. ----------------------------------------------------------------------

=====================================================
Run r03: lane count and outline from measured figures
=====================================================

1 Lane count
============

The design was synthesized at several lane counts. The sign-off figure
logic_cells (cells without buffers and ties) is listed in the following
table for each.

=====  ===========  ===========  =========
LANES  synth_cells  logic_cells  registers
=====  ===========  ===========  =========
16     31,421       29,878       7,514
18     32,882       31,249       7,834
19     33,721       32,050       7,994
20     34,518       32,860       8,154
24     37,567       35,694       8,794
32     43,510       41,405       10,073
=====  ===========  ===========  =========

Nineteen lanes come nearest the planned 32,000 cells. The bench then
measures 49,366 cycles between two estimates in continuous mode, so the
product with the lane count is 937,954 against the specification's limit of
1,008,000. The pass-boundary scenario of the model vectors was moved so that
every remote lag sits in a spanning pass at 16, 19, 24 and 32 lanes.

2 Outline
=========

The 19-lane netlist was routed in the old outline. Its routed standard-cell
area (fill, decap and tap cells excluded) was 833,771 um2, and the ten
macros with their 10 um halos take 824,813 um2. At 51 % and 1.4:1 this gives
a core of 1855.68 x 1326.78 um (3,866 sites by 351 rows) and a die of
1865.28 x 1334.34 um. Revision B's strip of 9 % of the free area lies
between 20 rows (75.60 um, 8.6 %) and 22 rows (83.16 um, 9.4 %). Twenty rows
were taken because the two are equally near and the smaller keeps the
utilization under 56 %. Revision B's die is 1865.28 x 1258.74 um.

3 Result
========

Both revisions were then built anew in their final outlines. The following
table gives the routed figures.

===============================  ============  ============
Figure                           Revision A    Revision B
===============================  ============  ============
die area                         2.489 mm2     2.348 mm2
standard-cell area, routed       835,027 um2   835,161 um2
utilization, routed              51.0 %        55.8 %
routed WNS, slow, flow           +1.248 ns     +0.939 ns
routed hold, fast, flow          +0.060 ns     +0.057 ns
GRT overflow                     0             0
router DRC markers               0             0
===============================  ============  ============

The placed report of revision A in this outline read -1.256 ns, on the path
from ``u_ingress.grp_valid`` to ``g_delay[4].u_delay.use_ram``. Repair had
met it (+1.148 ns with margin), but legalizing then moved a repair buffer
329 um out of a full delay channel. A second setup repair on the legal
placement now follows, and placed func WNS reads +1.145 ns.
