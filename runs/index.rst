.. ----------------------------------------------------------------------
.. index.rst
.. Run table and run records
.. ----------------------------------------------------------------------

===========
Layout runs
===========

1 Run table
===========

Every run that decided something is listed in the following table, failed
ones too, with its record below. WNS and hold are slow-corner setup and
fast-corner hold in func mode. Flow figures come from the layout stages on
nominal RC, sign-off figures from the sign-off command's own extraction at
maximum and minimum RC. Overflow is the global router's, DRC the detailed
router's markers or, for sign-off runs, the kit deck's. Area is the
standard-cell area (fill, decap and tap cells excluded) with the
specification's utilization. IR drop is the sign-off IR check's worst static
drop (``ir_drop_pct``) of the two nets at the workload's power, where the run
kept it.

=====  =====  ===  ===========  =========  =====  =========  ========  =====  ======================  ========
Run    Lanes  Rev  Stage        WNS (ns)   TNS    Hold (ns)  Overflow  DRC    Area (um2, util.)       IR (%)
=====  =====  ===  ===========  =========  =====  =========  ========  =====  ======================  ========
r01    24     A    placement    +0.31      0      n/a        2,487     n/a    876,159 (50.1 %)        n/a
r01    24     A    placement    +0.48      0      n/a        2         n/a    876,159 (50.1 %)        n/a
r02    24     A    routed       +1.442     0      +0.033     0         0      n/a                     n/a
r02    24     B    routed       +1.152     0      +0.052     0         0      n/a                     n/a
r03    19     A    routed       +1.248     0      +0.060     0         0      835,027 (51.0 %)        n/a
r03    19     B    routed       +0.939     0      +0.057     0         0      835,161 (55.8 %)        n/a
s01    19     A    sign-off     +0.968     0      +0.042     0         0      835,030 (51.0 %)        n/a
s02    19     A    sign-off     +1.113     0      +0.048     0         0      838,975 (51.2 %)        n/a
s03    19     B    sign-off     +0.847     0      +0.050     0         0      836,897 (55.9 %)        n/a
c01    19     A    sign-off     +1.113     0      +0.048     0         0      838,975 (51.2 %)        n/a
c01    19     B    sign-off     +0.847     0      +0.050     0         0      836,897 (55.9 %)        n/a
r04    19     B    routed       n/a        0      n/a        0         0      838,033 (56.2 %)        n/a
r04    19     A    try          +0.077     0      +0.030     0         0      829,985 (50.7 %)        n/a
r04    19     A    try          +1.232     0      +0.053     0         0      829,725 (50.7 %)        n/a
r04    19     B    try          +0.580     0      +0.073     0         0      827,423 (55.5 %)        n/a
s04    19     B    sign-off     +0.580     0      +0.073     0         0      827,423 (55.5 %)        n/a
s05    19     A    sign-off     +1.232     0      +0.053     0         0      829,725 (50.7 %)        n/a
c02    19     A    sign-off     +1.232     0      +0.053     0         0      829,725 (50.7 %)        n/a
c02    19     B    sign-off     +0.580     0      +0.073     0         0      827,423 (55.5 %)        n/a
v01    19     A    release      +1.232     0      +0.053     0         0      829,725 (50.7 %)        n/a
v01    19     B    release      +0.580     0      +0.073     0         0      827,423 (55.5 %)        n/a
r05    19     B    try          n/a        0      n/a        0         0      838,304 (56.26 %)       n/a
r05    19     B    routed       +1.550     0      +0.078     0         0      834,296 (55.99 %)       n/a
c03    19     A    sign-off     +1.136     0      +0.080     0         0      843,979 (51.5 %)        n/a
c03    19     B    sign-off     +1.532     0      +0.068     0         0      834,296 (55.99 %)       n/a
e01    19     A    metal ECO    +1.136     0      +0.080     0         0      843,979 (51.5 %)        n/a
e01    19     B    metal ECO    +1.532     0      +0.068     0         0      834,296 (55.99 %)       n/a
c04    19     A    sign-off     +1.136     0      +0.080     0         0      843,979 (51.5 %)        0.071
c04    19     B    sign-off     +1.532     0      +0.068     0         0      834,296 (55.99 %)       0.069
v02    19     A    release      +1.136     0      +0.080     0         0      843,979 (51.5 %)        n/a
v02    19     B    release      +1.532     0      +0.068     0         0      834,296 (55.99 %)       n/a
s06    19     A    sign-off     +1.136     0      +0.080     0         0      843,979 (51.5 %)        n/a
s06    19     B    sign-off     +1.532     0      +0.068     0         0      834,296 (55.99 %)       n/a
e02    19     A    release      +1.122     0      +0.080     0         0      843,979 (51.5 %)        n/a
e02    19     A    metal ECO    +1.079     0      +0.079     0         0      843,979 (51.5 %)        n/a
e02    19     B    metal ECO    +1.580     0      +0.078     0         0      834,296 (55.99 %)       n/a
c05    19     A    sign-off     +1.136     0      +0.080     0         0      843,979 (51.5 %)        n/a
c05    19     B    sign-off     +1.532     0      +0.068     0         0      834,296 (55.99 %)       n/a
c05    19     A    change       +1.127     0      +0.080     0         0      843,979 (51.5 %)        n/a
c05    19     B    change       +1.568     0      +0.065     0         0      834,296 (55.99 %)       n/a
c06    19     A    sign-off     +1.136     0      +0.080     0         0      843,979 (51.5 %)        n/a
c06    19     B    sign-off     +1.532     0      +0.068     0         0      834,296 (55.99 %)       n/a
c06    19     A    change       +1.127     0      +0.080     0         0      843,979 (51.5 %)        n/a
c06    19     B    change       +1.568     0      +0.065     0         0      834,296 (55.99 %)       n/a
v03    19     A    release      +1.127     0      +0.080     0         0      843,979 (51.5 %)        n/a
v03    19     B    release      +1.568     0      +0.065     0         0      834,296 (55.99 %)       n/a
b01    19     A    partial      +1.232     0      +0.053     n/a       n/a    n/a                     n/a
b01    19     B    partial      +0.580     0      +0.073     n/a       n/a    n/a                     n/a
k01    19     A    clocks       n/a        n/a    n/a        n/a       n/a    n/a                     n/a
k01    19     B    clocks       n/a        n/a    n/a        n/a       n/a    n/a                     n/a
k02    19     A    routed       +1.496     0      +0.053     0         n/a    842,649 (51.5 %)        n/a
k02    19     B    routed       +1.481     0      +0.091     0         n/a    838,808 (56.3 %)        n/a
k03    19     A    clock stage  n/a        n/a    n/a        n/a       n/a    n/a                     n/a
k04    19     A    routed       +1.534     0      +0.073     0         n/a    866,229 (52.9 %)        n/a
k04    19     B    routed       +1.444     0      +0.086     0         n/a    867,200 (58.2 %)        n/a
k05    19     B    routed       n/a        0      n/a        0         n/a    834,942 (56.0 %)        n/a
k05    19     A    routed       n/a        0      n/a        0         n/a    835,883 (51.1 %)        n/a
c08    19     A    sign-off     +1.366     0      +0.064     0         0      836,164 (51.1 %)        n/a
c08    19     B    sign-off     +1.255     0      +0.081     0         0      833,985 (55.97 %)       n/a
k06    19     A    routed       +1.300     0      +0.080     0         n/a    832,842 (50.87 %)       n/a
k06    19     B    routed       +1.660     0      +0.032     0         n/a    831,674 (55.82 %)       n/a
c09    19     A    sign-off     +1.300     0      +0.080     0         0      832,842 (50.87 %)       n/a
c09    19     B    sign-off     +1.153     0      +0.043     0         0      831,329 (55.80 %)       n/a
e03    19     A    change       +1.300     0      +0.080     0         0      832,842 (50.87 %)       n/a
e03    19     B    change       +1.153     0      +0.043     0         0      831,329 (55.80 %)       n/a
c10    19     A    sign-off     +1.300     0      +0.080     0         0      832,842 (50.87 %)       0.091
c10    19     B    sign-off     +1.660     0      +0.032     0         0      831,674 (55.82 %)       0.079
e04    19     B    change       +1.660     0      +0.032     0         0      831,674 (55.82 %)       n/a
g01    19     A    current      n/a        n/a    n/a        n/a       n/a    n/a                     0.091
g01    19     B    current      n/a        n/a    n/a        n/a       n/a    n/a                     0.079
c11    19     A    sign-off     +1.300     0      +0.080     0         0      832,842 (50.87 %)       0.091
c11    19     B    sign-off     +1.660     0      +0.032     0         0      831,674 (55.82 %)       0.079
t01    19     A    timing       +1.300     0      +0.080     n/a       n/a    n/a                     n/a
t01    19     B    timing       +1.660     0      +0.032     n/a       n/a    n/a                     n/a
c12    19     A    sign-off     +1.300     0      +0.080     0         0      832,842 (50.87 %)       0.091
c12    19     B    sign-off     +1.660     0      +0.032     0         0      831,674 (55.82 %)       0.079
c13    19     A    sign-off     +1.300     0      +0.080     0         0      832,842 (50.87 %)       0.091
c13    19     B    sign-off     +1.660     0      +0.032     0         0      831,674 (55.82 %)       0.079
=====  =====  ===  ===========  =========  =====  =========  ========  =====  ======================  ========

