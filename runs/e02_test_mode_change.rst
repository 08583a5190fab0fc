.. ----------------------------------------------------------------------
.. e02_test_mode_change.rst
.. Run e02, release 1.2's change on release 1.1's layouts
.. ----------------------------------------------------------------------

===================================================
Run e02: test_mode holds the SRAMs idle, in metal
===================================================

Release 1.2 gates A_MEN, A_WEN and A_REN of each of the ten SRAMs with
``test_mode`` and sets REVISION to 0x03, as a metal-only change of release
1.1 (``eco/test_mode_idle.patch``). The run made the change on the layouts
of release 1.1, rebuilt and held to their digests, with

.. code-block:: sh

   make metal_eco REV=reva
   make metal_eco REV=revb

at six threads, in build/eco/. The figures below are those of the change
that ``make signoff`` made from a clean checkout of commit 23c75ee in run
c05, which signed it off (record c05_clean_signoff.rst); the same stage in
the working checkout gave the same final DEFs. The stage's reports are in
``excerpts/e02_reva_stage.txt`` and ``excerpts/e02_revb_stage.txt``, the
spares in ``excerpts/e02_<rev>_spares.tsv`` and the enable pins in
``excerpts/e02_<rev>_enables.txt``. Stage times are wall time at six
threads, beside a sign-off run.

Plan
====

The equivalence check between the synthesized base and the synthesized
changed RTL found the enable pins of the macros and one register bit of ID
differing, and the planner's simulation found 31 roots in all: the three
enables of each macro and ``u_regs.resp_rdata[8]/D``. The revision bit is
mended, as in run e01, by moving one pin to its bit's tie-high cell. For
each macro the plan builds the gated enable on one spare fed from the
enable's own cone in the layout, for example an a21oi from the two inputs
of the nand2 that drove A_MEN and ``test_mode``; A_REN is mended where it
can be by moving one input of its own gate to the new enable's inverse, and
A_WEN by a nor2 of ``test_mode`` and the inverse of the write stage. Each
step names the other spare kinds that make the same function (options), so
that the layout can take the nearest. The plan applied to the layout
netlist gives all 26,334 roots that the layout shares with the netlist
their changed value (16 scan outputs differ in the layout already and are
left out).

What the stage met
==================

Each failure below was found by a check and fixed in the stage before the
next try.

==  ======================================================  ===========================================
#   Failure, and the check that found it                    Fix
==  ======================================================  ===========================================
1   Macro pins read as ports, ``test_mode`` unread in the    macro pins and unread inputs read as such
    base (the planner refused)
2   A gate kind that no spare makes (nor4)                  cost counts spares; one spare of any kind
3   Far spares, weak drive: setup -1.41 ns at an A_REN      spare placed by the pin it drives
    (stage timing)
4   A base net of the wrong polarity: the layout's repairs  nets mapped by simulated value, plan
    keep gate names but invert inputs (equivalence, and     simulated on the layout netlist, cone pins
    the scan idle test, both failed on g_delay[1] A_WEN)    only where the layout's gate is the same
5   A net at the fanout limit loaded further (stage         full nets passed over
    buffer step)
6   Router markers at spare pins next to held wires, and    spares under markers avoided in the next
    one at a base net rerouted only because it lost a       attempt with the next seed; a net that only
    load (route step)                                       loses loads is cut back, not routed again;
                                                            held pins left ordinary
7   Slew at two SRAM pins of bank 1, 0.88 and 0.75 ns       the stage checks slew, capacitance and
    against 0.595 ns (sign-off electrical check)            fanout; spares that drive SRAM pins go by
                                                            the pin, with a spare buffer where far
8   Far spares again, where the near one of the planned     the layout takes the nearest spare of any
    kind was avoided (stage limit check, 4 and 14           kind that makes the same gate; a spare is
    violations)                                             avoided only after two marked attempts
9   Idle spares beside a marker blamed with the used one,   only used spares are blamed; surplus
    and revision B's test_mode tree 9 loads wide at its     first-level loads go to the nearest leaf
    root (stage route and buffer steps)                     buffer with room
10  Markers at spare input pins under another net's         spares whose moved input pins have no room
    Metal2 (67 such pins in A, 76 in B), and at tied pins   for a via under another net's Metal2, or
    that the base reached only through a moved              lie beside such a pin on the same tie net,
    neighbour's via (route step: 17 to 23 markers in the    are passed over; an inverse may be a nor2,
    first attempt)                                          an a21oi or a nand2
11  Tie nets routed again whole because their cut fell      cuts made by the pins' own shapes and
    back: L-shaped pins' boxes covered their neighbours,    layers, Metal1 and Metal2 cleared around
    and wire above a pin was read as touching it            the removed pin; a marker on a tie net
    (route step, "same net" markers)                        blames the used spares beside it
12  A held net left open by the router after a cut that     the cut judges pin reach by layer; the
    was taken as whole (router report of open held nets)    stage stops on such a report
13  Rejoined nets spliced with their old wiring as well     the splice drops the old routing lines
    (sign-off parasitics: three tie nets open; B's
    extraction: two nets touching)
14  Two steps of delay line 1 (B) with no spare near:       tied neighbours judged on their own tie net
    slew 1.58 to 2.02 ns against 1.26 ns (stage limit       only; an option gives way to a later step's
    check)                                                  planned kind within 40 um
