.. ----------------------------------------------------------------------
.. c02_clean_signoff.rst
.. make signoff from a clean checkout of the release candidate
.. ----------------------------------------------------------------------

=====================================================
Run c02: make signoff from a clean checkout, passed
=====================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 47ab6f2, the
release candidate, with an empty build folder. It synthesized the RTL,
built both revisions to GDS and hand-off views, ran the whole sign-off of
each and then the project's own checks. It took 45 minutes and ended with
``signoff: 16 passed, 0 failed``.

Both sign-off runs ended in SIGNOFF PASS with 30 checks passed, the record
check against ``runs/signoff.csv`` included (34 of 34 items). The figures
equal those of runs s04 and s05, because the layout stages repeat exactly
from the same inputs, and they are given in the following table.

==========================================  ================  ================
Figure                                      Revision A        Revision B
==========================================  ================  ================
die                                         1865.28 x         1865.28 x
                                            1334.34 um        1254.96 um
die area (locked goal)                      2,488,918 um2     2,340,852 um2
                                            (2,489,000)       (2,341,600)
utilization (specification's definition)    50.7 %            55.5 %
setup slack, func, slow corner              +1.232 ns         +0.580 ns
hold slack, func, fast corner               +0.053 ns         +0.073 ns
port skew                                   0.061 ns          0.072 ns
static drop, worst rail                     0.082 %           0.081 %
power, workload                             42.5 mW           41.5 mW
mutants caught, all and control             100 %, 90 %       100 %, 90 %
coverage, lines and branches                100 %, 100 %      100 %, 100 %
DRC markers, LVS                            0, clean          0, clean
==========================================  ================  ================

Sign-off measures the die area from the layout's outline, 2,340,852 um2 for
revision B, against the 2,340,833 um2 of 1865.28 x 1254.96 um; both lie
within the goal. The project's own checks of each revision all passed: the
routed floorplan check (revision B's 442 pins equal to revision A's from the
north-west corner), the scan shift through all 16 chains of the final
netlist, the clock report, the read-back of the ten hand-off views
(revision B's LEF pins equal to revision A's) and the timing models against
sign-off, where none of the 4,812 port figures was kinder than the block by
more than 5 ps. The unknown-output and lag-queue checks passed once.

The excerpts are ``runs/excerpts/c02_reva_signoff.txt``,
``runs/excerpts/c02_revb_signoff.txt`` and
``runs/excerpts/c02_own_checks.txt``. ``make ci`` on the same commit, in a
fresh clone with an empty HOME, ended with ``ci: 13 passed, 0 failed``.
