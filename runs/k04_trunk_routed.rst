.. ----------------------------------------------------------------------
.. k04_trunk_routed.rst
.. Run k04, the scripted trunk taken to routing in both revisions
.. ----------------------------------------------------------------------

=====================================================
Run k04: the scripted trunk routed in both revisions
=====================================================

The trunk of run k03 with taps no wider than 260 um and pad buffers below
the early taps (commit afc65f1) was taken through ``make all`` in both
revisions, four and six threads, three times with a change between each.
Figures are the flow's clock report at the ECO stage (extracted, maximum
RC at the slow corner), its floorplan check and its last routed timing.

1 Results
=========

The following table gives the three builds of revision A against release
1.2 (run k01). In the first, the local trees below the taps could use
buf_16, in the second only buf_2 to buf_8, and in the third the leaves
only buf_2 and buf_4.

===============================================  ===========  =========  ==========  ==========
Figure, revision A                               Release 1.2  buf_16     no buf_16   leaves 2/4
===============================================  ===========  =========  ==========  ==========
Core mean insertion, slow (ns)                   2.212        1.615      1.567       1.788
Core register skew, slow (ns)                    0.439        0.412      0.473       0.470
Cells from ``clk`` to a register                 14           7 to 10    7 to 10     7 to 12
Cells from ``s_axi_aclk`` to a register          20           13         13          13
Bus mean less core mean, slow (ns)               -0.015       +0.187     +0.268      +0.011
Clock network cell area (um2)                    26,292       48,999     44,883      36,268
Leaf buffer area (um2)                           13,303       28,525     28,292      17,315
Hold cells                                       727          907        941         954
Utilization with spares                          51.5 %       52.9 %     52.7 %      n/a
Setup WNS, slow / hold WNS, fast (ns)            n/a          +1.534     +1.414      n/a
                                                              / +0.073   / +0.079
===============================================  ===========  =========  ==========  ==========

Revision B behaved alike: 1.586, 1.569 and 1.697 ns of mean insertion,
0.467 to 0.566 ns of skew, 47,857, 45,549 and 36,107 um2 of clock network
and 942, 928 and 1,121 hold cells, and 58.2 % and 57.9 % utilization in
the first two builds, far over the 56 % ceiling.

2 Diagnosis
===========

The taps had been balanced within 0.03 ns on placement estimates, yet the
routed tap means spread over 0.42 ns (1.675 to 2.095 ns in the third build
of A). A comparison on the third build's ECO database, in one session a
method, gave the core and bus means below.

==================================================  ==============  =============
Parasitics                                          Core mean (ns)  Bus mean (ns)
==================================================  ==============  =============
extraction at maximum RC (the stage's SPEF)         1.788           1.799
placement estimate with the kit's extraction rules  1.759           1.782
placement estimate from wire values alone           1.993           1.813
==================================================  ==============  =============

The plain estimate reads the core 0.18 ns late on average and up to
0.28 ns at one tap, because most of the core's delay is long wire, while
the pads and the bus tree are mostly cells. Balanced on it, the padded
taps and the bus came out late once extracted, and the skew brought hold
cells that the old tree did not need. With the extraction rules, the
estimate came within 0.04 ns on average (0.036 ns standard deviation per
tap), so the clock stage now estimates that way.

The area came from the trunk's structure. The builder gave most leaves
buf_8 under the tap clocks, where release 1.1's tree had buf_2 and buf_4,
and 71 taps with their own upper levels, 296 pads and 52 gate copies added
about 5,000 um2 above the leaves. Leaves of buf_2 and buf_4 halved the
leaf area, but the clock network stayed 38 % over release 1.1's.

3 Decision
==========

A tree of the builder's own from the ``clk`` port, with buffers up to
1,000 um apart, was tried on the same placement (run k05). It reached the
registers in 7 or 8 cells and 1.46 ns with 0.12 ns of skew on the plain
estimate, with 23,409 um2 of tree, against this trunk's 1.8 to 2.0 ns at
the clock stage. The scripted taps and pads were dropped for it.

The sign-off command's power and clocks checks (``--only power,clocks``)
on the third build gave the following figures against release 1.2's (run
c06). The clock network draws 31 % more than release 1.1's, against the
80 % that release 1.3 aims at.

=========================  ===============  ========  ===============  ========
Figure (mW)                Release 1.2, A   k04, A    Release 1.2, B   k04, B
=========================  ===============  ========  ===============  ========
``power_mw``               42.13            44.87     40.78            44.68
``clock_power_mw``         9.35             12.24     8.46             12.12
``sequential_power_mw``    22.10            22.16     22.09            22.17
=========================  ===============  ========  ===============  ========

Not run: the rest of the sign-off command on these layouts. The first two
builds' power fell with the third's rebuild and was not measured.
