.. ----------------------------------------------------------------------
.. c11_clean_signoff.rst
.. Run c11, make signoff of release 1.3 with the current-density check
.. ----------------------------------------------------------------------

======================================================================
Run c11: ``make signoff RELEASE=1`` of release 1.3, commit d24ec2f
======================================================================

``make signoff RELEASE=1`` ran from a clean clone of commit d24ec2f with an
empty build folder and six threads, from 11:26 to 12:45 on 2026-12-25,
with about 100 GB free on the disk and no other build on the machine. The
commit holds release 1.3's RTL, constraints and layout flow unchanged, and
adds the testbench's stress run, the stress configurations and the
current-density check (run g01). It built both revisions, ran the stress
power and IR runs of both beside the whole ``signoff run --release`` of
each, and the project's own checks. The final DEF and GDS of both
revisions equal ``eco/release_1.3.digests``
(``scripts/layout_digest.py check``).

1 Result
========

Both revisions ended in SIGNOFF PASS under the release bars, with every
check passed, their power goals and ``record`` included. The project's own
checks gave ``signoff: 22 passed, 0 failed``: both sign-offs, both stress
runs, the current-density check of both revisions, and the floorplan, scan
shift, clock report, target, view and model checks of both, and the
unknown-output and lag-queue checks. The target check passed A with three
listed misses and B with five, as in run c10. The timing models came
within 3 ps (A) and 1 ps (B) of the block.

.. code-block:: text

   A  SIGNOFF PASS fumaria_sdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   B  SIGNOFF PASS fumaria_sdc_revb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check_em: PASS (reva)    check_em: PASS (revb)
   signoff: 22 passed, 0 failed

The figures equal run c10's: setup +1.300 ns and hold +0.080 ns in A,
+1.660 ns and +0.032 ns in B, power 39.60 mW and 39.05 mW, clock power
7.17 mW and 6.70 mW, and ``ir_drop_pct`` 0.091 % and 0.079 %. The stress
runs gave 64.08 mW and 63.49 mW, and the current-density check printed
the same figures as run g01, line for line, with the same supply pin
currents.

The whole sign-offs took 40 and 32 minutes and the stress runs 19 minutes
each beside the first of them, so the run took 79 minutes against run
c10's 61.

The excerpts are ``c11_reva_signoff.txt``, ``c11_revb_signoff.txt`` and
``c11_own_checks.txt``.

Not run here: the revision-code change, which runs e03 and e04 made and
signed off on the same layouts.
