.. ----------------------------------------------------------------------
.. r05_spares_area.rst
.. Run r05, spare cells and revision B's utilization
.. ----------------------------------------------------------------------

==========================================
Run r05: spare cells and the 56 % ceiling
==========================================

Release 1.1 adds 54 spare clusters (528 cells, 5,926 um2 once the spare
flip-flop became sdfrbpq_1), the revision tie cells and the 1.263 ns data
slew limit. Release 1.0 had routed revision B at 55.5 % (827,423 um2, run
c02), which left about 7,000 um2 below the 56.0 % ceiling.

Cause
=====

The first build with the spares routed revision B at 56.26 % (838,304 um2)
and revision A at 51.58 %. Its floorplan check also failed in two more
places. The spare flip-flops' clock pins were open, because the stage
skipped pins whose signal type is CLOCK before it looked for CLK. A
register lay 412 um from the nearest cluster, because the grid points were
centred in whole pitches and left a margin of about 200 um at the west and
east edges. Both were fixed in the stage: the clock pin is joined before
the signal filter, and the grid now takes the centres of square tiles of
the core.

With those fixed, every change to the spare set or to the repairs moved
revision B by up to 0.4 points, in either direction. The spares are
LOCKED on rows that global placement had filled, so the legalizer moves the
cells under them, and the repairs, the clock tree and the hold cells then
come out differently. The spread between tries with the same spare area was
0.2 to 0.3 points, so only changes with a cause were kept.

Tries
=====

Each try was taken from the netlist to the routed database of revision B
and measured by the floorplan check. The tries with four threads are not
comparable one to one with those with six, the thread count of ``make
signoff``, but the same inputs gave the same result at both counts.

=======================================================  =======  ==========
Try                                                      Threads  Util. (%)
=======================================================  =======  ==========
first build, grid at whole pitches, slew reserve 20 %    6        56.26
remove the placement's rebuffer cells before repair      4        56.17
same, trunk buffers buf_4 and buf_8                      4        56.24
same, leaf buffers buf_2 and buf_4                       4        56.33
tiled grid, slew reserve 20 % (with the slew limit)      4        56.11
same, without the 1.263 ns slew limit                    4        56.35
tiled grid, slew reserve 12 %                            4        56.02
slew reserve 12 %, rebuffer cells removed                4        56.30
slew reserve 12 %                                        6        56.02
same, trunk buffers buf_4 and buf_8                      6        56.40
same, tree buffers 400 um apart                          6        56.19
same, clock tree aim 200 ps at the slow corner           6        56.46
same, incremental global placement after the spares      6        56.25
same, timing-driven incremental global placement         6        56.17
same, placement density 0.70                             6        56.30
same, placement density 0.56                             6        56.40
same, register hold margin 0.05 ns, SRAM inputs 0.1 ns   6        56.15
grid clusters without xor2                               6        56.37
grid clusters without inverter                           6        56.35
grid clusters without inverter and xor2                  6        56.43
grid clusters without mux2 and xor2                      6        56.16
slew reserve 12 %, routed hold floor 0.03 ns             6        55.99
=======================================================  =======  ==========

The last try was kept. The slew reserve of 12 % is the spread from nominal
to maximum RC that the repairs before routing can't see, since the 1.263 ns
limit already lies below the library's 2.507 ns. The routed hold floor of
0.03 ns cut the ECO round's hold cells from 175 to 141, and keeps the
sign-off's hold, which the flow's fast corner reads within 20 ps (run
r04), above zero. None of the smaller spare sets came out lower, so the
full set was kept.

The clock tree, the largest added share at 23,750 um2 in revision B, did not
shrink in any try. Its 154 buf_16 cells are the trunk levels, most of them
driving two to six tree buffers, and the bus clock's tree is a chain of 16
buf_8 levels that matches its latency to the core clock's. Raising the
tree's slew aim made the tree larger (26,343 um2), and a trunk without
buf_16 gave no saving either.

The data slew limit cost no area that the tries could show: with and
without it, revision B came out at 56.11 % and 56.35 %, inside the spread.

Results
=======

The kept configuration, in its own build folder with six threads, gave the
figures in the following table (flow extraction, slow-corner setup and
fast-corner hold).

===========================  ==========================
Figure                       Revision B
===========================  ==========================
utilization, spares in       55.99 % (834,296 um2)
utilization, spares out      55.60 %
farthest register            234 um
setup slack                  +1.550 ns
hold slack                   +0.078 ns
===========================  ==========================

The sign-off figures of both revisions are in run c03.

Not done
========

Placing the clusters where global placement left free rows, in place of the
nearest free spot to each grid point, was not tried. It would move fewer
cells at legalization and may remove most of the spread.
