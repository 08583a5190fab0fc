.. ----------------------------------------------------------------------
.. c09_clean_signoff.rst
.. Run c09, make signoff of release 1.3 with the release bars
.. ----------------------------------------------------------------------

===================================================================
Run c09: ``make signoff RELEASE=1`` of release 1.3, commit 40a20c8
===================================================================

``make signoff RELEASE=1`` ran from a clean clone of commit 40a20c8 with an
empty build folder and six threads, from 04:11 to 05:23. It built both
revisions with run k06's final clock stage, ran the whole ``signoff run
--release`` of each and the project's own checks. The final DEF and GDS of
both revisions equal the digests in ``eco/release_1.3.digests``, which the
working build of the same layout sources gave. The excerpts are
``c09_reva_signoff.txt``, ``c09_revb_signoff.txt`` and
``c09_own_checks.txt``.

1 Result
========

Revision A ended in SIGNOFF PASS under the release bars, with every check
passed, its power goals included (``power_mw`` 39.60 against 40.4,
``clock_power_mw`` 7.17 against 7.48) and ``record`` within 2 % of the
figures recorded from run k06. Revision B passed 29 checks, ``record``
included, and failed ``goals`` on its two power goals alone, which stand
as open items in ``signoff/pending``. Without the release bars that would
be SIGNOFF OPEN, and under them it is SIGNOFF FAIL, so revision B of
release 1.3 is not signed off.

.. code-block:: text

   A  SIGNOFF PASS fumaria_sdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   B  FAIL  goals        4 of 6 items passed
           fail power_mw: 39.884 (at most 39.1) [open: ...]
           fail clock_power_mw: 7.5044 (at most 6.77) [open: ...]
      SIGNOFF FAIL fumaria_sdc_revb (not signed off): 29 passed; failed: goals

The project's own checks gave ``signoff: 17 passed, 1 failed``, the one
being B's sign-off step. The floorplan, scan shift, clock report, target,
view and model checks of both revisions passed, and so did the
unknown-output and lag-queue checks. The target check passed A with three
listed misses and B with five. The timing models came within 3 ps of the
block at every port and corner (2 ps at the fast corner), against the
6 ps of run c08. The whole sign-offs took 31 and 34 minutes at six cores.

2 Figures
=========

The layouts are those of run k06's final trees, so the section 4 figures
are those of its record, given here against release 1.2 (runs c06 and
k01).

==========================================  ===============  ===============  ===============  ===============
Figure                                      A, release 1.2   A, c09           B, release 1.2   B, c09
==========================================  ===============  ===============  ===============  ===============
Cells from ``clk`` to a register            14               7 to 9           11 to 13         7 to 10
Mean core insertion, slow (ns)              2.212            1.839            2.043            1.609
Core register skew, slow (ns)               0.439            0.263            0.381            0.230
Cells from ``s_axi_aclk`` to a register     20               10               18               9
Bus less core mean, slow / fast (ns)        -0.015 / +0.030  -0.041 / -0.002  -0.091 / +0.007  +0.021 / +0.008
Clock network cell area (um2)               26,292           18,198 (69 %)    23,896           19,465 (81 %)
Hold cells                                  727              1,039            513              734
``clock_power_mw``                          9.35             7.17 (77 %)      8.46             7.50 (89 %)
``power_mw``                                42.13            39.60 (94.0 %)   40.78            39.88 (97.8 %)
Utilization with spares                     51.5 %           50.87 %          55.99 %          55.80 %
Setup / hold slack, sign-off (ns)           +1.127 / +0.080  +1.300 / +0.080  +1.568 / +0.065  +1.153 / +0.043
==========================================  ===============  ===============  ===============  ===============

Met in A: depth of both clocks, the bus match, clock area, both power goals
and utilization. Missed in A: insertion delay, skew and hold cells. Met in
B: depth of both clocks and the bus match. Missed in B: insertion delay,
skew, clock area, hold cells, both power goals and utilization. Each miss
stands in ``signoff/pending`` with its best figure and cause (run k06).

Revision B's tree of this run (run k06, trial 3a) was replaced after it
by the one that meets B's power goals, which run c10 signed off. The
trunk, the gate taps and copies, the leaves and the bus clock's stages of
the final layouts are drawn in reva_clock.png and revb_clock.png
(``make clock_picture``), A's being this run's.

Not run here: the revision-code change on these layouts, which is run e03.
