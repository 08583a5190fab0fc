.. ----------------------------------------------------------------------
.. v01_release.rst
.. Release runs of the sign-off command for release 1.0
.. ----------------------------------------------------------------------

=======================================
Run v01: release runs for release 1.0
=======================================

After run c02, ``signoff run --release`` ran once for each revision in the
same clean checkout of commit 47ab6f2 and on the databases that run c02
built. A release run allows nothing open, and for a design of over 10,000
cells on IHP it runs the kit's main DRC rules without the extra rules, which
the whole runs s04, s05 and c02 did run and passed. Its verdicts are given in
the following table.

========  ======================================  ===============================
Revision  Configuration                           Verdict
========  ======================================  ===============================
A         ``signoff/fumaria_sdc.toml``            SIGNOFF PASS, 30 passed
B         ``signoff/fumaria_sdc_revb.toml``       SIGNOFF PASS, 30 passed
========  ======================================  ===============================

The figures, the record check against ``runs/signoff.csv`` included, equal
those of run c02. No check failed, so the release runs raised no finding.
The excerpts are ``runs/excerpts/v01_reva_release.txt`` and
``runs/excerpts/v01_revb_release.txt``.
