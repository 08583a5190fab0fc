.. ----------------------------------------------------------------------
.. k06_clock_power.rst
.. Run k06, clock network power and the tree builder's roots
.. ----------------------------------------------------------------------

========================================================
Run k06: clock network power and the tree builder's roots
========================================================

Run c08's trees met depth and insertion delay but missed both power
goals of release 1.3 in both revisions. Sign-off's power check lists the
power of each instance, and in revision A the tree's 160 buf_16 cells
took 2.03 mW of the clock network's 8.31 mW. All but a few of them were
the roots that the tree builder puts behind each of the 170 clock gates
(instances ``clkbuf_0_<gate net>``), because the root list named buf_16
alone. The same run left A's fast-corner timing model 6 ps kinder than
the block at the ingress and egress ports, where the ``clk`` port drove
about 700 um of wire to the tree's root, and the builder spent up to a
tenth of the period on skew for timing.

Each trial below was built to GDS in both revisions from the same
synthesis, measured by the flow's clock report of the routed database and
timed and powered by the sign-off command (``--only power,slack``) on the
workload. Trials 1 and 2 changed the clock stage as follows, and trials 3
and 4 the root list.

- Trial 1: a buf_16 at the ``clk`` pin drives the wire to the root, and
  the buffer list loses buf_16.
- Trial 2a: trial 1 with the inner cells named (buf_4, buf_8) and the
  builder's skew bounded at 0.20 ns. Trial 2c also allowed buf_2 inside.
- Trial 3a: trial 2a with the roots sized by load from buf_8 and buf_16.
  Trial 3b from buf_4, buf_8 and buf_16.
- Trial 4 (A only): trial 3b with eight bus clock port stages. The final
  tree of A has seven.
- Trial 5 (B only): trial 3b with buf_4 alone in the inner levels and
  seven (5a) or eight (5b) bus stages. The final tree of B is trial 5a.

1 Results
=========

The following table gives the routed figures of each trial. Power and
clock power are sign-off's, and the rest the clock report's at the slow
corner (skew of ``clk``, bus mean less core mean at the slow and fast
corners, clock network area with the SRAM clock buffers).

=====  ===  =====  ======  ======  ===========  =======  =====  =====  =====  ======  ======
Trial  Rev  Depth  Mean    Skew    Bus - core   Area     Hold   Power  Clock  Setup   Hold
                   (ns)    (ns)    (ns)         (um2)    cells  (mW)   (mW)   (ns)    (ns)
=====  ===  =====  ======  ======  ===========  =======  =====  =====  =====  ======  ======
c08    A    6-7    1.502   0.347   -0.05/-0.04  23,769   698    40.77  8.31   +1.366  +0.064
1      A    7-8    1.610   0.240   -0.16/-0.07  23,680   748    40.93  8.43   +1.275  +0.061
2a     A    7-8    1.614   0.198   +0.01/-0.01  23,680   678    40.91  8.41   +1.173  +0.049
2c     A    7-9    1.603   0.301   +0.12/+0.06  23,036   1,273  n/a    n/a    n/a     n/a
3a     A    7-9    1.534   0.239   +0.09/+0.04  19,617   799    40.13  7.63   +1.051  +0.061
3b     A    7-9    1.827   0.294   -0.16/-0.05  18,175   951    39.60  7.16   +0.926  +0.039
4      A    7-9    1.829   0.306   +0.01/+0.02  18,222   968    39.61  7.17   +0.952  -0.001
final  A    7-9    1.839   0.263   -0.04/-0.00  18,198   1,039  39.60  7.17   +1.300  +0.080
c08    B    7-8    1.360   0.302   +0.06/+0.02  22,921   754    40.74  8.37   +1.255  +0.081
1      B    7-8    1.562   0.284   -0.00/-0.01  23,212   1,070  40.73  8.25   +1.310  +0.073
2a     B    7-8    1.562   0.286   +0.05/+0.01  23,212   1,138  40.75  8.25   +1.256  +0.086
2c     B    7-8    1.592   0.289   -0.00/-0.01  22,600   831    n/a    n/a    n/a     n/a
3a     B    7-10   1.609   0.230   +0.02/+0.01  19,465   734    39.88  7.50   +1.153  +0.043
3b     B    7-9    1.830   0.344   -0.20/-0.08  18,579   777    39.70  7.20   +1.095  +0.072
5a     B    6-9    1.864   0.488   -0.04/-0.00  17,990   993    39.05  6.70   +1.660  +0.032
5b     B    6-9    1.866   0.450   +0.03/+0.03  18,013   808    39.00  6.70   +1.624  +0.058
=====  ===  =====  ======  ======  ===========  =======  =====  =====  =====  ======  ======

