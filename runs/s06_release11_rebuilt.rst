.. ----------------------------------------------------------------------
.. s06_release11_rebuilt.rst
.. Run s06, release 1.1 rebuilt and signed off as a base
.. ----------------------------------------------------------------------

=========================================
Run s06: release 1.1 rebuilt as the base
=========================================

Release 1.2 is a metal-only change of release 1.1, so its base must be
release 1.1's layout and nothing else. The build folder of run c04 no
longer existed, so both revisions were rebuilt from the checkout at
ae9f2e9, whose build inputs are those of 38a837b, by ``make all handoff``
with the default six threads, and each was signed off by its whole
``signoff run``. The digests of the final DEF and of the GDS's shapes
layer by layer were then written to ``eco/release_1.1.digests`` by
``scripts/layout_digest.py`` (Fumaria-SDC Releases, section 2).

Figures
=======

Both sign-offs ended in SIGNOFF PASS with 30 checks passed, and the record
check found every recorded figure of run c04 again (34 of 34 items). The
figures are compared in the following table.

=====================  ====================  ====================
Figure                 Revision A, s06/c04   Revision B, s06/c04
=====================  ====================  ====================
setup slack            +1.1365 / +1.136 ns   +1.5321 / +1.532 ns
hold slack             +0.0801 / +0.080 ns   +0.0678 / +0.068 ns
power                  42.10 / 42.1 mW       40.75 / 40.7 mW
record check           34 of 34 items        34 of 34 items
whole run              SIGNOFF PASS, 30      SIGNOFF PASS, 30
=====================  ====================  ====================

The GDS writer stamps the date, so a GDS written again from the same DEF
differs from the first at byte 20 while its layer digest is the same
(checked by writing revision A's GDS twice). The digest check was seen to
fail on a DEF with one placement coordinate changed and on a GDS with one
box added on layer 8/0, and it passes on both rebuilt layouts.

Excerpts: excerpts/s06_reva_signoff.txt and excerpts/s06_revb_signoff.txt.
Revision B's run read the configuration with the scan entries already moved
to ``signoff/fumaria_sdc_released.toml``, which holds the same entries as
release 1.1's common file.
