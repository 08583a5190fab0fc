.. ----------------------------------------------------------------------
.. r04_revb_strip_area.rst
.. Revision B at its full strip, and the area recovery
.. ----------------------------------------------------------------------

==============================================================
Run r04: revision B at 21 rows, and the standard-cell area
==============================================================

1 The strip
===========

Run s03 had cut revision B by 20 rows (75.60 um, 8.6 % of revision A's free
area), which leaves the downlink block about 3.8 um short of its room and
fails the locked die-area goal of 2,341,600 um2 (2,347,903 um2). Revision B
is now cut by 21 rows (79.38 um), the fewest whole rows that remove 9 % of
the free area, so its die is 1865.28 x 1254.96 um (2,340,833 um2). Rows are
laid from the new south edge and the Metal5 straps are placed from it, so
the odd row count needed no other change. The ten macros move south by 11
steps of the 6.9 um macro grid (75.90 um), and the floorplan check finds all
442 pins where revision A has them from the north-west corner.

In the flow of run s03 the 21-row outline routed at 56.2 % (838,033 um2 of
1,489,962 um2), above the 56 % of the specification.

2 Where the area went
=====================

Detailed placement left 793,717 um2, so the clock tree, hold and repair
cells added 44,300 um2. The cells that the later stages added, by kind, are
given in the following table for the 21-row outline before the changes of
section 3.

=========================  =======  ===========
Added cells                Count    Area (um2)
=========================  =======  ===========
clock tree leaves          1,160    22,030
clock tree trunk           344      11,189
hold cells                 612      7,415
fanout and slew buffers    364      2,986
=========================  =======  ===========

The tree builder aimed at 84 ps at the registers, the libraries' own pace,
and made 484 leaves buf_8 and 26 buf_16, where a leaf drives at most 8 clock
pins over a short wire. The sign-off clock check allows 150 ps at the typical
corner. Hold cells in front of the SRAMs were 112 of the 366 that the clock
stage placed, so the rest are on register paths, most of them shift paths.

3 Changes
=========

The changes, each from its cause, were these.

* The leaves are built from buf_2 to buf_8 with an aim of 150 ps at the slow
  corner, and the trunk from buf_4 to buf_16 as before. A first try that let
  the trunk use buf_2 as well left three buf_2 stages at the root, and
  sign-off read revision A's setup slack at +0.077 ns (try a_try2).
* The flow no longer times the setup of ``scan_en`` at the functional clock.
  In revision A the first repair after the tree, aimed at eight scan enable
  pins 0.1 ns inside its margin, had resized 1,980 cells and inserted 539
  buffers, for a path that sign-off times only in shift mode at 20 MHz. Its hold stays timed, so the
  shift paths keep their hold repair.
* The SRAM clock taps were chosen once, in turn. In revision B a tap 450 um
  away and high in the tree slowed every branch below it by 0.4 ns, and two
  SRAMs that had been placed earlier came out late (advance -0.137 ns), which
  stopped the clock stage. The taps are now chosen again where a later choice
  pushed them out of the window, and kept out of the repairs.
* Routed stages read maximum RC at the slow corner and minimum RC at the fast
  one, scaled from the nominal extraction as sign-off scales it (capacitance
  by 1.12 and 0.88). The flow's slack then lies within 70 ps of sign-off's,
  against up to 0.57 ns before. An ECO round repairs hold below 40 ps on
  that extraction.

The 20 % slew and capacitance reserve of the repairs was kept. Its fanout
and slew buffers are 2,900 um2, and the setup paths that decide revision B
are slew-dominated at maximum RC (section 4).

4 Figures
=========

The following table gives the routed figures of the flow before and after
the changes, and sign-off's slack of the layouts after them (slack, clocks
and electrical checks, tries a_try3 and b_try3). Area is the standard-cell
area of the specification's utilization.

==========================================  ===========  ===========  ===========  ===========
Figure                                      A before     A after      B before     B after
==========================================  ===========  ===========  ===========  ===========
outline rows                                351          351          330          330
standard-cell area (um2)                    838,975      829,725      838,033      827,423
utilization                                 51.2 %       50.7 %       56.2 %       55.5 %
clock tree area (um2)                       n/a          28,710       33,219       25,532
hold cells                                  n/a          638          612          670
sign-off setup slack, slow corner           +1.113 ns    +1.232 ns    n/a          +0.580 ns
sign-off hold slack, fast corner            +0.048 ns    +0.053 ns    n/a          +0.073 ns
==========================================  ===========  ===========  ===========  ===========

The A before column is run s02. Revision B's worst setup path after the
changes runs from the bypass select of delay line 2 into the combiner, where
an a22oi_1 and two xnor2_1 drive 99 to 125 fF with slews of 1.3 to 1.7 ns at
maximum RC. It meets timing with 0.58 ns to spare, and the flow reports it
at +0.65 ns on its own extraction.

5 Not checked here
==================

The tries ran the slack, clocks, electrical and placement checks of the
sign-off command only. The whole sign-off of each revision is recorded in
runs s04 and s05.
