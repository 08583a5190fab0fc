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

=======  =======  ============  ===========  ==========  ==============================================
Release  Base     Build commit  Recorded at  Runs        Change
=======  =======  ============  ===========  ==========  ==============================================
1.0      -        47ab6f2       f3cf8ea      c02, v01,   first release, revisions A and B, REVISION 0x01
                                             b01
1.1      -        38a837b       7bd8836      r05, c03,   528 spare cells, REVISION from tie cells
                                             e01, v02    (0x02), data slew limit of 1.263 ns,
                                                         metal-only ECO stage, revisions A and B
1.2      1.1      d488991       see below    s06, e02,   metal only: ``test_mode`` holds the ten
                                             c05, c06,   SRAMs idle, REVISION 0x03, 36 spares in
                                             v03         each revision, Metal1 to Metal5 and Via1
                                                         to Via4 changed, revisions A and B
=======  =======  ============  ===========  ==========  ==============================================

The commit that records a release adds its row, so a row can't name that
commit itself; release 1.2's is the commit that adds its row, and the next
release's row names it.

Release 1.2's build commit holds release 1.1's RTL, testbench,
constraints and layout flow unchanged, and ``make`` rebuilt release 1.1's
layouts from it to their digests (section 2, runs c05 and c06). The change
is ``eco/test_mode_idle.patch``, with the stage that makes it. Release
1.2's build inputs were first those of 23c75ee (run c05); d488991 adds only
the fixed model check step of ``make signoff``, and run c06 from it passed
every sign-off and own check on the same final layouts (equal by sha256).

A metal-only release names its base release. Its build commit holds the base
release's sources unchanged, so that ``make`` rebuilds the base layout, and
the change as a patch in eco/, which the ECO stage applies to a copy
(Fumaria-SDC Integration Notes, section 9).

The annotated tag of a release (for example ``v1.0``) lies on its recorded
commit where the repository carries tags. The table is the reference, since
a copy of the main branch alone carries no tags.

2 Released layouts
==================

The final DEF and GDS of release 1.1 are the base of every metal-only
release on it, so their digests are recorded in the following table and in
``eco/release_1.1.digests``, from which the ECO stage checks a rebuilt base
before it starts. The GDS writer stamps the date into the file, so the GDS is
held by a digest of its shapes layer by layer (``scripts/layout_digest.py``).
The layouts were rebuilt from 38a837b in run s06, whose sign-off figures
equal those of run c04 for both revisions.

========  ====================  ======================================================================
Revision  File                  sha256
========  ====================  ======================================================================
A         final DEF             409fae36e0b2e2c51416648c2df443c0ba0c6cb604e2b4fc3c8e3d9ac7041ec3
A         GDS, shapes by layer  d783b33d95fdf1259b2a40003b3e3178bc5afc6cacaae341778bf74cad19c3d2
B         final DEF             84a050e451ab4a2612c81d9cd6875321610938a5399f71891c7a49326b2ff069
B         GDS, shapes by layer  fc04c0117de3e6c5405a5decc966caad88f255ad0fe63cd9cbb5575574f8504b
========  ====================  ======================================================================

Release 1.0 was rebuilt from 47ab6f2 in run b01, whose figures of a partial
run (size, parasitics, slack and power) equal those of run c02 for both
revisions; run c02's files were not kept. The digests of that rebuild are
given in the following table, for a later rebuild to be compared with.

========  ====================  ======================================================================
Revision  File                  sha256, release 1.0 (run b01)
========  ====================  ======================================================================
A         final DEF             558ef290cbb8b1062c4cfedfc14c8fa89a04b264eef9fffeced7294bec50e78c
A         GDS, shapes by layer  7780336e87a6602ba8ec5cf4264fd87e26a7f3f0bac6785aefcfcd75ac6c05ce
B         final DEF             9cae77cf1aff2136830b76738ac27f266db6ffb8a1860122072a737b9b5197be
B         GDS, shapes by layer  75f0f7d81aebba2df0f4744f75a48c5546e33fa70c9d960ea7cc94317d247644
========  ====================  ======================================================================

3 Building a release
====================

A release is rebuilt by checking out its build commit, linking ``build/`` to
an empty folder outside the checkout and running ``make signoff``. For
release 1.2 this builds release 1.1's layout of each revision, checks its
digests, applies the change and signs off both the base and the change.
Releases 1.0 and 1.1 are rebuilt from their own build commits in the same
way. The ECO stage can also rebuild a base from any commit that it is given
with ``ECO_BASE`` (Fumaria-SDC Integration Notes, section 9).
