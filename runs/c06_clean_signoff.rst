.. ----------------------------------------------------------------------
.. c06_clean_signoff.rst
.. make signoff from a clean checkout of release 1.2, with the fixed step
.. ----------------------------------------------------------------------

========================================================
Run c06: make signoff from a clean checkout, release 1.2
========================================================

``make signoff`` (six threads) ran in a fresh clone of commit d488991 with
an empty build folder. Its build inputs are those of 23c75ee (run c05) with
the own-check step script that checks the change's timing models on the
change's own database. It synthesized the RTL, built release 1.1's layouts
of both revisions to GDS and hand-off views, checked their final DEF and
GDS against ``eco/release_1.1.digests`` (equal for both), made release
1.2's change on each, and ran the whole ``signoff run`` of all four
configurations one at a time, with the project's own checks beside them.
It started at 15:40, after run v03 had ended, and ended at 19:29 with no
other run beside it.

All four final DEFs equal run c05's by sha256: release 1.1 A 409fae36...,
B 84a050e4...; change A 73944bac..., B 02d46798.... The change stage took
417 s (A) and 444 s (B), three attempts each, as in run e02.

================================  ==============  ==============  ==============  ==============
Figure                            A, release 1.1  B, release 1.1  A, change       B, change
================================  ==============  ==============  ==============  ==============
verdict                           SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
checks passed                     30              30              31              31
record check                      34 of 34        34 of 34        34 of 34        34 of 34
setup slack, func, slow corner    +1.1365 ns      +1.5321 ns      +1.127 ns       +1.5678 ns
hold slack, func, fast corner     +0.0801 ns      +0.0678 ns      +0.0801 ns      +0.0649 ns
power, workload                   42.10 mW        40.75 mW        42.13 mW        40.78 mW
frozen                            n/a             n/a             11 of 11        11 of 11
goals                             4 of 4          4 of 4          7 of 7          7 of 7
whole run                         54 min          50 min          56 min          59 min
================================  ==============  ==============  ==============  ==============

Configurations: ``signoff/fumaria_sdc.toml``, ``signoff/fumaria_sdc_revb.toml``,
``signoff/fumaria_sdc_eco.toml`` and ``signoff/fumaria_sdc_revb_eco.toml``.
The figures equal those of run c05.

The project's own checks ended ``signoff: 33 passed, 0 failed``. Beside
the four sign-offs and the builds they are: for release 1.1's layouts the
routed floorplan check, the scan shift through all 16 chains, the clock
report, the read-back of the hand-off views and the timing models against
sign-off; for the change of each revision the SRAM idle test of the scan
check (no SRAM enabled at any of 1,080 clock edges from the first shift to
the end of the exit reset, seed 1), the read-back of the hand-off views
written from the changed layout, the list of spares, the change picture and
the timing models against the change's sign-off; once, the unknown-output,
lag-queue and patch mutant checks (74 of 74 mutants caught). The two model checks of the changes,
which failed in run c05 on the step script's fault, passed: 4,812 port
figures each, none kinder than the block by more than 5 ps, the largest
margin 3 ps.

The excerpts are ``runs/excerpts/c06_reva_signoff.txt``,
``runs/excerpts/c06_revb_signoff.txt``,
``runs/excerpts/c06_reva_eco_signoff.txt``,
``runs/excerpts/c06_revb_eco_signoff.txt`` and
``runs/excerpts/c06_own_checks.txt``. ``make ci`` was not run beside this
run.
