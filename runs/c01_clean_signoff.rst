.. ----------------------------------------------------------------------
.. c01_clean_signoff.rst
.. make signoff from a clean checkout
.. ----------------------------------------------------------------------

======================================
Run c01: make signoff, clean checkout
======================================

1 Setting
=========

The repository at commit fd35f5d was cloned into an empty folder with an
empty build folder, and ``make signoff THREADS=8`` rebuilt both revisions
from the RTL to GDS and hand-off views, ran the whole sign-off of each, and
ran the project's own checks of the routed designs: the floorplan and pin
check, the scan shift simulation of the routed netlist through all 16
chains, the clock report, and the four-state check of the RTL. The later
commits change only documents, records, the step runner's layout and the
placed-stage band of the floorplan check.

2 Result
========

The results of the two revisions are listed in the following table. The
layout stages are deterministic: every stage database of revision A came
out equal, byte for byte, to the one signed off in run s02, built at 6
threads, and the record check found every main figure within 2 % of
``runs/signoff.csv``.

==========================  ================================  ================================
Step                        Revision A                        Revision B
==========================  ================================  ================================
build to GDS and views      75 s                              55 s
whole sign-off              SIGNOFF PASS, 30 passed, 1406 s   SIGNOFF PASS, 30 passed, 1265 s
floorplan and pin check     pass, 51.2 %                      pass, 55.9 %, pins equal to A's
scan shift, routed netlist  pass, 16 chains, 7,994 flops      pass, 16 chains, 7,994 flops
clock report                pass                              pass
==========================  ================================  ================================

The four-state check of the RTL passed as well, and the runner ended with
``signoff: 11 passed, 0 failed``. Revision B's databases, built at 8
threads here and at 4 threads for run s03, gave the same figures.

The excerpts are ``runs/excerpts/c01_reva_signoff.txt`` and
``runs/excerpts/c01_revb_signoff.txt``.
