.. ----------------------------------------------------------------------
.. e01_metal_eco_trial.rst
.. Run e01, trial of the metal-only change on both revisions
.. ----------------------------------------------------------------------

===============================================
Run e01: metal-only change of the revision code
===============================================

The metal-only ECO stage was tried once on each revision, on the revision
field alone: release 1.1's code 0x02 to the next, 0x03, with the bench's
expected ID changed to match (tests/cases/eco_revision_code.patch). The
trial is not released. It ran as

.. code-block:: sh

   make metal_eco REV=reva ECO_BASE=8a72b8e ECO_PATCH=tests/cases/eco_revision_code.patch THREADS=6
   make metal_eco REV=revb ECO_BASE=8a72b8e ECO_PATCH=tests/cases/eco_revision_code.patch THREADS=6

in its own folder, build/eco/, with the base rebuilt there from commit
8a72b8e. Its layout inputs are those of release 1.1 (commit 38a837b, whose
later changes touch only the change stage, checks, pictures and the
record), and the rebuilt base's final DEF equals run c03's byte for byte.

Plan and change
===============

The equivalence check between the base's and the changed RTL's synthesized
netlists found one differing point, ``u_regs.resp_rdata[8]/D``. The planner
found the one-pin fix that clears it and leaves every other point alone:

.. code-block:: text

   # root    u_regs.resp_rdata[8]/D
   rewire  _32007_  A2  tie 1 u_regs.u_revision.g_bit[0].u_high

The gate that reads bit 8 of ID (an a22oi_1) moves its pin from the bit's
tie-low cell to the tie-high cell beside it. The tie-low cell keeps its
net, now without loads, as the unused cell of every other bit does, so a
later change can move the bit back. No spare was needed. The first try
stopped, because the layout holds the revision ties and their nets by
dont_touch and the change could not move the pin. The stage now lifts the
hold on the cells and nets whose pins it moves and puts it back after. It
had also swept the tie-low cell, and now keeps both cells of each bit.

Figures
=======

The figures of both revisions are given in the following table. Slack is
the flow's own extraction of the base (before) and of the changed layout
(after), slow-corner setup and fast-corner hold.

=================================  ======================  ======================
Figure                             Revision A              Revision B
=================================  ======================  ======================
spares used                        0 of 528                0 of 528
pins moved                         1                       1
nets rerouted (sign-off's count)   2                       2
layers changed                     Metal1 to Metal3,       Metal1 to Metal3,
                                   Via1 and Via2           Via1 and Via2
cells added, moved, resized        0, 0, 0                 0, 0, 0
router markers, antenna faults     0, 0                    0, 0
change itself (apply, route,       13 s                    13 s
extract)
whole stage, base rebuilt          194 s                   197 s
setup before and after             +1.088, +1.088 ns       +1.550, +1.550 ns
hold before and after              +0.079, +0.079 ns       +0.078, +0.078 ns
equivalence with changed RTL       proved                  proved
floorplan check, revision code     0x03                    0x03
=================================  ======================  ======================

The two rerouted nets are the bit's net, now on the tie-high cell, and the
tie-low cell's net, whose wire to the gate is gone. Every other net was held
as fixed wiring while the changed net was routed, and its wiring was then
spliced into the base's DEF, so no other wire moved.

Sign-off
========

Revision A's change was signed off by the whole run of
``signoff/fumaria_sdc_eco.toml`` (with ``--record``, which wrote its first
figures), which ended in SIGNOFF PASS with 30 checks passed
(runs/excerpts/e01_reva_signoff.txt). Its ``[frozen]`` section held the base
layers, placement, clock tree, ports, pins, pin order, outline and the
TopMetal1 and TopMetal2 layers with their vias to the base's final DEF:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   frozen figures: cells_added=0, cells_removed=0, cells_resized=0, cells_moved=0, nets_rerouted=2
   SIGNOFF PASS fumaria_sdc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its setup slack is +1.136 ns and its hold slack +0.080 ns, as in the base
(run c04), and the wiring grew by 1.9 um.

Revision B's change was first signed off in part, by ``--only
frozen,equiv,rtl,routing,goals`` (runs/excerpts/e01_revb_partial.txt):
frozen (11 of 11 items, the same figures as revision A's), equiv, rtl and
routing passed. Its goals check failed there only because a run limited to
those checks measures none of the figures that the goals bound (die area,
IR drop, the bench's figures); that is a trait of the partial run, not of
the layout.

The whole run of ``signoff/fumaria_sdc_revb_eco.toml`` (with ``--record``)
then ended in SIGNOFF PASS with 30 checks passed, frozen 11 of 11 items
with the same figures (runs/excerpts/e01_revb_signoff.txt). Its setup slack
is +1.532 ns and its hold slack +0.068 ns, as in the base (run c04).

Not done
========

The spare path of the stage (a new gate mapped onto the nearest free
spare) is not part of this trial. It was run on a second test input,
tests/cases/eco_logic_change.patch, which adds a term to the estimate start
with
``make metal_eco REV=reva ECO_BASE=8a72b8e
ECO_PATCH=tests/cases/eco_logic_change.patch ECO_DIR=build/eco_logic``. Its
first two tries failed: the spare chosen was held by dont_touch, and then
the inverter took a buffered copy of its input net that lay behind the pin
that the new a21oi drives, which closed a loop that the equivalence check
rejected. Both were fixed in the stage. The third try took an inv_1 and an
a21oi_1 116 and 126 um from their pins, rerouted 7 nets on Metal1 to
Metal5 with no router marker or antenna fault, kept setup and hold within
2 ps of the base, and was proved equal to the changed RTL. It was not run
under sign-off. A patch that adds a register (tests/cases/eco_new_register.patch)
is refused by the planner, as it should be.
