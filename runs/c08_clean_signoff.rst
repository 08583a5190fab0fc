.. ----------------------------------------------------------------------
.. c08_clean_signoff.rst
.. Run c08, make signoff of release 1.3's first candidate
.. ----------------------------------------------------------------------

======================================================================
Run c08: ``make signoff`` of release 1.3's candidate, commit 7f33d89
======================================================================

``make signoff`` ran from a clean clone of commit 7f33d89 with an empty
build folder and six threads, from 23:38 to 01:48. It built both revisions
with the clock stage of run k05, ran the whole ``signoff run`` of each and
the project's own checks. The run before it, c07 of commit 3be4f71, was
stopped during revision A's sign-off, after its electrical check had
failed on one data pin (1.265 ns against 1.263 ns, excerpt
``c07_reva_signoff_partial.txt``) and revision B had routed at 56.10 %.
Both causes were mended in 7f33d89 (runs k05, and the ECO stage's 1.24 ns
slew limit).

1 Result
========

Every check of the sign-off command passed in both revisions except
``record``, so the verdict is SIGNOFF FAIL and release 1.3 is not signed
off. The record holds release 1.0's figures in ``runs/signoff.csv``, and
the new trees moved them by more than its 2 %:

.. code-block:: text

   A  FAIL  record  32 of 34 items passed
           fail power_mw: 40.77, recorded as 42.505 (within 0.85)
           fail wire_length_um: 2.7892e+06, recorded as 2.8775e+06 (within 5.76e+04)
   B  FAIL  record  33 of 34 items passed
           fail setup_slack_ns: 1.2554, recorded as 1.5321 (within 0.174)

The figures must be recorded again with ``signoff run --record`` and the
file committed before the next ``make signoff``. The project's own checks
gave ``signoff: 13 passed, 3 failed``: the two sign-offs, and revision A's
model check, in which 15 of 4,812 port figures of the fast corner's model
are kinder than the block by 6 ps against the 5 ps tolerance (ingress hold
and egress clock-to-output). The floorplan, scan shift, clock report and
view checks of both revisions passed.

2 Figures
=========

The following table gives the section 4 figures of release 1.3 against
release 1.2 (runs c06 and k01). Sign-off figures are the command's, the
others the flow's clock report at the ECO stage and the floorplan check.

==========================================  ===============  ===============  ===============  ===============
Figure                                      A, release 1.2   A, c08           B, release 1.2   B, c08
==========================================  ===============  ===============  ===============  ===============
Cells from ``clk`` to a register            14               6 to 7           11 to 13         7 to 8
Mean core insertion, slow (ns)              2.212            1.502            2.043            1.360
Core register skew, slow (ns)               0.439            0.347            0.381            0.302
Cells from ``s_axi_aclk`` to a register     20               9                18               9
Bus less core mean, slow / fast (ns)        -0.015 / +0.030  -0.051 / -0.044  -0.091 / +0.007  +0.055 / +0.015
Clock network cell area (um2)               26,292           23,769 (90 %)    23,896           22,921 (96 %)
Hold cells                                  727              698              513              754
``clock_power_mw``                          9.35             8.31 (89 %)      8.46             8.37 (99 %)
``power_mw``                                42.13            40.77 (96.8 %)   40.78            40.74 (99.9 %)
Utilization with spares                     51.5 %           51.1 %           55.99 %          55.97 %
Setup / hold slack, sign-off (ns)           +1.127 / +0.080  +1.366 / +0.064  +1.568 / +0.065  +1.255 / +0.081
==========================================  ===============  ===============  ===============  ===============

Met: depth of both clocks, mean insertion, the bus match at both corners,
A's utilization, and fewer hold cells in A. Missed: skew (A 0.347, B 0.302
against 0.20), clock network area and clock power (75 % and 80 % aimed),
total power (A 40.77 against 40.4, B 40.74 against 39.1 mW), B's
utilization (55.97 % against 55.7 %), and B's hold cells. The skew of A is
the delay block's lower channel, whose clock routes run longer than the
clock stage estimates (specification section 7.6), and B's is the larger
leaf clusters that bring it under the 56 % ceiling (run k05).

3 Revision-code change on the candidate
=======================================

The metal-only stage rebuilt revision A in the working checkout and found
its final DEF and GDS equal to c08's digests (``eco/release_1.3.digests``).
It then made the revision-code change 0x03 to 0x04 with three tie joins
and no spare, routing 5 nets on Metal1 to Metal4 with no router marker and
no change of slack. Its own equivalence proof of the changed netlist ended
INCONCLUSIVE (exit 2): the prover found no partner for the clock gate
copies of the clock stage. Two variants of the job, with copies allowed or
gates read as enables and both resets named, did not finish in 25 minutes.
The sign-off command's ``equiv`` check proves the same copies in c08. The
change was not signed off, and revision B's change was not made.

Not run: ``--release``, the whole sign-off of the change, and the Liberty
latencies' comparison beyond the model check above.
