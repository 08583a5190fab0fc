.. ----------------------------------------------------------------------
.. k05_builder_port_stages.rst
.. Run k05, the builder's tree at 1000 um and the bus port stages
.. ----------------------------------------------------------------------

=====================================================================
Run k05: the builder's own tree at 1000 um, bus clock by port stages
=====================================================================

After run k04 the scripted taps were dropped, and the tree builder again
built the trees from the clock ports, now with buffers up to 1,000 um
apart and without tree balance. The bus clock, whose registers sit beside
its port, was then brought to the core mean by buffer stages between the
port and its tree. Trials ran on revision A's detailed placement, and two
were routed.

1 Buffer distance
=================

On the same placement and on plain placement estimates, the builder's
core tree gave the following figures at the slow corner. Release 1.1's
300 um is run k03's first trial.

============  ======  ===============  =========  ===============
Distance      Levels  Latency (ns)     Skew (ns)  Tree area (um2)
============  ======  ===============  =========  ===============
300 um        14-15   2.211 to 2.306   0.095      n/a
600 um        10      1.576 to 1.720   0.144      n/a
1,000 um      7-8     1.393 to 1.510   0.118      23,409
============  ======  ===============  =========  ===============

At 1,000 um the 256 ingress data registers arrived 0.035 ns after the core
mean and the delay lines' within 0.013 ns, as the builder balances gated
branches against the rest. The bus tree alone arrived at 0.41 ns.

2 Bus port stages
=================

The stages are a buffer at the port and the rest spread along a route out
to a turning point and back to the bus tree's root. The turning point is
moved until the bus mean meets the core mean at the slow and the fast
corner, the larger miss counting, on estimates that follow the extraction
rules. The following table gives the best miss of each arrangement on
revision A's clock stage, with 4,000 um as the longest route tried.

=====================================================  ===========  ===========
Stages                                                 Slow (ns)    Fast (ns)
=====================================================  ===========  ===========
2 buf_16, both at the ends                             -0.406       -0.081
3 buf_16, two at the turning point                     -0.310       -0.040
5 buf_16, four at the turning point                    -0.122       +0.044
6 buf_16, five at the turning point                    -0.064       +0.058
6 buf_16 spread along the route                        -0.178       -0.058
6 buf_8 spread along the route                         -0.011       -0.015
=====================================================  ===========  ===========

Spread along the route, each stage drives a like share of the wire, as
the core's upper levels do, and the bus follows the core over the corners.
Six buf_8 stages were kept. With the tree's own three levels below them
the bus path has nine cells.

3 Routed builds
===============

Two builds were routed before the last stage setting, and the following
table gives their figures from the clock report at the ECO stage and the
floorplan check.

====================================  =================  ===================
Figure                                B, 2 buf_16        A, 6 buf_16 spread
====================================  =================  ===================
Core mean insertion, slow (ns)        1.522              1.500
Core register skew, slow (ns)         0.162              0.347
Cells from ``clk`` to a register      6 to 8             6 to 7
Cells from ``s_axi_aclk``             5                  9
Bus mean less core mean, slow (ns)    -0.397             -0.238
Bus mean less core mean, fast (ns)    -0.075             -0.079
Clock network area (um2)              23,036             23,899
Hold cells                            738                690
Utilization with spares               56.04 %            51.1 %
====================================  =================  ===================

Against release 1.2 (run k01) the mean insertion fell from 2.04 to 2.21 ns
to about 1.5 ns, and the depth from 11 to 14 cells to 8 at most. The clock
network area stayed near release 1.1's (96 to 91 %), so the 75 % target is
missed, and the bus mismatch of these two builds brought hold cells on the
paths between the clocks.

4 Revision B's leaf aim
=======================

With the kept stages, ``make signoff`` of commit 3be4f71 (run c07) built
revision B at 56.10 % with the spares, over the 56 % ceiling, and its
floorplan check failed. Its leaves were buf_2 with 4 to 6 registers each
(1,297 leaves), because a buf_2 leaf of 8 registers missed the 150 ps aim
at the slow corner. A build of B with a 180 ps aim gave the figures in the
following table, and its clocks, slack and electrical checks of the
sign-off command passed (106 ps of clock slew at the typical corner, limit
150 ps). Revision B takes the 180 ps aim, and A keeps 150 ps, where it
routes at 51.1 %.

====================================  ===========  ===========
Figure, revision B                    150 ps       180 ps
====================================  ===========  ===========
Leaf buffers                          1,297        1,193
Clock network area (um2)              23,086       22,921
Core mean insertion, slow (ns)        1.525        1.360
Core register skew, slow (ns)         0.180        0.302
Hold cells                            764          754
Utilization with spares               56.10 %      55.97 %
====================================  ===========  ===========

The skew rises over release 1.3's 0.20 ns target, which is listed, because
the 56 % ceiling is the specification's.

Not measured: the power of the routed builds of this run.
