.. ----------------------------------------------------------------------
.. c05_clean_signoff.rst
.. make signoff from a clean checkout of release 1.2
.. ----------------------------------------------------------------------

========================================================
Run c05: make signoff from a clean checkout, release 1.2
========================================================

``make signoff`` (six threads) ran in a fresh clone of commit 23c75ee, the
build commit of release 1.2, with an empty build folder. It synthesized the
RTL, built release 1.1's layouts of both revisions to GDS and hand-off
views, checked their final DEF and GDS against ``eco/release_1.1.digests``
(equal for both), made release 1.2's change on each (run e02), and ran the
whole ``signoff run`` of all four configurations one at a time, with the
project's own checks beside them. It started at 06:34 and the last whole
sign-off ended at about 10:15, slowed by ``make ci`` beside it.

================================  ==============  ==============  ==============  ==============
Figure                            A, release 1.1  B, release 1.1  A, change       B, change
================================  ==============  ==============  ==============  ==============
verdict                           SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
checks passed                     30              30              31              31
record check                      34 of 34        34 of 34        34 of 34        34 of 34
setup slack, func, slow corner    +1.1365 ns      +1.5321 ns      +1.127 ns       +1.568 ns
hold slack, func, fast corner     +0.0801 ns      +0.0678 ns      +0.0801 ns      +0.0649 ns
power, workload                   42.10 mW        40.75 mW        42.13 mW        40.78 mW
frozen                            n/a             n/a             11 of 11        11 of 11
goals                             4 of 4          4 of 4          7 of 7          7 of 7
================================  ==============  ==============  ==============  ==============

Configurations: ``signoff/fumaria_sdc.toml``, ``signoff/fumaria_sdc_revb.toml``,
``signoff/fumaria_sdc_eco.toml`` and ``signoff/fumaria_sdc_revb_eco.toml``.

The figures of release 1.1's layouts equal those of runs c04 and s06. The
change's configurations compare ``test_mode`` free in equiv and rtl, run
the bench's ``test_mode`` run on the RTL and both netlists, and hold
release 1.1's final layout by ``[frozen]``.

The frozen check held each change to release 1.1's final DEF: base layers,
placement, clock tree, ports, pins, pin order, outline, TopVia1, TopMetal1,
TopVia2 and TopMetal2 with 0 changes, and 0 cells added, removed, resized or
moved. It counts 104 (A) and 103 (B) nets whose wiring differs from the base; the
stage routed 94 (A) and 96 (B) and removed 10 (A) and 7 (B) nets that the change
left without loads, which makes up both counts.

The project's own checks ended ``signoff: 31 passed, 2 failed``. The two
failures, ``make model_check`` of each change, were made by the step
script, not by the views: the step called ``make model_check`` with the
change's folder, where the layout rules of the base stand behind the final
netlist, so make built release 1.1's layout into that folder (at 09:12 for
A, after both sign-offs of the changes had read their layouts) and compared
its models with the change's sign-off; they were 11 ps (A) and 21 ps (B)
kinder. The step now passes ``-o`` on the change's database, as the view
rule does (commit after 6efabfb). ``make model_check`` of both changes then
ran in the working checkout, whose changed final DEFs equal run c05's
(sha256), against run c05's sign-off of the changes: 4,812 port figures
each, none kinder by more than 5 ps, at worst 3 ps
(``excerpts/c05_reva_eco_model.txt``, ``excerpts/c05_revb_eco_model.txt``).
The others passed: for release
1.1's layouts the routed floorplan check, the scan shift through all 16
chains, the clock report, the read-back of the ten hand-off views and the
timing models against sign-off; for the change of each revision the SRAM
idle test of the scan check (no macro enabled at any of 1,080 clock edges
from the first shift to the end of the exit reset, seed 1), the read-back
of the ten hand-off views written from the changed layout (revision B's
442 pins equal to revision A's), the list of spares and the change picture; once, the
unknown-output, lag-queue and patch mutant checks (74 of 74 caught).

The excerpts are ``runs/excerpts/c05_reva_signoff.txt``,
``runs/excerpts/c05_revb_signoff.txt``,
``runs/excerpts/c05_reva_eco_signoff.txt``,
``runs/excerpts/c05_revb_eco_signoff.txt`` and
``runs/excerpts/c05_own_checks.txt``. ``make ci`` at 23c75ee in a fresh
clone with an empty HOME, beside this run, ended with ``ci: 13 passed, 0
failed`` in 651 s.
