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
of run s06 with

.. code-block:: sh

   make metal_eco REV=reva
   make metal_eco REV=revb

at the default six threads, in build/eco/. The change is not yet signed
off: this record gives what the stage met on the way, what was fixed, and
where each revision stands.

Plan
====

The equivalence check between the synthesized base and the synthesized
changed RTL found the enable pins of the macros and one register bit of ID
differing, and the planner's simulation found 31 roots in all: the three
enables of each macro and ``u_regs.resp_rdata[8]/D``. The revision bit is
mended, as in run e01, by moving one pin to its bit's tie-high cell. For
each macro the plan builds the gated enable on one spare fed from the
enable's own cone in the layout, for example an a21oi from the two inputs
of the nand2 that drove A_MEN; A_REN is mended where it can be by moving
one input of its own gate to the new enable's inverse, and A_WEN by a nor2
of ``test_mode`` and the inverse of the write stage. The plan applied to
the layout netlist gives all 26,334 roots that the layout shares with the
netlist their changed value (16 scan outputs differ in the layout already
and are left out). ``test_mode`` reaches the twenty spares that read it
through seven spare buf_8 cells: one beside the north pin, and one at each
SRAM pair's channel and each capture bank.

What the stage met
==================

The first plans and layouts failed in these ways, each found by a check and
each fixed in the stage before the next try.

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
==  ======================================================  ===========================================

The repeated failure is the last two. In both revisions, spare pins of
several kinds in the SRAM anchor clusters can't be reached by the router
without a marker against the held wiring (mux2 at clusters 02, 45, 46 and
47, o21ai and a21oi at several others), and the spares that replace them
lie 60 to 240 um from the SRAM pins, where a spare of drive strength 1
breaks the macros' 0.595 ns slew limit. Revision B loses more anchor spares
this way than A, so its spare buffers run out before the ``test_mode``
tree is built.

Figures
=======

One layout of revision A passed every step of the stage: 70 nets rerouted
on Metal1 to Metal5 and Via1 to Via4, 0 router markers on them, 0 antenna
faults, no slew, capacitance or fanout violation, and the final netlist
proved equal to the changed RTL with ``test_mode`` free. It used 36 spares
(8 a21oi, 6 inv, 4 mux2, 10 nor2, 1 xor2, 7 buf_8), the nearest 16 to 33 um
from the pins they drive and three at 65, 66 and 160 um. The setup and hold slack
of the enable paths at the flow's extraction changed as follows (slow-corner
setup and fast-corner hold in func, the worst pin of each kind).

=====================  ===================  ===================
Pins                   Setup before/after   Hold before/after
=====================  ===================  ===================
A_MEN of the 10        +1.720 / +1.434 ns   +0.167 / +0.274 ns
A_REN of the 10        +2.095 / +1.682 ns   +0.187 / +0.168 ns
A_WEN of the 10        +5.065 / +2.501 ns   +0.165 / +0.241 ns
whole block            +1.088 / +1.080 ns   +0.079 / +0.079 ns
=====================  ===================  ===================

That layout was made before the stage took spares of another kind where
nearer, and the run that followed it with the final stage replaced it, so
it was not signed off. An earlier layout of revision A, made before items 6
and 7 above, was signed off by ``signoff run signoff/fumaria_sdc_eco.toml
--release``: 30 checks passed, among them frozen (11 of 11), goals (7 of 7,
no cell added, moved or resized), equiv and rtl with ``test_mode`` free,
bench and gatesim with the run ``test_mode`` on the RTL and both netlists,
DRC and LVS, and it failed only the electrical check on the two bank pins
of item 7 (excerpts/e02_reva_release_first.txt).

On the first netlist of revision A's change that was proved equal to the
changed RTL, the gate-level scan check with the SRAM idle test
(``make check_scan SCAN_MACRO_IDLE=1``, seed 1) found no macro enabled at
any of 1,080 clock edges from the first shift to the end of the exit reset,
where release 1.1's netlist gives 559 to 808 enabled edges at each macro.

Left open
=========

With the final stage scripts, revision B's last try rerouted its changed
nets with no router marker, and the stage's limit check then stopped it on
4 slew violations: A_MEN of g_delay[1] at 2.89 ns and of
g_delay[5] at 1.13 ns (against 0.595 ns), where an inverter that reads the
new enable lies in a cluster 170 um away because the near ones were
blocked. Revision A's last try avoided nine blocked spares in its first two
attempts and then kept 5 router markers in each later attempt, all "same
net" spacing inside one spare cluster's tie net (``spare_51_low_1``), which
is routed again because a spare input left it and which no attempt can
avoid. Neither revision's change has yet a layout that passes the stage
with the final stage scripts and then the whole sign-off, so ``make signoff`` from a
clean checkout and ``signoff run --release`` of the change configurations
were not run, and no hand-off view of the change was read back. The next
step is to free the blocked spare pins without rerouting other nets, or to
let the stage choose among spare kinds by what the router can reach before
it routes.
