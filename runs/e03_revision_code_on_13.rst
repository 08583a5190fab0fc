.. ----------------------------------------------------------------------
.. e03_revision_code_on_13.rst
.. Run e03, revision-code change on release 1.3's layouts
.. ----------------------------------------------------------------------

==========================================================
Run e03: revision code 0x03 to 0x04 on release 1.3, in metal
==========================================================

The run shows that the spares, the revision ties and the metal-only stage
survive release 1.3's new clock trees. The change sets REVISION from 0x03
to 0x04 with the bench's expected ID to match
(``tests/cases/eco_revision_0x04.patch``). It is a trial and is not
released. It ran in the working checkout after commit 4c851ca, whose layout
sources are release 1.3's, as

.. code-block:: sh

   make metal_eco REV=reva THREADS=4
   make metal_eco REV=revb THREADS=4

with the stage's defaults: the checkout's own build as the base and
``eco/release_1.3.digests``. Revision B's layout here is its first final
tree (run k06, trial 3a, signed off in run c09), which was replaced after
this run by the tree that meets B's power goals; run e04 made the change
again on that one. Revision A's layout is release 1.3's. The rebuilt base of both revisions equalled
the digests, which run c09's clean build equalled too. The stage reports
are ``excerpts/e03_reva_stage.txt`` and ``excerpts/e03_revb_stage.txt``.

1 Plan and change
=================

The equivalence check between the base's and the changed RTL's synthesized
netlists found three differing points, bits 8 to 10 of ID
(``u_regs.resp_rdata[8:10]/D``). The planner cleared them by moving one
pin of each bit's read gate between the bit's tie cells, the same in both
revisions:

.. code-block:: text

   rewire  _32169_  A2  tie 1 u_regs.u_revision.g_bit[2].u_high
   rewire  _32133_  A1  tie 0 u_regs.u_revision.g_bit[0].u_low
   rewire  _32149_  A  tie 0 u_regs.u_revision.g_bit[1].u_low

No spare was used. Each revision routed in the first attempt with five
nets rerouted and no router marker on them, 43,387 (A) and 42,905 (B)
nets held. The tie-low cell of bit 2 keeps its net without loads. Setup
and hold at the stage's extraction did not move (A +1.291 / +0.081 ns, B
+1.076 / +0.064 ns at the slow and fast corners), and no slew,
capacitance or fanout violation was added. The stage took 34 s (A) and
30 s (B) from plan to routed database.

2 Equivalence with gate copies
==============================

The stage's own proof compares the changed RTL with the routed netlist.
On release 1.3's netlist, which holds the clock stage's copies of three
clock gates (12 copies in A, 9 in B), the proof first ended without an
answer: it found no relation between the registers, and it left the copies
without a partner. It now pairs registers one to one and lets each take a
copy of its gate (``--gate-copies`` of the equivalence job), and proved
both revisions equivalent, register by register, with ``scan_en`` held off
and ``test_mode`` free, in about a minute each. As a check of the check,
the same job on the unchanged layout of A (the candidate of run c08, with
its gate copies) against the changed RTL found five differing points and
gave no pass.

3 Sign-off
==========

Each change was signed off whole with its revision's change configuration
and the release bars (``signoff run signoff/fumaria_sdc_eco.toml
--release`` and ``fumaria_sdc_revb_eco.toml``), one run at a time after run
c09. Both ended in SIGNOFF PASS with 31 checks passed, ``frozen`` 11 of 11
among them, and no cell added, removed, moved or resized. The excerpts are
``excerpts/e03_reva_signoff.txt`` and ``excerpts/e03_revb_signoff.txt``.

=====================================  ==============  ==============
Figure, sign-off                       Revision A      Revision B
=====================================  ==============  ==============
setup / hold slack (ns)                +1.300 / +0.080 +1.153 / +0.043
``power_mw``                           39.60           39.89
cells added, removed, moved, resized   0, 0, 0, 0      0, 0, 0, 0
whole run, eight cores                 29 min          28 min
=====================================  ==============  ==============

The change's own checks passed too: the scan idle test on the changed
netlists (no SRAM enabled at any clock edge of 1,080 cycles), and the
timing models of the changed layouts against the block, within 3 ps (A)
and 2 ps (B) at every port and corner, from the parasitics of these
sign-off runs.

The hand-off views of both changed layouts were read back by
``make check_views`` (10 views each, pins of B equal to A's).
