.. ----------------------------------------------------------------------
.. v02_release.rst
.. Release runs of the sign-off command for release 1.1
.. ----------------------------------------------------------------------

=======================================
Run v02: release runs for release 1.1
=======================================

After run c04, ``signoff run --release`` ran once for each revision in the
same clean checkout of commit 38a837b and on the databases that run c04
built, with eight cores. A release run allows nothing open, and for a
design of over 10,000 cells on IHP it runs the kit's main DRC rules without
the extra rules, which the whole runs of c04 did run and passed. Its
verdicts are given in the following table.

========  ======================================  ===============================
Revision  Configuration                           Verdict
========  ======================================  ===============================
A         ``signoff/fumaria_sdc.toml``            SIGNOFF PASS, 30 passed
B         ``signoff/fumaria_sdc_revb.toml``       SIGNOFF PASS, 30 passed
========  ======================================  ===============================

The figures, the record check against ``runs/signoff.csv`` included, equal
those of run c04. No check failed, so the release runs raised no finding.
The runs took 13 and 12 minutes. The excerpts are
``runs/excerpts/v02_reva_release.txt`` and
``runs/excerpts/v02_revb_release.txt``.