15  Notches and minimum-area faults where a cut dropped     patches kept near any node that is left;
    a patch placed 5 units beside its node, or left a       every cut net is finished by the router,
    bare via stack (sign-off routing check, 1 in A, 6 in    whose markers on it count
    B)
==  ======================================================  ===========================================

Items 10 to 15 came last; before them no layout of either revision passed
both the stage and sign-off.

The change as made
==================

Both revisions passed the stage in three attempts: the first two marked one
spare each (revision A the mux2 of cluster 02 at capture bank 0, revision B
the inverter of cluster 49), and with it avoided the third attempt routed
with no marker.

Spares used, with the Manhattan distance from each spare's output pin to
the pins that it drives (``make eco_spares``, reports/eco_spares.tsv):

=====  ======================  =========================  =========================
Kind   Use                     Revision A                 Revision B
=====  ======================  =========================  =========================
a21oi  gated enables, inverse  8, 1.9 to 27.5 um          6, 1.9 to 27.8 um
nor2   gated write enables     9, 14.1 to 32.8 um         9, 14.1 to 33.1 um
mux2   gated enables           4, 1.1 to 143.8 um         5, 1.1 to 98.8 um
inv    inverse for A_REN       6, 20.3 to 33.2 um         5, 20.8 to 26.0 um
nand2  inverse for A_REN       none                       2, 26.3 to 27.2 um
xor2   capture bank write      2, 15.3 um                 2, 15.0 um
buf_8  test_mode tree, one at  7, 12.0 to 1,459.6 um      7, 12.0 to 1,420.2 um
       an SRAM pin
=====  ======================  =========================  =========================

A total of 36 spares in each revision. The SRAM pins that the change drives
(23 in A, 22 in B; the other enables keep their own gate with one input
moved) lie 13.8 to 63.5 um from their spare in A and 15.0 to 98.8 um in B.
In revision A the mux2 of cluster 01 (143.8 um from its loads) drives
capture bank 0's A_REN through a spare buf_8 12.9 um from the pin. The
``test_mode`` tree starts at a buf_8 beside the north pin and reaches one
buf_8 at each SRAM pair's channel and capture bank, whose loads lie within
70 um; the root's longest branch is 1.46 mm (A) and 1.42 mm (B).

Routing:

============================================  ===========  ===========
Figure                                        Revision A   Revision B
============================================  ===========  ===========
nets routed (new, loaded, cut back)           94           96
new nets on spares                            36           36
base nets that lost a load, cut back by pin   33           34
and finished by the router
tie nets routed again whole (nothing left     0            2
after the cut)
nets held as they were                        43,384       42,576
router markers on the routed nets             0            0
layers changed                                Metal1 to    Metal1 to
                                              Metal5,      Metal5,
                                              Via1 to      Via1 to
                                              Via4         Via4
antenna violations                            0            0
new slew, capacitance, fanout violations      0            0
stage time, three attempts                    173 s        172 s
============================================  ===========  ===========

The base nets that gained a load (``test_mode`` among them) make up the
rest of the routed nets. TopMetal1 and TopMetal2 and all cells are as
released.

Timing at the stage's own extraction (func; slow corner setup, fast corner
hold; worst pin of each kind):

=====================  ===================  ===================  ===================  ===================
Pins                   A setup before/      A hold before/       B setup before/      B hold before/
                       after (ns)           after (ns)           after (ns)           after (ns)
=====================  ===================  ===================  ===================  ===================
A_MEN of the 10        +1.720 / +1.436      +0.167 / +0.272      +2.454 / +1.907      +0.209 / +0.327
A_REN of the 10        +2.095 / +1.689      +0.187 / +0.168      +2.691 / +2.056      +0.172 / +0.142
A_WEN of the 10        +5.065 / +2.488      +0.165 / +0.241      +5.546 / +3.017      +0.163 / +0.248
whole block            +1.088 / +1.079      +0.079 / +0.079      +1.550 / +1.580      +0.078 / +0.078
=====================  ===================  ===================  ===================  ===================

The macros' input hold of 0.90 and 1.05 ns at the slow corner is in these
slacks through their Liberty; the whole block's slow-corner hold stayed at
+0.264 ns (A) and went from +0.262 to +0.250 ns (B). Sign-off's own figures
of the changed layouts are in run c05.

The changed nets are drawn on the routed layouts in ``runs/reva_change.png``
and ``runs/revb_change.png`` (``make run_change_picture``).

Sign-off
========

Both changes were signed off whole in run c05 (``make signoff`` from a
clean checkout of 23c75ee): revision A's ``signoff/fumaria_sdc_eco.toml``
ended in SIGNOFF PASS with 31 checks passed, among them frozen (11 of 11:
base layers, placement, clock tree, ports, pins, pin order, outline and the
TopMetal layers and vias with 0 changes, and 0 cells added, removed,
resized or moved, with 104 nets whose wiring differs, the cut nets
counted), goals (7 of 7), equiv and rtl with ``test_mode`` free, routing,
DRC and LVS; setup +1.127 ns, hold +0.080 ns, 42.13 mW. Revision B's
ended in SIGNOFF PASS with 31 checks passed, frozen 11 of 11 (103 nets
whose wiring differs), goals 7 of 7; setup +1.568 ns, hold +0.065 ns,
40.78 mW. The release runs of the sign-off
command are run v03.
