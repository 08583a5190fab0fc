.. ----------------------------------------------------------------------
.. k01_clock_baseline.rst
.. Run k01, clock trees of release 1.2 measured as a baseline
.. ----------------------------------------------------------------------

=============================================
Run k01: the clock trees of release 1.2
=============================================

Release 1.3 rebuilds both clock trees for power and area, and each of its
figures is judged against release 1.2. This run measured the trees of
release 1.2's final layouts, which run c06 built and signed off: the
metal-only change's ``12_final`` databases of both revisions, with their
own extraction at maximum RC for the slow corner, nominal RC for the
typical one and minimum RC for the fast one, as ``stage_parasitics`` reads
a routed stage. The layouts were copied out of run c06's build folder, and
the report ran on the copies with

.. code-block:: sh

   make clock_report REV=reva REV_DIR=<copy of c06's eco/reva> CLOCK_REPORT_STAGE=12_final THREADS=4
   make clock_report REV=revb REV_DIR=<copy of c06's eco/revb> CLOCK_REPORT_STAGE=12_final THREADS=4

side by side, 7 to 9 s each (the copies are needed because the report
writes its files beside the database). Both ended with 0 errors. The default
(``make clock_report REV=reva``, stage ``11_eco``) ran as well on copies
of release 1.1's base layouts of run c06, and its insertion table equals
the one that run c06's own check wrote from them. The reports are in
``excerpts/k01_reva_clock.txt`` and ``excerpts/k01_revb_clock.txt``, their
summaries in ``excerpts/k01_reva_clock.json`` and
``excerpts/k01_revb_clock.json``.

1 The report
============

``flow/clock_report.tcl`` now writes, beside the insertion and SRAM
advance tables that the clock stages already wrote, the following for
each clock and corner:

* the cells from the clock port to each register clock pin, counted by a
  walk of the netlist from the port: every buffer, inverter and clock gate
  on the path, the cell that the port drives included (both ports drive
  their root buf_16 directly), as minimum, maximum and histogram;
