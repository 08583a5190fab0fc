.. ----------------------------------------------------------------------
.. c12_clean_signoff.rst
.. Run c12, make signoff of release 1.3 with scan_en timed in shift
.. ----------------------------------------------------------------------

======================================================================
Run c12: ``make signoff RELEASE=1`` of release 1.3, commit 21c457b
======================================================================

``make signoff RELEASE=1`` ran from a clean clone of commit 21c457b with an
empty build folder and six threads, from 19:44 to 20:27 on 2026-12-25.
Beside it ran CI on the same commit (four threads, 19:44 to 19:55, 15
passed), both revision-code changes (``make metal_eco``, four threads) and
the timing runs with ``--record`` of commit 7e9d6d5. The commit holds release 1.3's RTL and layout
flow unchanged; its shift constraints leave ``scan_en`` free (run t01). It
built both revisions, whose final DEF and GDS equal
``eco/release_1.3.digests``, ran the stress power and IR runs of both beside
the whole ``signoff run --release`` of each, and the project's own checks.

1 Result
========

Both whole sign-offs ended in SIGNOFF FAIL on the ``record`` check alone,
with 29 checks passed each. The record check compares a run's main figures
with ``runs/signoff.csv``, which still held the figures of the constraints
that held ``scan_en``:

.. code-block:: text

   A  fail exceptions: 3, recorded as 4 (within 0.02)
      fail timed_endpoints: 41257, recorded as 33692 (within 674)
   B  fail exceptions: 3, recorded as 4 (within 0.02)
      fail timed_endpoints: 41248, recorded as 33692 (within 674)
   signoff: 20 passed, 2 failed

Both figures moved as the change intends: the 8,165 (A) and 8,162 (B)
endpoints of ``scan_en`` are now timed, and its case analysis no longer
counts among the exceptions. Every other check passed, timing, crossings
(now 4 items, the shift mode searched as well), power, IR and the rest,
and all 20 own checks passed, the stress runs and current-density checks
included. Setup, hold, power and IR equal run c11's (A +1.300 ns, +0.080
ns, 39.60 mW; B +1.660 ns, +0.032 ns, 39.05 mW). The shift figures of
``scan_en`` equal run t01's at every corner (``c12_own_checks.txt``).

Commit 7e9d6d5 records the two figures of each configuration with
``signoff run --only timing --record``, on release 1.3's layouts and on the
revision-code change of each revision (runs e03 and e04's change, made
again by ``make metal_eco`` on the same layouts and proved equivalent). All
eight timing checks passed in each of the four runs, with the counts above
(41,257 endpoints for A and its change, 41,248 for B and its change) and
setup and hold unchanged. Run c13 repeats the whole run from that commit.

The excerpts are ``c12_reva_signoff.txt``, ``c12_revb_signoff.txt`` and
``c12_own_checks.txt``.
