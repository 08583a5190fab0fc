.. ----------------------------------------------------------------------
.. releases.rst
.. Releases of the block and their build commits
.. ----------------------------------------------------------------------

=======================
Fumaria-SDC Releases
=======================

1 Releases
==========

Each release is the set of build inputs of one commit: RTL, testbench,
constraints, flow scripts and settings, and sign-off configurations. Later
commits that change only documents and run records are recorded against the
same build commit. A release is rebuilt from its build commit by
``make signoff`` in a clean checkout of that commit. The releases are listed
in the following table, and their runs are recorded in runs/.

=======  ============  ===========  ==========  ====================================================
Release  Build commit  Recorded at  Runs        Change
=======  ============  ===========  ==========  ====================================================
1.0      47ab6f2       f3cf8ea      c02, v01    first release, revisions A and B, REVISION 0x01
1.1      38a837b       this row     r05, c03,   528 spare cells, REVISION from tie cells (0x02),
                                    e01, v02    data slew limit of 1.263 ns, metal-only ECO
                                                stage, revisions A and B
=======  ============  ===========  ==========  ====================================================

The commit that records a release adds its row, so a row can't name that
commit itself. Release 1.1 is recorded at the commit that added its row.

The annotated tag of a release (for example ``v1.0``) lies on its recorded
commit where the repository carries tags. The table is the reference, since
a copy of the main branch alone carries no tags.

2 Building a release
====================

A release is rebuilt by checking out its build commit, linking ``build/`` to
an empty folder outside the checkout and running ``make signoff``. The
metal-only ECO stage rebuilds the base layout in the same way from the
commit that it is given (Fumaria-SDC Integration Notes, section 9).
