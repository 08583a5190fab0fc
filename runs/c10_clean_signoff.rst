.. ----------------------------------------------------------------------
.. c10_clean_signoff.rst
.. Run c10, make signoff of release 1.3 with the release bars
.. ----------------------------------------------------------------------

===================================================================
Run c10: ``make signoff RELEASE=1`` of release 1.3, commit 46f4501
===================================================================

``make signoff RELEASE=1`` ran from a clean clone of commit 46f4501 with an
empty build folder and six threads, from 07:29 to 08:30. It built both
revisions with run k06's final clock stage (revision B with trial 5a's
tree, which meets its power goals), ran the whole ``signoff run
--release`` of each and the project's own checks. The final DEF and GDS of
both revisions equal the digests in ``eco/release_1.3.digests``. A first
run of the same commit stopped when the machine's disk filled during
revision B's sign-off, after A had passed again; it was stopped, space was
freed, and this run started again from an empty build folder.

1 Result
========

Both revisions ended in SIGNOFF PASS under the release bars, with every
check passed, their power goals and ``record`` included. The project's own
checks gave ``signoff: 18 passed, 0 failed``: both sign-offs, and the
floorplan, scan shift, clock report, target, view and model checks of both
revisions, and the unknown-output and lag-queue checks. The target check
passed A with three listed misses and B with five. The timing models came
within 3 ps (A) and 1 ps (B) of the block at every port and corner. The
whole sign-offs took 29 and 28 minutes at six cores.

.. code-block:: text

   A  SIGNOFF PASS fumaria_sdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   B  SIGNOFF PASS fumaria_sdc_revb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The excerpts are ``c10_reva_signoff.txt``, ``c10_revb_signoff.txt`` and
``c10_own_checks.txt``.

2 Figures
=========

The following table gives the section 4 figures of release 1.3 against
release 1.2 (runs c06 and k01). Sign-off figures are the command's, the
others the flow's clock report at the ECO stage and the floorplan check,
which read the same layouts in run k06.

==========================================  ===============  ===============  ===============  ===============
Figure                                      A, release 1.2   A, c10           B, release 1.2   B, c10
==========================================  ===============  ===============  ===============  ===============
Cells from ``clk`` to a register            14               7 to 9           11 to 13         6 to 9
Mean core insertion, slow (ns)              2.212            1.839            2.043            1.864
Core register skew, slow (ns)               0.439            0.263            0.381            0.488
Cells from ``s_axi_aclk`` to a register     20               10               18               10
Bus less core mean, slow / fast (ns)        -0.015 / +0.030  -0.041 / -0.002  -0.091 / +0.007  -0.042 / -0.005
Clock network cell area (um2)               26,292           18,198 (69 %)    23,896           17,990 (75.3 %)
Hold cells                                  727              1,039            513              993
``clock_power_mw``                          9.35             7.17 (77 %)      8.46             6.70 (79 %)
``power_mw``                                42.13            39.60 (94.0 %)   40.78            39.05 (95.8 %)
Utilization with spares                     51.5 %           50.87 %          55.99 %          55.82 %
Setup / hold slack, sign-off (ns)           +1.127 / +0.080  +1.300 / +0.080  +1.568 / +0.065  +1.660 / +0.032
==========================================  ===============  ===============  ===============  ===============

Met in both revisions: the depth of both clocks, the bus match at both
corners and both power goals, and in A the clock area and utilization.
Missed: insertion delay and skew in both, hold cells in both, and B's
clock area (by 68 um2) and utilization (55.82 % against 55.7 %). Each miss
stands in ``signoff/pending`` with its best figure and cause (run k06).
The trees are drawn in reva_clock.png and revb_clock.png.

Not run here: the revision-code change on these layouts, which is runs
e03 (A) and e04 (B).