* the insertion delay of each register group (minimum, mean, maximum,
  skew, and the group mean less the clock's mean);
* the clock network cells by level and kind, where the cell that the port
  drives is level 0, with areas from the LEF masters, leaves (cells that
  drive register or SRAM clock pins) apart;
* the hold cells.

The register clock pins are those of ``all_registers -clock_pins
-edge_triggered``, the 10 SRAM clock pins apart and the clock gates left
out: 8,018 pins in each revision, 8,008 of them registers (14 spare
flip-flops and the three reset stages among them). The run fails on a
register pin with no clock, no arrival or no path from its port, a
register in no group, a group with no register, a cell on a clock network
that is no buffer, inverter or clock gate, or an SRAM advance outside 0 to
0.4 ns. The groups are a list of instance-name prefixes in
``clock_register_groups``, which a clock stage may share. The report is
written as ``reports/clock_<stage>.txt`` and ``reports/clock_<stage>.json``.
The make rule reads the stage as it stands and no longer rebuilds it, because
every stage from the clock tree on lists ``clock_report.tcl`` among its
inputs.

To see it fail, the report ran once on revision A with a group list
without the spare group. It wrote its report and exited with status 1 on
14 errors, one for each spare flip-flop
(``excerpts/k01_reva_broken_groups.txt``)::

   8018 clock pins found (8008 registers, 10 SRAMs), 14 errors
   error: register clock pin spare_40_sdfrbpq_1_0/CLK falls in no group

2 Baseline figures
==================

The power split of release 1.2 on the workload is sign-off's, from run
c06's reports of the change configurations (typical corner).

==============================  ============  ============
Power (mW)                      Revision A    Revision B
==============================  ============  ============
power_mw                        42.13         40.78
clock_power_mw                  9.35          8.46
sequential_power_mw             22.10         22.09
combinational_power_mw          6.98          6.52
macro_power_mw                  3.70          3.70
==============================  ============  ============

Depth and insertion delay at the registers are given in the following
table (ns, mean of early and late rising arrival).

=====================================  ==================  ==================
Figure                                 Revision A          Revision B
=====================================  ==================  ==================
cells from clk to a register           14 to 14            11 to 13
cells from s_axi_aclk to a register    20 to 20            18 to 18
cells from clk to an SRAM clock pin    11 to 13            10 to 11
clk slow, min / mean / max             2.119 / 2.212 /     1.915 / 2.043 /
                                       2.558               2.296
clk slow skew                          0.439               0.381
clk fast, min / mean / max             0.863 / 0.904 /     0.769 / 0.826 /
                                       1.015               0.902
clk fast skew                          0.152               0.133
s_axi_aclk slow, min / mean / max      2.190 / 2.197 /     1.948 / 1.952 /
                                       2.203               1.956
s_axi_aclk slow skew                   0.013               0.009
s_axi_aclk fast, min / mean / max      0.932 / 0.934 /     0.832 / 0.834 /
                                       0.937               0.835
s_axi_aclk fast skew                   0.005               0.004
bus mean - core mean, slow             -0.015              -0.091
bus mean - core mean, typ              -0.002              -0.043
bus mean - core mean, fast             +0.030              +0.007
SRAM advance, slow                     0.179 to 0.368      0.178 to 0.361
SRAM advance, fast                     0.091 to 0.158      0.100 to 0.156
=====================================  ==================  ==================

Revision B's core registers lie 11 cells deep (128), 12 (5,678) and 13
(2,105). Sign-off's own mean arrivals of run c06 lie 22 ps (A) and 31 ps
(B) later for clk at the slow corner, and read the bus against the core at
-0.026 and -0.112 ns (slow) and +0.017 and -0.015 ns (fast).

The clock network cells by level are given in the following table (cells
and um2; buffers, and SRAM clock buffers at levels 9 to 12, with the clock
gates apart).

=====  ================  ================  ================  ================
Level  A clk             A gates           B clk             B gates
=====  ================  ================  ================  ================
0      1, 45.36          n/a               1, 45.36          n/a
1      1, 14.52          n/a               1, 14.52          n/a
2      3, 114.31         n/a               1, 14.52          n/a
3      4, 97.98          n/a               2, 47.17          n/a
4      6, 136.08         n/a               4, 159.67         n/a
5      8, 134.26         n/a               7, 230.43         n/a
6      9, 206.85         n/a               12, 370.14        n/a
7      11, 254.02        n/a               20, 549.77        2, 61.69
8      15, 339.29        n/a               27, 752.98        18, 555.21
9      22, 578.80        7, 215.91         48, 1,449.71      71, 2,189.98
10     38, 1,163.03      29, 894.50        183, 5,125.68     61, 1,881.53
11     65, 2,108.34      85, 2,621.81      891, 10,336.64    7, 215.91
12     244, 7,103.38     38, 1,172.10      328, 4,049.74     n/a
13     1,117, 13,303.18  n/a               n/a               n/a
=====  ================  ================  ================  ================

The bus tree is one cell a level. In revision A it is a buf_16 root, buf_4
and buf_8 stages to level 17, two buf_16 at level 18 and 13 leaves (33
cells, 693.10 um2); in B a buf_16 root, a buf_4, a buf_16, 13 buf_8, three
buf_16 at level 16 and 15 leaves (34 cells, 749.35 um2). The totals are
given in the following table (um2).

==========================================  ============  ============
Area                                        Revision A    Revision B
==========================================  ============  ============
clk tree buffers (cells)                    25,454.22     23,001.15
                                            (1,534)       (1,515)
of which leaves (cells)                     13,303.18     12,216.36
                                            (1,117)       (1,158)
s_axi_aclk tree buffers (cells)             693.10 (33)   749.35 (34)
SRAM clock buffers (10 buf_4)               145.15        145.15
clock network total                         26,292.47     23,895.65
clock gates, apart (159 slgcp_1)            4,904.32      4,904.32
==========================================  ============  ============

The hold cells, counted as the instances named ``hold*``, are given in the
following table.

==========================================  ============  ============
Hold cells                                  Revision A    Revision B
==========================================  ============  ============
count                                       727           513
area (um2)                                  7,355.58      5,149.27
feeding an SRAM input through hold cells    278           227
buf_1                                       482           344
buf_2 to buf_16                             3             2
dlygate4sd1_1 to dlygate4sd3_1              242           167
==========================================  ============  ============

The insertion delay of each register group is given in the following
table (mean in ns, and in parentheses the group mean less the clock's
mean; skew at the slow corner). The ingress data registers are the 256
behind ``u_ingress.u_data_gate``.

===============  =====  ==================  ==================  =====  ==================  ==================  =====
Group            Regs   A slow              A fast              A      B slow              B fast              B
                                                                skew                                           skew
===============  =====  ==================  ==================  =====  ==================  ==================  =====
ingress_data     256    2.247 (+0.035)      0.912 (+0.008)      0.025  2.116 (+0.073)      0.843 (+0.017)      0.059
ingress          44     2.240 (+0.028)      0.902 (-0.001)      0.308  2.093 (+0.050)      0.830 (+0.004)      0.137
delay_0          76     2.333 (+0.121)      0.938 (+0.035)      0.099  2.202 (+0.159)      0.870 (+0.043)      0.200
delay_1          75     2.349 (+0.137)      0.944 (+0.040)      0.125  2.243 (+0.200)      0.882 (+0.056)      0.185
delay_2          75     2.309 (+0.097)      0.933 (+0.029)      0.042  2.135 (+0.091)      0.848 (+0.022)      0.049
delay_3          75     2.294 (+0.082)      0.928 (+0.024)      0.064  2.132 (+0.089)      0.845 (+0.019)      0.062
delay_4          75     2.443 (+0.231)      0.968 (+0.064)      0.187  2.167 (+0.124)      0.864 (+0.038)      0.086
delay_5          75     2.459 (+0.248)      0.970 (+0.066)      0.196  2.187 (+0.144)      0.868 (+0.042)      0.062
delay_6          75     2.293 (+0.081)      0.925 (+0.021)      0.241  2.122 (+0.079)      0.852 (+0.026)      0.044
delay_7          75     2.400 (+0.188)      0.961 (+0.057)      0.393  2.118 (+0.075)      0.849 (+0.023)      0.052
combiner         112    2.270 (+0.059)      0.925 (+0.022)      0.168  2.056 (+0.013)      0.839 (+0.013)      0.091
capture_stream   448    2.208 (-0.003)      0.903 (-0.001)      0.210  2.081 (+0.038)      0.838 (+0.012)      0.105
capture          447    2.217 (+0.005)      0.905 (+0.001)      0.121  2.084 (+0.041)      0.837 (+0.011)      0.169
lag_array        3,002  2.188 (-0.024)      0.899 (-0.005)      0.304  2.007 (-0.036)      0.817 (-0.009)      0.175
lag_engine       1,853  2.194 (-0.018)      0.897 (-0.007)      0.126  2.015 (-0.028)      0.817 (-0.009)      0.198
solver           839    2.203 (-0.009)      0.899 (-0.005)      0.114  2.069 (+0.026)      0.832 (+0.006)      0.148
regs             293    2.233 (+0.021)      0.912 (+0.008)      0.162  2.066 (+0.023)      0.834 (+0.008)      0.197
axil (bus)       96     2.197 (+0.000)      0.934 (+0.000)      0.013  1.952 (-0.000)      0.834 (-0.000)      0.009
reset            3      2.197 (-0.015)      0.888 (-0.016)      0.044  2.126 (+0.083)      0.829 (+0.003)      0.014
spares (clk)     13     2.268 (+0.056)      0.906 (+0.003)      0.245  2.093 (+0.050)      0.826 (-0.000)      0.200
spares (bus)     1      2.194 (-0.003)      0.933 (-0.001)      0.000  1.956 (+0.004)      0.835 (+0.001)      0.000
===============  =====  ==================  ==================  =====  ==================  ==================  =====

One spare flip-flop (cluster 40's, by the bus slave) is clocked by
``s_axi_aclk``, so the bus clock has 97 registers. In revision A the largest delays are those of
delay lines 4, 5 and 7 (up to 2.558 ns, delay line 7), and they set the
skew. The ingress data registers sit at the same depth as the rest (14 in
A, 12 in B) and 35 ps (A) and 73 ps (B) after the mean at the slow
corner.

3 Hold cells and their rule
===========================

The router names every cell that its hold repair inserts ``hold<N>``,
both in the hold passes and in the hold fixes that its setup passes make.
On release 1.1's layouts of run c06 (the change adds no cell) the stage
logs give, for revision A, 28 at detailed placement, 312 at the clock
stage (303 in its hold passes, which ``cts_hold_cells.txt`` counts), 264
at global route and 123 in the ECO round, 727 in all, which equals the
count of ``hold*`` in each stage's DEF. Revision B inserted 31, 342, none
and 141, and one was taken out again at the clock stage, which leaves 513.
The rule is therefore the instances named ``hold*``, with nothing added.

No rule found on release 1.1 or 1.2 layouts gives the 612 to 670 cells
given for release 1.1. Those figures are release 1.0's: run r04 counted
612 in revision B before its changes, and 638 (A) and 670 (B) after them,
and the same ``hold*`` count of release 1.0's layouts rebuilt in run b01
gives 638 and 670 again (a count of the components of their final
DEFs). Release 1.1 has 727 (A) and 513 (B). The
clock stage's own count (303 and 335) and the stage's hold passes plus the
ECO round (426 and 476) fall outside that range as well.

4 Against the figures stated for release 1.1 and 1.2
=====================================================

* Depth: 14 cells to every core register in A and 11 to 13 in B, against
  13 to 17 given. The bus clock needs 20 (A) and 18 (B), against about 17.
* Skew of clk at the slow corner: 0.439 ns (A) and 0.381 ns (B), against
  0.32 ns given. On release 1.1's layouts B reads 0.367 ns, as the
  change's own extraction reads B's tree up to 15 ps later.
* Tree area: clk tree and bus tree in revision B come to 23,750.50 um2,
  which is the 23,750 um2 given. With the SRAM clock buffers, which
  release 1.3's figure includes, the total is 23,895.65 um2 (B) and
  26,292.47 um2 (A), so 75 % is 17,922 um2 (B) and 19,719 um2 (A).
* The clk tree holds 186 buf_16 (A) and 139 (B), the bus tree 3 and 5,
  against 154 given for the trunk.
* The bus clock already lies 91 ps before the core mean in revision B at
  the slow corner, close to release 1.3's 0.10 ns window.

5 Not measured
==============

Power comes from run c06's sign-off and was not measured again. The
report times the functional constraints only, not shift mode. The bus
match against the core latency that the Liberty views publish, the
trunk's wire lengths and layers, and utilization were not measured. The
figures rest on the flow's own extraction, not sign-off's, and the SRAM
Liberty views of all three corners.
