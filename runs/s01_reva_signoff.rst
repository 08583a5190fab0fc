.. ----------------------------------------------------------------------
.. s01_reva_signoff.rst
.. First whole sign-off run of revision A
.. ----------------------------------------------------------------------

==============================================
Run s01: first whole sign-off of revision A
==============================================

1 Setting
=========

The whole ``signoff run signoff/fumaria_sdc.toml`` was run on revision A as
built in run r03 (19 lanes, final outline), in both modes and at the slow,
typical and fast corners. It took 26 minutes on 8 cores, 1,575 s of it in
DRC with the kit's main and extra rules. The excerpt of the report is
``runs/excerpts/s01_reva_signoff.txt``.

2 Failures and causes
=====================

Twenty-six checks passed. Four failed, with these lines of the report.

::

    FAIL  structure    5 of 6 items passed
          fail unread_input: 5 unread inputs not listed under [[allow]]
          what = "unread_input": s_axi_araddr[0], s_axi_araddr[1],
          s_axi_awaddr[0], s_axi_awaddr[1], test_mode
    ERROR ir           0 of 2 items passed
          error drop/VDD: power.sources: ['TopMetal1', 18.4, 1339.58] lies
          on no wire of VDD
    ERROR goals        2 of 3 items passed
          error ir_drop_pct: this run measured no figure ir_drop_pct
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for fumaria_sdc

The byte-address bits are unread by design, since every register is a
32-bit word, and test_mode has no function inside the block. The feed-point
file still held the strap crossings of the outline before run r03, so one
point lay above the new die. The goal on the drop had no figure because ir
did not run, and no figures had been recorded yet.

3 Fixes
=======

The unread inputs are listed under ``[[allow]]`` with their reasons. The
feed points are now rebuilt by ``make all`` with every layout of a
revision. A second setup repair after legalizing was added in the same
round (run r03). The next run records its figures with ``--record``.

4 Result
========

A separate run of power and ir on the same database with the new feed
points passed, with a static drop of 0.084 % (1.003 mV) at 42.5 mW. Setup
slack was +0.968 ns (func, slow corner) and hold slack +0.042 ns (func, fast
corner) in this run.
