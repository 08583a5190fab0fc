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
1.3      -        46f4501       see below    k01-k06,    all layers, release 1.2's RTL (REVISION
                                             c09, c10,   0x03), clock trees rebuilt for power and
                                             e03, e04,   area, revisions A and B; current-density
                                             g01, c11,   analysis added at d24ec2f; shift
                                             t01, c12,   constraints that time ``scan_en`` from
                                             c13         21c457b
=======  =======  ============  ===========  ==========  ==============================================

The commit that records a release adds its row, so a row can't name that
commit itself. Release 1.2's and release 1.3's are the commits that add
their rows.

Release 1.2's build commit holds release 1.1's RTL, testbench,
constraints and layout flow unchanged, and ``make`` rebuilt release 1.1's
layouts from it to their digests (section 2, runs c05 and c06). The change
is ``eco/test_mode_idle.patch`` of that commit, with the stage that makes
it. Release 1.2's build inputs were first those of 23c75ee (run c05);
d488991 adds only the fixed model check step of ``make signoff``, and run
c06 from it passed every sign-off and own check on the same final layouts
(equal by sha256).

A metal-only release names its base release. Its build commit holds the base
release's sources unchanged, so that ``make`` rebuilds the base layout, and
the change as a patch in eco/, which the ECO stage applies to a copy
(Fumaria-SDC Integration Notes, section 9). An all-layer release such as 1.3
names no base (section 5).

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
revisions; run c02's files were not kept. A whole sign-off of the rebuild
was not run. The digests of that rebuild are given in the following table,
for a later rebuild to be compared with.

========  ====================  ======================================================================
Revision  File                  sha256, release 1.0 (run b01)
========  ====================  ======================================================================
A         final DEF             558ef290cbb8b1062c4cfedfc14c8fa89a04b264eef9fffeced7294bec50e78c
A         GDS, shapes by layer  7780336e87a6602ba8ec5cf4264fd87e26a7f3f0bac6785aefcfcd75ac6c05ce
B         final DEF             9cae77cf1aff2136830b76738ac27f266db6ffb8a1860122072a737b9b5197be
B         GDS, shapes by layer  75f0f7d81aebba2df0f4744f75a48c5546e33fa70c9d960ea7cc94317d247644
========  ====================  ======================================================================

Release 1.3's final layouts are the default base of the metal-only stage,
and their digests, from run c10's clean build, are given in the following
table and in ``eco/release_1.3.digests``.

========  ====================  ======================================================================
Revision  File                  sha256, release 1.3 (run c10)
========  ====================  ======================================================================
A         final DEF             03af85a5cbf2cffc1671ae3d707b1ba146e34959ad2a24e4d9c1b364f218da14
A         GDS, shapes by layer  1523c4fc527bdaf9f0a38cde0fd219b5a1890740be69d64d7c1994c331b561e2
B         final DEF             04dc9794356fee247b4183e1bd2c77b1ac365dfe4e8e341347033545c28cc593
B         GDS, shapes by layer  27f17b8e171ac44cdb48fa70b996b7a6aa236d76222061dde1ecd7752c94b7e6
========  ====================  ======================================================================

3 Building a release
====================

A release is rebuilt by checking out its build commit, linking ``build/`` to
an empty folder outside the checkout and running ``make signoff``. For
release 1.2 (d488991) this builds release 1.1's layout of each revision,
checks its digests, applies the change and signs off both the base and the
change. Releases 1.0 and 1.1 are rebuilt from their own build commits in
the same way. The ECO stage can also rebuild a base from any commit that it
is given with ``ECO_BASE`` (Fumaria-SDC Integration Notes, section 9).

After release 1.2 the patch was folded into the sources, so it left
``make signoff``, which can't apply it to RTL that already holds it.
``make signoff`` now builds both revisions of the sources as they stand and
signs them off, and release 1.2 is rebuilt only from its build commit.

4 Metal-only changes of release 1.1
===================================

Release 1.1's ECO stage was first tried on the revision code alone, from
0x02 to 0x03 on both revisions (run e01). The trial is not released. In
each revision it moved one pin and rerouted 2 nets on Metal1 to Metal3, and
no cell was added or moved. The whole sign-off of each change ended in
SIGNOFF PASS, with ``[frozen]`` 11 of 11 items.

