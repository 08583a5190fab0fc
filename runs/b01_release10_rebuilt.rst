.. ----------------------------------------------------------------------
.. b01_release10_rebuilt.rst
.. Run b01, release 1.0 rebuilt from its build commit
.. ----------------------------------------------------------------------

==========================================
Run b01: release 1.0 rebuilt from 47ab6f2
==========================================

Release 1.0 must stay buildable from its build commit after the later
releases. Its build folders of runs c02 and v01 no longer exist, so both
revisions were built again in a fresh clone of commit 47ab6f2 with an empty
build folder, by ``make all REV=reva`` and then ``make all REV=revb`` with
six threads (the commit's default). Each build ran from synthesis to GDS,
hand-off views and power sources without an error in about four minutes,
and the committed power source lists that it writes again came out
unchanged (``git status`` clean).

A whole sign-off of release 1.0 was not run in this run: it ran beside the
release runs of release 1.2 (run v03), and one whole sign-off runs at a
time. Instead a partial run of the sign-off command,
``signoff run <configuration> --only size,slack,parasitics,power -j 4``,
read each rebuilt layout. A partial run is not a sign-off, and its verdict
is ``SIGNOFF PARTIAL``.

Figures
=======

The figures of the partial runs equal those of run c02 (release 1.0's clean
sign-off) to the last digit printed, as the following table shows.

=======================  ==========================  ==========================
Figure                   Revision A, b01 / c02       Revision B, b01 / c02
=======================  ==========================  ==========================
cells after synthesis    33,721 / 33,721             33,721 / 33,721
setup slack              +1.2321 / +1.2321 ns        +0.5796 / +0.5796 ns
hold slack               +0.05317 / +0.05317 ns      +0.073417 / +0.073417 ns
power, workload          42.505 / 42.505 mW          41.492 / 41.492 mW
checks run               size, parasitics, slack,    size, parasitics, slack,
                         power: 4 passed             power: 4 passed
=======================  ==========================  ==========================

The digests of the rebuilt layouts, written by ``scripts/layout_digest.py``
as for release 1.1, are recorded in Fumaria-SDC Releases, section 2, so
that a later rebuild can be compared by digest. Run c02's final DEFs were
not kept, so these digests are not compared with c02's files; the figures
above are the comparison.

Excerpts: excerpts/b01_reva_partial.txt and excerpts/b01_revb_partial.txt.
