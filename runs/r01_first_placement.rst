.. ----------------------------------------------------------------------
.. r01_first_placement.rst
.. First placement of revision A, 24 lanes
.. ----------------------------------------------------------------------

==========================================
Run r01: first placement of revision A
==========================================

1 Setting
=========

The first full-size netlist (24 lanes, 37,577 synthesized cells) was placed
in a die of 1907.04 x 1364.58 um with the delay block in the south-west, the
capture banks in the northern corners and the pins on their planned edges.
A global route was run outside the flow to judge routability before the
clock tree stage existed.

2 Failure and cause
===================

The global route left 2,487 overflowed gcells. The layout picture and the
congestion map showed two causes. About 880 tie cells of the SRAM inputs
(byte masks, BIST inputs, delay select) had been placed far from their pins,
so their nets crossed the delay block. The band between the west edge and the
delay block was 60 um wide, which left too few north-south tracks for the
264 ingress nets that turn south into the delay channels.

3 Fix
=====

Ties are now made one per pin and join the placement region of their
channel. The west band grew from 60 to 100 um, and the delay channels and the
gap between the delay columns were widened.

4 Result
========

The following table compares the two placements.

==============================  ==========  =========
Figure                          Before      After
==============================  ==========  =========
overflowed gcells (trial GRT)   2,487       2
placed func WNS, slow corner    +0.31 ns    +0.48 ns
utilization                     n/a         50.1 %
==============================  ==========  =========

After the fix the delay channels were filled to about 48 % by their own
logic, and the placer's congestion estimate put its tightest spot at 116 %
with about 1 % of the die above 100 %.

The WNS after the fix also includes a setup margin of 0.4 ns kept in hand
on the SRAM input paths for the early SRAM clock of the clock stage. The
worst placed path ran from ``u_ingress.grp_valid`` into the delay SRAM
enables. Hold was not checked at this stage.