In release 1.1, ``test_mode`` has no function inside the block and is
listed as an unread input. Release 1.2 makes it hold the ten SRAMs idle and
sets REVISION to 0x03, as a metal-only change of release 1.1 (run e02). The
function and its entry and exit sequences are specified in the Fumaria-SDC
Design Specification, sections 2.5, 2.6 and 6, in Fumaria-SDC Ports and
Registers, sections 1 and 3.1, and in the Fumaria-SDC Integration Notes,
sections 6 and 9.4. The change uses 36 spares in each revision and routes
94 (A) and 96 (B) nets on Metal1 to Metal5 and Via1 to Via4, with every
other wire held (picture ``runs/reva_change.png``). Equivalence and the RTL
check compare it with ``test_mode`` free, as does the stage's own proof.
The stage's router checks its own markers only, and sign-off's routing
check found faults that it had passed (run e02, items 13 and 15), so a
change is judged by sign-off alone.

``make signoff`` from a clean checkout of d488991 with an empty build folder
(run c06, 3 h 49 min) rebuilt release 1.1's layout of each revision, held
its final DEF and GDS to the digests of section 2, made the change, and ran
the whole ``signoff run`` of all four configurations with the project's own
checks, which ended ``signoff: 33 passed, 0 failed``. The sign-off figures
are given in the following table (setup at the slow corner, hold at the
fast corner, func mode).

=============================  ===============  ==========  ==========  =========  ========
Configuration                  Layout           Checks      Setup (ns)  Hold (ns)  Power
=============================  ===============  ==========  ==========  =========  ========
``fumaria_sdc.toml``           A, release 1.1   30 passed   +1.1365     +0.0801    42.10 mW
``fumaria_sdc_revb.toml``      B, release 1.1   30 passed   +1.5321     +0.0678    40.75 mW
``fumaria_sdc_eco.toml``       A, change        31 passed   +1.127      +0.0801    42.13 mW
``fumaria_sdc_revb_eco.toml``  B, change        31 passed   +1.5678     +0.0649    40.78 mW
=============================  ===============  ==========  ==========  =========  ========

Each of the four ended in SIGNOFF PASS with the record check's 34 of 34
items. Both changes passed ``[frozen]`` with 11 of 11 items and their goals
with 7 of 7, so no cell was added, moved or resized. Run c05, from 23c75ee,
whose build inputs differ only in the own-check step script, gave the same
four verdicts and figures on the same final layouts (equal by sha256). Its
own checks ended 31 passed, 2 failed. The model checks of both changes
failed because the step built the base layout into the change's folder, and
with the step fixed they passed in run c06. The release runs of both change
configurations (run v03, ``signoff run --release``, on changed layouts
whose final DEFs equal run c05's) ended in SIGNOFF PASS with 31 checks
each, ``[frozen]`` 11 of 11 and the figures of run c05.

The checks of the change itself are given in the following table.

=============================  ==========================================================  ========
Check                          Result                                                      Runs
=============================  ==========================================================  ========
bench run ``test_mode``        sees no SRAM enabled from the raising of ``test_mode`` to   c05, c06
                               the end of the exit reset, then checks the first access
                               and ID 0x03. It fails on release 1.1's RTL (6,619
                               accesses). All twelve runs pass on the changed RTL and on
                               both final netlists of each revision.
``make check_eco_mutants``     74 of 74 mutants of the patch's new RTL lines caught.       c05, c06
                               Without the ``test_mode`` run 20 survive (run c05).
``make check_scan``            no SRAM enabled at any of 1,080 clock edges from the first  c05, c06
``SCAN_MACRO_IDLE=1``          shift to the end of the exit reset, against 559 to 808
                               enabled edges at each SRAM of release 1.1's netlists
hand-off views                 written from the changed layout and read back by            c05, c06
                               ``make check_views``
timing models                  ``make model_check``, 4,812 port figures each, within       c06
                               3 ps of the change's sign-off
=============================  ==========================================================  ========

The twelve bench runs took 46 s (A) and 48 s (B) in the release runs of the
changes, beside other runs (run v03). The command notes a bench above 40 s
as slow and does not fail it.

5 Release 1.3
=============

Release 1.3 is an all-layer release of both revisions, built from commit
46f4501. The RTL, testbench and design file equal release 1.1's with
release 1.2's patch applied, file by file, and ``make signoff`` builds and
signs off both revisions of them. REVISION stays 0x03, because REVISION
names the RTL, so dies of releases 1.2 and 1.3 read the same code.
``make signoff RELEASE=1`` from a clean checkout of 46f4501 (run c10) gave
SIGNOFF PASS in both revisions under the release bars, with both power
goals of each met, and all 18 own checks passed.
The final layouts' digests stand in ``eco/release_1.3.digests`` as the
metal-only stage's default base. The revision-code change 0x03 to 0x04 was
made on them and signed off whole, with ``[frozen]`` passed and no cell
added, moved or resized (runs e03 for A and e04 for B).

