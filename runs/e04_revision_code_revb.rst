.. ----------------------------------------------------------------------
.. e04_revision_code_revb.rst
.. Run e04, revision-code change on revision B's final tree
.. ----------------------------------------------------------------------

=============================================================
Run e04: revision code 0x03 to 0x04 on revision B's final tree
=============================================================

After run e03, revision B's clock tree was replaced by the one that meets
its power goals (run k06, trial 5a), so the revision-code change of run
e03 was made again on B's new layout. It ran in the working checkout of
fa6895c, whose rebuilt base of B equalled the new digests of
``eco/release_1.3.digests``, as

.. code-block:: sh

   make metal_eco REV=revb THREADS=4

The stage report is ``excerpts/e04_revb_stage.txt``.

1 What the stage met
====================

The plan was that of run e03: three gate pins moved between the revision
bits' tie cells. In each of six attempts the router left one short on
Metal2 at (766.0, 887.3) between the tie-low net of bit 1
(``_26063_``, which the change gave its first load) and a held net beside
its pin (``_06153_``), and the stage stopped with the marker. The stage
avoids a spare that the router marks in two attempts, but a tie named by
the plan was always taken. Now a tie net marked in two attempts is avoided
in the same way, and the pin takes the nearest other tie cell of the same
value (commit 5afa1be).

The third attempt took the tie-low cell ``u_capture.g_bank[0].u_bank.u_macro_753``
for bit 1 and routed with no marker on the five rerouted nets, 43,296
nets held. No spare was used. Setup and hold at the stage's extraction
did not move (+1.605 / +0.067 ns at the slow and fast corners), and no
slew, capacitance or fanout violation was added. The stage's paired
equivalence proof passed, register by register.

2 Sign-off
==========

The change was signed off whole with revision B's change configuration
under the release bars (``signoff run signoff/fumaria_sdc_revb_eco.toml
--release``), after run c10 and alone, in 23 minutes at eight cores. It
ended in SIGNOFF PASS with 31 checks passed, ``frozen`` 11 of 11 among
them, and no cell added, removed, moved or resized. Setup and hold are
+1.660 / +0.032 ns and ``power_mw`` 39.06 mW. The timing model of the
changed layout came within 1 ps of the block at every port and corner,
from the parasitics of this run. The excerpt is
``excerpts/e04_revb_signoff.txt``.

The hand-off views were read back by ``make check_views`` (10 views, pins
equal to A's) and the scan idle test passed on the changed netlist. Revision
A's change of run e03 avoided no tie, so the new rule leaves it as made.
