.. ----------------------------------------------------------------------
.. c13_clean_signoff.rst
.. Run c13, make signoff of release 1.3 with scan_en timed in shift and
.. its figures recorded
.. ----------------------------------------------------------------------

======================================================================
Run c13: ``make signoff RELEASE=1`` of release 1.3, commit 7e9d6d5
======================================================================

``make signoff RELEASE=1`` ran from a clean clone of commit 7e9d6d5 with an
empty build folder and six threads, from 20:32 to 21:14 on 2026-12-25,
with no other build on the machine. The commit holds release 1.3's RTL and
layout flow unchanged, the shift constraints that leave ``scan_en`` free
(run t01), and the figures of ``runs/signoff.csv`` that this change moves
(run c12). It built both revisions, whose final DEF and GDS equal
``eco/release_1.3.digests`` (``scripts/layout_digest.py check``), ran the
stress power and IR runs of both beside the whole ``signoff run --release``
of each, and the project's own checks.

1 Result
========

Both revisions ended in SIGNOFF PASS under the release bars, with every
check passed, ``record`` (34 of 34 items) and the power goals included. The
project's own checks gave ``signoff: 22 passed, 0 failed``.

.. code-block:: text

   A  SIGNOFF PASS fumaria_sdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   B  SIGNOFF PASS fumaria_sdc_revb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check_em: PASS (reva)    check_em: PASS (revb)
   signoff: 22 passed, 0 failed

In ``shift`` every input and output is timed against its 20 ns budget,
``scan_en`` included: worst setup +20.432 ns (A) and +21.397 ns (B) at the
slow corner, both on ``scan_en`` paths, and worst hold +0.087 ns and +0.043
ns at the fast corner, on other paths. From ``scan_en`` alone the worst
hold is +0.195 ns (A) and +0.268 ns (B), at 8,165 and 8,162 endpoints, as
in runs t01 and c12. The crossings check searched the shift mode as well
(4 items). The func figures equal run c11's: setup +1.300 ns and hold
+0.080 ns in A, +1.660 ns and +0.032 ns in B, power 39.60 mW and 39.05 mW,
clock power 7.17 mW and 6.70 mW, ``ir_drop_pct`` 0.091 % and 0.079 %. The
stress runs gave 64.08 mW and 63.49 mW, and the current-density check
printed run c11's figures. The target check passed A with three listed
misses and B with five, as in run c11.

The whole sign-offs took 19 and 20 minutes, and the stress runs 8 minutes
beside the first of them, so the run took 42 minutes.

The excerpts are ``c13_reva_signoff.txt``, ``c13_revb_signoff.txt`` and
``c13_own_checks.txt``.

Not run here: the whole sign-off of the revision-code change, whose timing
group passed with these constraints in run c12's record runs.