An earlier build commit, 40a20c8, carried revision B's first final tree,
whose power missed both of B's goals (run c09, in which A passed and B
failed ``goals`` alone). B's tree was then replaced by one that meets them
(run k06, trial 5), and A's layout stayed as it was.

The clock trees of both revisions are rebuilt for power and area. Run k01
measured release 1.2's trees as the baseline, and the targets are given in
the following table.

=============================================  ==============================  ===================
Figure                                         Release 1.2                     Release 1.3 target
=============================================  ==============================  ===================
cells from ``clk`` to a register clock pin,    14 (A), 11 to 13 (B), run k01   at most 10
clock gates counted
mean core insertion delay at the registers,    2.212 ns (A), 2.043 ns (B),     at most 1.6 ns
slow corner                                    run k01
register skew of each clock, slow corner       ``clk`` 0.439 ns (A),           at most 0.20 ns
                                               0.381 ns (B), run k01
cells from ``s_axi_aclk`` to a register        20 (A), 18 (B), run k01         at most 10
bus mean arrival less core mean, slow and      -0.015 and +0.030 ns (A),       within 0.10 ns
fast corner                                    -0.091 and +0.007 ns (B),
                                               run k01
clock network cell area (trees and SRAM        26,292 um2 (A), 23,896 um2      at most 75 % of
clock buffers)                                 (B), run k01                    release 1.1's
                                                                               (A 19,719 um2,
                                                                               B 17,922 um2)
hold cells (instances named ``hold*``)         727 (A), 513 (B), run k01       fewer
``clock_power_mw``                             9.35 mW (A), 8.46 mW (B),       at most 80 %
                                               run c06
``power_mw``                                   42.13 mW (A), 40.78 mW (B),     at most 96 %
                                               run c06                         (A 40.4 mW,
                                                                               B 39.1 mW)
utilization with spares                        51.5 % (A), 55.99 % (B),        A at most 51.2 %,
                                               run c04                         B at most 55.7 %
=============================================  ==============================  ===================

Release 1.1's layout of revision B, which release 1.2 keeps, stood at
55.99 % with the spares in, about 55 um2 of room at routing below the
specification's 56 % (run c04).
An all-layer build of release 1.2's RTL with release 1.1's clock stage
puts revision B at 56.30 % with spares (55.90 % without), over that
ceiling, as ``make check_floorplan_final`` measured it on that build (run
k02).

The trees as built are given in the specification, section 7.6, and their
figures against these targets in run c10's record. Revision A meets the
depths, the bus match, the clock area, both power goals and utilization,
and misses insertion delay (1.839 ns), skew (0.263 ns) and hold cells
(1,039). Revision B meets the depths, the bus match and both power goals,
and misses insertion delay (1.864 ns), skew (0.488 ns), clock area
(17,990 um2 against 17,922), hold cells (993) and utilization (55.82 %).
Each miss stands with its best figure and cause in ``signoff/pending``
after three or more trees (runs k04, c08 and k06).

The current density of both revisions' supply grids was judged on release
1.3's layouts at the workload's currents and at a stress workload's, 1.62
times as high (run g01). Every item stands within its limit, the worst at
16.4 % of it (Fumaria-SDC Design Specification, section 7.7), so the
layouts of release 1.3 stay, and the analysis joins their hand-off with the
supply pin currents of Fumaria-SDC Integration Notes, section 5.4. Commit
d24ec2f adds it: the testbench's stress run (the twelve signed-off runs
unchanged), the stress configurations, the check and its place in ``make
signoff``. ``make signoff RELEASE=1`` from a clean checkout of d24ec2f (run
c11) rebuilt both revisions to the digests of ``eco/release_1.3.digests``,
passed both sign-offs under the release bars and all 22 own checks, the
current-density check of both revisions included.

From commit 21c457b, release 1.3's shift constraints hold only
``test_mode`` and leave ``scan_en`` free, so its transition between shift
and capture is timed to every scan flip-flop and clock gate. On release
1.3's layouts it meets setup by 20.432 ns (A) and 21.397 ns (B) at the
slow corner and hold by 0.195 ns and 0.268 ns at the fast corner (run t01).
The layouts are unchanged, and release 1.3's hand-off takes the new
``fumaria_sdc_shift.sdc``. ``make signoff RELEASE=1`` from a clean checkout
of 7e9d6d5, which records the figures that the change moves (run c12), rebuilt
both revisions to the digests of ``eco/release_1.3.digests`` and passed both
sign-offs under the release bars and all 22 own checks (run c13).
