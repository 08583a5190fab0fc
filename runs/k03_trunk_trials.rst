.. ----------------------------------------------------------------------
.. k03_trunk_trials.rst
.. Run k03, scripted trunk trials at the clock stage
.. ----------------------------------------------------------------------

=============================================
Run k03: scripted trunk trials at the clock stage
=============================================

These trials took revision A's detailed placement of run k02 (release
1.2's RTL) through the clock stage only, four threads each, and judged the
trees on placement estimates at the slow corner. Figures are register
clock pins of ``clk`` from the clock report, and tap figures from the
stage's own trunk report (``reports/clock_trunk.txt``).

1 Stock tree without tree balance
=================================

Release 1.1's tree builder reported that it ended the core tree up to
1,692 ps later than it could, to spare hold cells (CTS-0957). Built again
with ``-no_tree_balance``, the core tree still had 14 to 15 levels and
2.211 to 2.306 ns of latency, while the bus tree fell from 20 levels to 3
(0.46 ns). The depth of the core tree, not the balance between the trees,
sets its 2.2 ns, so the trunk was rebuilt by script.

2 Matched trunk, 16 taps
========================

A root buffer at the ``clk`` pin, eight branch buffers and 16 taps, all
``sg13g2_buf_16``. Taps were paired, and each branch was placed where the
Manhattan paths from the root to both of its taps equal a common length
(1,832 um, set by the ingress pair). Gates whose registers spread over
600 um were copied once per 32 registers (20 gates, the ingress data gate
into eight parts). The following table gives the register latency of each
way of building the local trees.

===============================================  ========  =========  ========  =========
Local trees                                      Min (ns)  Mean (ns)  Max (ns)  Skew (ns)
===============================================  ========  =========  ========  =========
``-clk_nets`` on tap and gated nets, one call     1.146     1.830      2.349     1.203
gated nets first, then the tap nets               1.427     1.816      2.543     1.116
each tap a clock of its own, no ``-clk_nets``     1.427     1.834      2.382     0.955
same, ``-max_skew 0.08``                          1.427     1.834      2.382     0.955
===============================================  ========  =========  ========  =========

``repair_clock_tree -no_timing -max_skew 0.15`` changed no cell. With each
tap a clock of its own, the taps arrived within 0.925 to 1.047 ns and the
registers under each tap within 0.083 ns of each other, gated and free
alike. The skew lies between the taps: the local trees took 0.39 to
1.40 ns, by the size and spread of the tap's group. The trunk itself costs
about 0.65 ns from the root to the branches, because one root net carries
all of the detour wire of the matched paths.

3 Taps balanced by pad buffers
==============================

Each tap stayed a clock of its own, and the branches were placed for short
paths with their taps' path lengths close (path length weighted by half).
After the tree, each early tap got pad buffers below it, one at a time as
measured, up to the latest tap's mean. The number of taps decides the
latest tap, as the following table shows.

=====================================================  ====  ===============  =============
Taps                                                   Taps  Latest tap (ns)  Padded mean (ns)
=====================================================  ====  ===============  =============
22, by group counts                                    22    2.208            2.214
group counts raised until no cluster reaches 260 um    44    1.819            1.807
same with 330 um, reset stages to the nearest tap      53    2.506            2.492
=====================================================  ====  ===============  =============

With 22 taps the register file's tap (298 registers) needed 112 buffers,
nine levels and 11,932 um of wire below it, because its gate copies and
registers lay apart. At 330 um one delay-channel tap (260 registers) took
1.39 ns below the tap, as the channel between the SRAM rows leaves its
tree little room. The 260 um setting was kept and taken to routing in
run k04.

Not measured: these trials were not routed, and their area and power were
not taken.
