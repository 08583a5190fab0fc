.. ----------------------------------------------------------------------
.. c04_clean_signoff.rst
.. make signoff from a clean checkout of release 1.1
.. ----------------------------------------------------------------------

=====================================================
Run c04: make signoff from a clean checkout, passed
=====================================================

``make signoff`` (six threads) ran in a fresh clone of commit 38a837b, the
build inputs of release 1.1, with an empty build folder. It synthesized the
RTL, built both revisions to GDS and hand-off views, ran the whole sign-off
of each and then the project's own checks. It took 64 minutes and
ended with ``signoff: 16 passed, 0 failed``.

Both sign-off runs ended in SIGNOFF PASS with 30 checks passed, the record
check against ``runs/signoff.csv`` included. The layouts equal those of run
c03 (the final DEFs are identical), and the figures are given in the
following table.

==========================================  ================  ================
Figure                                      Revision A        Revision B
==========================================  ================  ================
die                                         1865.28 x         1865.28 x
                                            1334.34 um        1254.96 um
die area (locked goal)                      2,488,918 um2     2,340,852 um2
                                            (2,489,000)       (2,341,600)
utilization, spares counted                 51.5 %            55.99 %
utilization without the spares              51.2 %            55.60 %
spare cells                                 528, 5,926 um2    528, 5,926 um2
logic cells                                 32,063            32,063
setup slack, func, slow corner              +1.136 ns         +1.532 ns
hold slack, func, fast corner               +0.080 ns         +0.068 ns
port skew                                   0.176 ns          0.094 ns
clock slew, typical corner                  95.7 ps           96.6 ps
static drop, worst rail                     0.071 %           0.069 %
power, workload                             42.1 mW           40.7 mW
mutants caught, all and control             100 %, 90 %       100 %, 90 %
coverage, lines and branches                100 %, 100 %      100 %, 100 %
DRC markers, LVS                            0, clean          0, clean
==========================================  ================  ================

Against release 1.0 (run c02), revision B's setup slack rose from +0.580 ns
to +1.532 ns. Its deciding paths of release 1.0, from the delay-line bypass
selects into the combiner, had run at 1.3 to 1.7 ns of slew, and the data
slew limit of 1.263 ns, repaired with the RC spread as reserve, took them
below it. Revision B's power fell from 41.5 to 40.7 mW and revision A's
from 42.5 to 42.1 mW. Revision A's setup slack fell from +1.232 to +1.136
ns, and the hold slack of revision B from +0.073 to +0.068 ns, with the
routed hold floor lowered to 0.03 ns (run r05).

The project's own checks of each revision all passed: the routed floorplan
check (spare set, ties, reach and positions, revision code 0x02, revision
B's 442 pins equal to revision A's and its 56.0 % ceiling), the scan shift
through all 16 chains with the 14 spare flip-flops outside them, the clock
report, the read-back of the ten hand-off views and the timing models
against sign-off. The unknown-output and lag-queue checks passed once.

The excerpts are ``runs/excerpts/c04_reva_signoff.txt``,
``runs/excerpts/c04_revb_signoff.txt`` and
``runs/excerpts/c04_own_checks.txt``. ``make ci`` at commit 6d14da0, whose
build inputs are the same, in a fresh clone with an empty HOME, ended with
``ci: 13 passed, 0 failed`` in 410 s.