Trials 1 and 2 left the tree as it was, since the builder takes the roots
behind the gates from the root list, not from the buffer list: 171 buf_16
stood in the tree right after it was built. Named inner cells changed
nothing. The skew bound brought A's skew to 0.198 ns (trial 2a) but did
not hold in B.

Sized by load, the roots behind the gates became buf_8 (trial 3a) or
buf_4 (trial 3b), and the clock network fell by 3,700 to 5,500 um2 and by
0.75 to 1.25 mW against trial 2a. Only buf_4 roots met A's clock power goal of 7.48 mW. The
main root is sized by load too and became a buf_4 behind the port buffer,
which with the slower gated branches added about 0.3 ns of insertion
delay. The bus clock's six stages over their longest route then left the
bus 0.16 ns early, and eight stages made its tree 11 cells deep (trial 4),
so the final tree of A has seven.

In B neither root list met the power goals, since B's goals, taken from
release 1.2's smaller clock network, ask 0.7 mW more of it than A's. With
buf_4 alone in the inner levels as well (trial 5), the clock network fell
by another 0.5 mW to 6.70 mW and the power to 39.05 mW, both under B's
goals, while skew rose to 0.49 ns. Eight bus stages would make B's bus
tree 11 cells deep (trial 5b), so B takes A's seven (trial 5a).

Trial 4's layout failed sign-off's hold check at the fast corner by 1 ps
on one SRAM address input (``g_delay[5]``), which the flow's own timing
passed. The final tree of A, with seven stages, passed it by 80 ps. Trial
2c was not powered, and trial 1's database of revision A was rebuilt with
trial 2a's settings after its clock report and power run had read it.

2 Choice
========

Revision A takes buf_4 to buf_16 roots and seven bus stages, which meet
both power goals, the clock area and the utilization, and miss insertion
delay, skew and hold cells. Revision B takes the same roots, buf_4 alone
in the inner levels and seven bus stages (trial 5a), which meet both its
power goals and miss insertion delay, skew, clock area (by 68 um2), hold
cells and utilization. A first choice for B, trial 3a, whose insertion
delay and skew lay nearer their targets but whose power missed both goals,
was signed off in run c09 and replaced after it. The buf_16 at
the ``clk`` pin stays in both revisions. With it, revision A's timing
model at the fast corner came within 2 ps of the block at every port
(``make model_check`` on trial 2a and on the final tree), against 6 ps
in run c08.

The following table gives release 1.3's figures before (run c08) and
after (run k06, final trees) against release 1.2 (run k01).

==============================================  ==============  ==============  ==============  ================
Figure                                          Release 1.2     Run c08         Run k06         Target
==============================================  ==============  ==============  ==============  ================
Cells from ``clk`` to a register, A / B         14 / 11-13      6-7 / 7-8       7-9 / 6-9       at most 10
Mean insertion delay, slow corner, A / B (ns)   2.212 / 2.043   1.502 / 1.360   1.839 / 1.864   at most 1.6
Register skew of ``clk``, A / B (ns)            0.439 / 0.381   0.347 / 0.302   0.263 / 0.488   at most 0.20
Cells from ``s_axi_aclk`` to a register, A / B  20 / 18         9 / 9           10 / 10         at most 10
Bus less core mean, slow, A / B (ns)            -0.015 / -0.091 -0.051 / +0.055 -0.041 / -0.042 within 0.10
Clock network area, A / B (um2)                 26,292 / 23,896 23,769 / 22,921 18,198 / 17,990 19,719 / 17,922
Hold cells, A / B                               727 / 513       698 / 754       1,039 / 993     fewer
clock_power_mw, A / B                           9.35 / 8.46     8.31 / 8.37     7.17 / 6.70     7.48 / 6.77
power_mw, A / B                                 42.13 / 40.78   40.77 / 40.74   39.60 / 39.05   40.4 / 39.1
Utilization with spares, A / B (%)              51.5 / 55.99    51.1 / 55.97    50.87 / 55.82   51.2 / 55.7
==============================================  ==============  ==============  ==============  ================

The misses stand in ``signoff/pending`` with their best figures, which
``make check_targets`` holds to the clock report and the floorplan check.

3 Pictures
==========

reva_clock.png and revb_clock.png show the final trees: the port buffer
and the main root, the inner levels, the clock gates and their copies,
the leaves and the SRAM clock buffers, with a line from each cell to the
clock cells that it drives.