The first row of r01 is the placement before its fix, the second after it.
The rows of r04 are revision B at 21 rows before the area recovery, and
tries whose slack, clock and electrical checks were run by the sign-off
command after it, the first with buf_2 in the clock trunk. Runs from r04 on
are at 21 rows in revision B. Runs from r05 on carry the 528 spare cells,
which the area column counts; the first row of r05 is the first build with
them, the second the kept configuration. Run c03 failed on the record check
and the view check alone (its record), and its figures are otherwise those
of c04. The rows of e01 are the trial of the metal-only change, which is not
released, with the figures of their whole sign-off runs.
Runs s06 rebuilt release 1.1 as the base of release 1.2. The first row of
e02 is the sign-off command's release run on an earlier layout of revision
A's change, which failed the electrical check alone; the other two give the
flow figures of the change as made with the final stage, at the stage's own
extraction. Run c05 is ``make signoff`` of release 1.2 from a clean
checkout: release 1.1's layouts (stage sign-off) and both changes (stage
change), each by its whole sign-off. The area of a
metal-only change is its base's, as it adds no cell.
The rows of k01 give no slack, as the run measured only the clock trees of
release 1.2's layouts (run c06). Runs k02 to k05 give the flow's own
figures, the first build of each routed trial where there were several, and
k03 stopped at the clock stage. Slack is blank where the routed build's
timing summary was not kept.
The rows of k06 are its final trees, timed by the sign-off command
(``--only slack``); the trials are in its record. Runs c09 and e03 read
A's final tree and B's first (trial 3a), runs c10 and e04 both final trees,
and a metal-only change keeps its base's figures.
The rows of g01 are the current-density check of release 1.3's layouts
(run c10's), whose IR runs gave c10's drops again. Run c11 rebuilt the same
layouts and repeated c10's figures. The rows of t01 are the timing group of
the sign-off command on the same layouts, with the shift constraints before
and after ``scan_en`` was freed; the func figures did not move. Run c12
signed off the same layouts with the new shift constraints and failed the
record check alone, on the timed endpoints and exceptions that the change
moves; run c13 passed with them recorded.
The overflow of r01 comes from a trial global route outside the flow. The
routed runs r02 and r03 were judged at global route before detailed routing
started, with no overflow and timing met.

The clock trees of release 1.2 and of the runs that rebuilt them are
given in the following table, from the flow's clock report of the routed
database at the slow corner (cells from ``clk`` to a register, mean
insertion delay and skew of ``clk``, bus clock mean less core mean, clock
network area with the SRAM clock buffers, hold cells) and sign-off's
clock network power on the workload. Run k04 is the scripted trunk, whose
clock figures were read at the clock stage only (its record).

=====  ===  =====  ======  ======  ========  =======  =====  ======
Run    Rev  Cells  Mean    Skew    Bus       Area     Hold   Clock
                   (ns)    (ns)    (ns)      (um2)    cells  (mW)
=====  ===  =====  ======  ======  ========  =======  =====  ======
k01    A    14     2.212   0.439   -0.015    26,292   727    9.35
k01    B    11-13  2.043   0.381   -0.091    23,896   513    8.46
k04    A    n/a    n/a     n/a     n/a       n/a      n/a    12.24
k04    B    n/a    n/a     n/a     n/a       n/a      n/a    12.12
c08    A    6-7    1.502   0.347   -0.051    23,769   698    8.31
c08    B    7-8    1.360   0.302   +0.055    22,921   754    8.37
k06    A    7-9    1.839   0.263   -0.041    18,198   1,039  7.17
k06    B    6-9    1.864   0.488   -0.042    17,990   993    6.70
=====  ===  =====  ======  ======  ========  =======  =====  ======

2 Records
=========

- r01_first_placement.rst, first placement of revision A
- r02_first_route.rst, first clock tree and routing of both revisions
- r03_lanes19_outline.rst, lane count and outline from measured figures
- s01_reva_signoff.rst, first whole sign-off of revision A (failed)
- s02_reva_signoff.rst, whole sign-off of revision A (passed)
- s03_revb_signoff.rst, whole sign-off of revision B and how it closed
- c01_clean_signoff.rst, ``make signoff`` from a clean checkout
- r04_revb_strip_area.rst, revision B at 21 rows and the area recovery
- s04_revb_signoff.rst, whole sign-off of revision B at 21 rows and how it
  closed (passed)
- s05_reva_signoff.rst, whole sign-off of revision A after the area
  recovery (passed)
- c02_clean_signoff.rst, ``make signoff`` from a clean checkout of the
  release candidate (passed)
- v01_release.rst, the sign-off command's release runs of release 1.0
- r05_spares_area.rst, spare cells and revision B's 56 % ceiling
- c03_clean_signoff.rst, ``make signoff`` from a clean checkout of release
  1.1 (failed on the record and view checks)
- e01_metal_eco_trial.rst, trial of the metal-only change on the revision
  code of both revisions
- c04_clean_signoff.rst, ``make signoff`` from a clean checkout of release
  1.1 (passed)
- v02_release.rst, the sign-off command's release runs of release 1.1
- s06_release11_rebuilt.rst, release 1.1 rebuilt and signed off as the
  base of release 1.2 (passed)
- e02_test_mode_change.rst, release 1.2's change on both revisions, what
  the stage met and the change as made
- c05_clean_signoff.rst, ``make signoff`` from a clean checkout of release
  1.2: release 1.1's layouts and both changes
- c06_clean_signoff.rst, ``make signoff`` from a clean checkout of release
  1.2 with the fixed model check step: all four sign-offs and 33 own checks
  passed
- v03_release.rst, the sign-off command's release runs of release 1.2's
  change configurations
- b01_release10_rebuilt.rst, release 1.0 rebuilt from its build commit and
  read by a partial run of the sign-off command
- k01_clock_baseline.rst, the clock trees of release 1.2 measured by the
  clock report as the baseline of release 1.3
- k02_folded_old_tree.rst, release 1.2's RTL in all layers with release
  1.1's clock stage, which puts revision B over the 56 % ceiling
- k03_trunk_trials.rst, scripted trunk trials at the clock stage
- k04_trunk_routed.rst, the scripted trunk routed in both revisions, its
  area and power, and the estimates that misjudged its balance
- k05_builder_port_stages.rst, the builder's tree at 1,000 um and the bus
  clock's port stages
- c08_clean_signoff.rst, ``make signoff`` of release 1.3's candidate: every
  check but ``record``, the release's clock and power figures, and the
  revision-code trial on it
- k06_clock_power.rst, clock network power: the tree builder's roots
  behind the clock gates, the ``clk`` port buffer and the skew bound, with
  the pictures of the final trees (reva_clock.png, revb_clock.png)
- c09_clean_signoff.rst, ``make signoff RELEASE=1`` of release 1.3 from a
  clean checkout: A signed off, B open on its two power goals
- e03_revision_code_on_13.rst, the revision-code change 0x03 to 0x04 on
  release 1.3's layouts, made and signed off whole in both revisions
  (revision B on its first final tree)
- c10_clean_signoff.rst, ``make signoff RELEASE=1`` of release 1.3 with
  revision B's tree that meets its power goals
- e04_revision_code_revb.rst, the revision-code change on revision B's
  final tree, and the stage's tie fallback that it needed
- g01_grid_current.rst, current density of release 1.3's supply grids at
  the workload's and the stress currents, with the picture of revision A's
  grid (reva_grid.png)
- c11_clean_signoff.rst, ``make signoff RELEASE=1`` of release 1.3 with the
  stress runs and the current-density check: 22 own checks passed
- t01_scan_enable_timing.rst, ``scan_en`` in the shift timing of release
  1.3's layouts, before and after its case analysis was taken out
- c12_clean_signoff.rst, ``make signoff RELEASE=1`` of release 1.3 with
  ``scan_en`` timed in shift: failed on the record check alone
- c13_clean_signoff.rst, ``make signoff RELEASE=1`` of release 1.3 with
  ``scan_en`` timed in shift and its figures recorded: both revisions and
  22 own checks passed

The pictures of each revision are drawn from the databases of run c03 by
``make run_pictures`` and ``make routed_picture``: the floorplan at detailed
placement (reva_floorplan.png, revb_floorplan.png), the global router's
usage per gcell (reva_congestion.png, revb_congestion.png) and the routed
layout (reva_routed.png, revb_routed.png). Short excerpts of the sign-off
reports are in excerpts/. The change pictures (reva_change.png,
revb_change.png) are drawn from run c05's changed layouts by
``make change_picture``. ``signoff.csv`` holds the figures that the
sign-off command's record check compares against.
