.. ----------------------------------------------------------------------
.. v03_release.rst
.. Release runs of the sign-off command for release 1.2
.. ----------------------------------------------------------------------

=======================================
Run v03: release runs for release 1.2
=======================================

After run c05, ``signoff run --release`` ran once on each revision's change
configuration, one after the other, with eight cores. The build folder of
run c05's clean checkout no longer held the changed layouts, because its
model check step had rebuilt the base layout into the change's folder (run
c05), so the release runs read the changed databases of the working
checkout at commit d488991 instead. They were made by ``make metal_eco``
from the same build inputs, and their final DEFs equal run c05's by sha256
(A 73944bac..., B 02d46798...). Commit d488991 differs from the build
commit 23c75ee in documents, run records and the own-check step script only.

A release run allows nothing open, and for a design of over 10,000 cells on
IHP it runs the kit's main DRC rules without the extra rules, which the
whole runs of c05 did run and passed. Its verdicts are given in the
following table.

========  ======================================  =============================  ==========
Revision  Configuration                           Verdict                        Time
========  ======================================  =============================  ==========
A         ``signoff/fumaria_sdc_eco.toml``        SIGNOFF PASS, 31 passed        31 min
B         ``signoff/fumaria_sdc_revb_eco.toml``   SIGNOFF PASS, 31 passed        31 min
========  ======================================  =============================  ==========

Both runs passed ``[frozen]`` with 11 of 11 items against release 1.1's
final layout, the goals with 7 of 7 (no cell added, moved or resized among
them) and the record check with 34 of 34 items. Their figures equal those
of run c05's sign-off of the changes: A +1.127 ns setup, +0.0801 ns hold,
42.13 mW; B +1.568 ns, +0.0649 ns, 40.78 mW. No check failed, so the
release runs raised no finding.

The bench's runs took 46 s (A) and 48 s (B) in all, against the 40 s above
which the command notes that gate simulation and mutants are slow. Revision
A's release run shared the machine with the six-thread builds of run b01,
and revision B's with b01's four-thread partial runs. The note is not a
failure.

The excerpts are ``runs/excerpts/v03_reva_release.txt`` and
``runs/excerpts/v03_revb_release.txt``.
