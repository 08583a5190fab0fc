.. ----------------------------------------------------------------------
.. c03_clean_signoff.rst
.. Run c03, make signoff from a clean checkout of release 1.1 (failed)
.. ----------------------------------------------------------------------

===============================================
Run c03: clean sign-off of release 1.1 (failed)
===============================================

``make signoff`` ran from a clean checkout of commit 8a72b8e with an empty
build folder, six threads, in 65 minutes. A first start at ed10449 was
stopped after revision A's build, because the scan shift check counted the
14 spare flip-flops as flip-flops on no chain. The check now counts them
apart (commit 8a72b8e).

Failures
========

Both whole ``signoff run`` ended in SIGNOFF FAIL on the record check alone,
and the project's own view check failed on both revisions:

.. code-block:: text

   signoff_reva  FAIL  record  33 of 34 items passed
                 fail wire_length_um: 2.8775e+06, recorded as 2.7519e+06 (within 5.5e+04)
   signoff_revb  FAIL  record
                 fail setup_slack_ns: 1.5321, recorded as 0.5796 (within 0.174)
   views_reva    FAIL  fumaria_sdc_max.spef: 414 nets without full parasitics
                 (spare_00_a21oi_1_0/Y, spare_00_inv_1_0/Y, ...)
   signoff: 12 passed, 4 failed

The record holds release 1.0's figures. Release 1.1's spares lengthen the
wiring of revision A by 4.6 %, and the data slew limit moved revision B's
setup slack from +0.580 ns to +1.532 ns, beyond the check's 2 % of the
period. The figures were recorded again by ``signoff run --record --only
routing`` (A) and ``--only slack`` (B) on this run's layouts, and the file
was committed.

The view check held every unannotated driver in the hand-off SPEF to be a
port that drives nothing. The spare outputs are open, so the extraction has
no wire for them. The check now also passes a cell output that has no load,
and still fails any loaded net without parasitics.

Figures
=======

Every other check passed, with the figures in the following table. They
equal those of run c04, which rebuilt the same layouts.

==========================  ============  ============
Figure                      Revision A    Revision B
==========================  ============  ============
setup slack (slow)          +1.136 ns     +1.532 ns
hold slack (fast)           +0.080 ns     +0.068 ns
power, workload             42.10 mW      40.75 mW
static IR drop              0.071 %       0.069 %
clock slew (typical)        95.7 ps       96.6 ps
port skew                   0.176 ns      0.094 ns
cell area                   843,979 um2   834,296 um2
utilization, spares in      51.5 %        55.99 %
wire length                 2,877,506 um  2,668,866 um
logic cells                 32,063        32,063
mutants caught              100 %, 90 %   100 %, 90 %
==========================  ============  ============
