.. ----------------------------------------------------------------------
.. integration.rst
.. Fumaria-SDC integration notes for the chip
.. ----------------------------------------------------------------------

=============================
Fumaria-SDC Integration Notes
=============================

Fumaria-SDC is delivered as one flat hard macro on IHP SG13G2, with ten
SRAMs inside, two clock ports, 442 signal pins and its supply on TopMetal1
straps. Revision A and revision B are two layouts of the same netlist. They
differ only in the height of the outline, and their west, north and east pins
sit at the same positions measured from the north-west corner. The chip uses
one of the two revisions with the views built for it.

1 Clocks
========

The block has the two clocks in the following table. Both are defined at
their ports, and no clock is generated inside the block.

==============  ======================  ===============  =====================
Port            ``func``                ``shift``        Registers
==============  ======================  ===============  =====================
``clk``         8.695 ns (115 MHz)      50 ns (20 MHz)   all but the bus slave
``s_axi_aclk``  17.39 ns (57.5 MHz)     50 ns (20 MHz)   bus slave and ``irq``
==============  ======================  ===============  =====================

The chip divides the core clock by two outside the block and drives the result
into ``s_axi_aclk``, so that every rising edge of ``s_axi_aclk`` falls on a
rising edge of ``clk``. The two rising edges must arrive at the block's pins
within 0.2 ns of each other. The block's constraints include this 0.2 ns as
uncertainty between the two clocks, on top of the uncertainty of each clock,
so paths between the clocks are closed inside the block as single-cycle paths
of one core period. Nothing in the block synchronizes between them, and a
larger offset at the pins is not covered.

In ``shift`` mode both clock ports carry the same 20 MHz scan clock, with the
same alignment. Both clocks must run whenever either reset is asserted,
because all resets are synchronous.

Each revision has its own clock trees, so the insertion delays of ``clk`` and
``s_axi_aclk`` differ between revision A and revision B. The chip must read
them from the Liberty view of the revision that it uses, at each corner (the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the two clock
pins), and must not carry one revision's figures over to the other.

Release 1.3 rebuilt both trees, and its Liberty views publish the latencies
in the following table (ns, at a clock slew of 0 at the pin, hand-off views
of the final trees of run k06). The minimum of ``clk`` is that of the SRAM
clock pins, which are reached up to 0.4 ns before the registers, and the
figures carry the constraints' 5 % derates. Each clock port drives one
buffer beside the pin. The bus clock's stages bring its registers to the
core registers' mean at every corner, so the two clock pins still need
their rising edges within 0.2 ns of each other at the block's pins, and no
more offset.

========  ========  ===============  ===============  ===============  ===============
Revision  Corner    ``clk`` min      ``clk`` max      bus min          bus max
========  ========  ===============  ===============  ===============  ===============
A         slow      1.398            2.140            1.725            1.923
A         typical   0.854            1.342            1.081            1.209
A         fast      0.546            0.893            0.720            0.806
B         slow      1.396            2.284            1.735            1.932
B         typical   0.864            1.407            1.076            1.201
B         fast      0.563            0.909            0.708            0.792
========  ========  ===============  ===============  ===============  ===============

Release 1.2's trees reached the registers at about 2.2 ns (A) and 2.0 ns
(B) at the slow corner, and release 1.3's at 1.84 ns and 1.86 ns, so a chip
tree balanced to release 1.2's views must be balanced again.

2 Port budgets, drivers and loads
=================================

The block is closed against the port budgets, drivers and loads of ``func``
in the following table. An input delay is the time after the clock edge at
which the chip delivers the input, and an output delay is the time that the
chip needs after the block's output is valid. Every minimum delay is 0 ns.

==================================================  ==============  =======  ========  ============  =====
Ports                                               Clock           In (ns)  Out (ns)  Driver        Load
==================================================  ==============  =======  ========  ============  =====
``clk``, ``s_axi_aclk``                                                                sg13g2_buf_8
``ingress_valid``, ``ingress_data``                 ``clk``         3.5                sg13g2_buf_2
``egress_valid``, ``egress_data``                   ``clk``                  4.3                     20 fF
``s_axi_*`` inputs, ``s_axi_aresetn``               ``s_axi_aclk``  9.6                sg13g2_buf_2
``s_axi_*`` outputs, ``irq``                        ``s_axi_aclk``           9.6                     10 fF
``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``  ``clk``         3.5                sg13g2_buf_2
``scan_out``                                        ``clk``                  4.3                     10 fF
==================================================  ==============  =======  ========  ============  =====

In ``shift`` every input and output has 20 ns against the scan clock, with
the same drivers and loads. ``scan_en`` is free there, so its transition
between shift and capture is timed to all 7,994 scan flip-flops and every
clock gate, and the capture cycles' paths are timed there at the scan clock
too. The worst setup slack from ``scan_en`` is +20.432 ns (A) and +21.397 ns
(B) at the slow corner, and the worst hold slack +0.195 ns (A) and +0.268 ns
(B) at the fast corner, on release 1.3's layouts (runs t01 and c13).
``test_mode`` is held high in ``shift`` and is not timed (section 6). The
chip's drivers must be at least as strong and its loads no larger. The
deframer that drives the ingress ports sits next to the west edge, and the
framer that takes the egress ports is across the die.

The block's constraints count each delay from the mean arrival of its clock
at the block's registers, not from the clock pin. The chip therefore meets
these budgets when its own clock tree is balanced to the block's registers,
with the insertion delay of the Liberty view of section 7. The Liberty view
states the resulting setup, hold and clock-to-output figures at the pins.

3 Reset sequencing
==================

Each reset is synchronous to its own clock at the pin and is driven from a
register on that clock, so that it meets the port budgets like any other
input. Both resets are active low. Their minimum lengths are given in the
following table.

=================  ==============  ===========================  ==========================
Reset              Clock           Minimum length               Entry
=================  ==============  ===========================  ==========================
``rst_n``          ``clk``         16 core cycles               three register stages
``s_axi_aresetn``  ``s_axi_aclk``  8 bus cycles (16 core)       one register stage
=================  ==============  ===========================  ==========================

At power-up both resets are asserted together while both clocks run, and they
may be released in either order. Either reset may also be asserted alone at
any time. The logic behind a reset stays in reset for as long as the pin is
low, because the entry stages delay both edges alike. ``s_axi_aresetn`` is
asserted together with the reset of the bus master, because a transfer in
progress during a bus reset gets no response.

The bus slave lowers every READY output within two core cycles of the first
``rst_n`` sample and raises them again only after the core reset has been
seen released at a bus edge. Ingress groups are accepted from the third core
cycle after the first clock edge that samples ``rst_n`` high. The outcomes of
a reset of one domain alone are specified in Fumaria-SDC Design
Specification, section 2.4.

4 Pins
======

The 442 signal pins are placed by edge as the following table shows. Each
field is given by its pin pitch and by the span of its pin centres, measured
from the north-west corner (down the west and east edges, east along the north
edge). No pin sits on the south edge.

=====  ========================================  ====  ======  =======  ===================
Edge   Ports                                     Pins  Layer   Pitch    Span (um)
=====  ========================================  ====  ======  =======  ===================
West   ``ingress_valid``, ``ingress_data``       264   Metal3  2.10 um  580.44 to 1191.54
East   ``egress_valid``, ``egress_data``         33    Metal3  2.52 um  845.46 to 926.10
North  AXI4-Lite, ``irq``, clocks, resets, scan  145   Metal2  0.96 um  913.44 to 1051.68
=====  ========================================  ====  ======  =======  ===================

West pins are ordered by stream, stream 0 northmost, each stream's valid bit
followed by its data bits from bit 31 down, with 8.40 um more between
streams. East pins face the combiner east of the delay block, ``egress_valid``
northmost and then the data bits from bit 31 down. North pins form one field
centred on the gap between the two capture banks. From west to east it holds
the scan inputs, ``scan_en`` and ``test_mode``, the write channels, the clock
and reset pins in its middle, the read channels, ``irq`` and the scan outputs.

The outlines of the two revisions are given in the following table.
Revision B is revision A less a full-width strip of 21 rows along the south
edge, which is 9.0 % of the area that revision A's macros and halos leave
free.

============================================  ==================  ==================
Figure                                        Revision A          Revision B
============================================  ==================  ==================
die (um)                                      1865.28 x 1334.34   1865.28 x 1254.96
strip cut from the south edge                                     79.38 um (21 rows)
lowest west or east pin above the south edge  142.80 um           63.42 um
============================================  ==================  ==================

Pin positions are identical in both revisions for the west, north and east
edges, measured from the north-west corner. A chip that changes revision and
keeps the block's north-west corner in place therefore keeps every connection
to the block. The exact pin shapes and the supply straps are given by the LEF
view of each revision, which is the source for the chip's abstract.

5 Power
=======

5.1 Block grid
--------------

The block's supply pins are its TopMetal1 straps, which run north-south over
the whole block in VDD and VSS pairs. The layers of the grid are given in the
following table.

=================  ===========  ==========  ==================  ==========================
Layer              Direction    Width (um)  Pitch per net (um)  Place
=================  ===========  ==========  ==================  ==========================
Metal1 rails       east-west    0.44        every row           row edges
Metal5 straps      east-west    1.2         98.28 (26 rows)     core grid
Metal5 macro grid  east-west    2.0         40                  over each SRAM
TopMetal1 straps   north-south  2.2         75.6                whole block, supply pins
=================  ===========  ==========  ==================  ==========================

The 25 VDD straps are centred from 18.40 um to 1832.80 um east of the west
edge, and each of the 24 full-height VSS straps lies 37.8 um east of a VDD
strap. One shorter VSS strap is centred at 557.78 um, between the two columns
of the delay block. The straps have the same x positions in both revisions.
TopMetal2 belongs to the chip, and the block uses no layer above TopMetal1.

5.2 Chip straps and feed points
-------------------------------

The block's IR check assumes that the chip's TopMetal2 straps run east-west
over the block at a pitch of 100 um per net, with VDD and VSS alternating
every 50 um. VDD straps are centred 25 um below the block's north edge and
VSS straps 75 um below it, so the straps keep their positions in both
revisions. The feed points of the check are the crossings of a chip strap
with a block strap of the same net, and the chip must connect its straps to
the block's at every such crossing. At 100 um these are 350 VDD and 320 VSS
points in revision A and 325 VDD and 295 VSS points in revision B.

A chip with sparser straps keeps the first VDD strap 25 um below the north
edge and the first VSS strap half a pitch further south. The feed points of
any such pitch are derived from the routed layout by ``make ir_pitch REV=<rev>
PITCH=<um>``, which also runs the sign-off IR check on them and prints the
worst drop of each net. A chip whose straps lie elsewhere must re-run the
block's IR check with its own feed points.

5.3 Drop budget
---------------

Static IR drop adds over the two levels, so the specification's 3 % per rail
is shared out. The block's drop from the feed points to any cell is held to
2 % (a goal in the sign-off configuration of each revision), and the chip's
drop from its supply down to the feed points must stay within 1 %. The locked
limit of the block's sign-off stays 3 %.

The worst drop of each net at several chip strap pitches is given in the
following table. Each row is a sign-off IR check (``make ir_pitch``) at the
workload's power, and its run name is the output folder under
``build/signoff/``. Revision A was checked on the routed database of run s05
and revision B on that of run s04, both of release 1.0.

===  ==========  ==========  ==========  ========  ========  ============
Rev  Pitch (um)  VDD points  VSS points  VDD drop  VSS drop  Run
===  ==========  ==========  ==========  ========  ========  ============
A    100         350         320         0.082 %   0.072 %   ir_reva_100
A    200         175         172         0.085 %   0.078 %   ir_reva_200
A    400         100         74          0.126 %   0.130 %   ir_reva_400
A    800         50          49          0.290 %   0.225 %   ir_reva_800
A    1600        25          25          1.184 %   0.276 %   ir_reva_1600
A    2400        25          25          1.184 %   0.601 %   ir_reva_2400
B    100         325         295         0.081 %   0.079 %   ir_revb_100
B    200         175         148         0.091 %   0.088 %   ir_revb_200
B    400         100         74          0.121 %   0.102 %   ir_revb_400
B    800         50          49          0.220 %   0.229 %   ir_revb_800
B    1600        25          25          1.109 %   0.290 %   ir_revb_1600
B    2400        25          25          1.109 %   0.697 %   ir_revb_2400
===  ==========  ==========  ==========  ========  ========  ============

Every pitch up to 2400 um keeps the block within its 2 %. From 1600 um on,
each block strap has exactly one crossing per net, VDD at its north end, and
the worst rail drops 1.18 % in revision A and 1.11 % in revision B. At 2400
um the VSS crossings move to within about 110 um (A) and 30 um (B) of the
south edge, so the two nets are fed from opposite ends. A pitch above about
2450 um leaves the VSS straps of revision B without a crossing, so 2400 um
is the coarsest pitch of this pattern, and it keeps the block within its
share. The drop grows slowly up to 800 um and steeply beyond it, because at
1600 um each VDD strap carries its current over about 1300 um of TopMetal1
from its one crossing.

The pitch study was not repeated for later releases. Release 1.1 dropped
0.071 % in revision A and 0.069 % in revision B at the 100 um pitch, on its
worse net (run c04). Release 1.3's drops at that pitch are given in the
following table, from the sign-off IR check at the workload's power.

===  ==========  ===================  ===================  ==========
Rev  Power (mW)  VDD drop             VSS drop             Run
===  ==========  ===================  ===================  ==========
A    39.60       1.09 mV (0.091 %)    0.94 mV (0.078 %)    c10, g01
B    39.05       0.78 mV (0.065 %)    0.95 mV (0.079 %)    c10, g01
===  ==========  ===================  ===================  ==========

Run c10's sign-off and run g01's IR check read the same layouts and gave
the same drops. At the stress workload of section 5.4 the block draws about
1.6 times the workload's current, and the drop grows in proportion (run g01).

5.4 Supply pin currents and current density
--------------------------------------------

The grid's current density is judged by the project's own check (``make
check_em``) on the segment currents of sign-off's IR analysis, with each
wire's drawn width and each via array's cut count read from the final
layout. It is held to the DC average limits of the SG13G2 Process
Specification, section 2.15, which the technology LEF repeats (Metal1
1 mA/um, Metal2 to Metal5 2 mA/um, TopMetal1 15 mA/um, Via1 to Via4 0.4 mA
and TopVia1 1.4 mA a cut). The margins are given in Fumaria-SDC Design
Specification, section 7.7.

Two currents are judged. The workload's come from the sign-off power run
(``+test=workload``). The stress currents come from the same power and IR
analysis run on the testbench's stress run (``+test=stress``), in which all
eight streams are valid every second cycle with full-scale data, every
delay line reads and writes on every cycle, continuous estimates fill the
capture banks and the bus reads the status and result registers back to
back. Its activity is counted over the window in which all of these run
together. Both are taken at the typical corner (1.2 V, 25 C), the corner of
sign-off's power check, and neither is scaled. The totals are given in the
following table (run g01).

===  ========  ==========  ============  ============  ===================
Rev  Currents  Power (mW)  Current (mA)  VDD drop      VSS drop
===  ========  ==========  ============  ============  ===================
A    workload  39.60       33.0          1.09 mV       0.94 mV
A    stress    64.08       53.4          1.14 mV       1.20 mV
B    workload  39.05       32.6          0.78 mV       0.95 mV
B    stress    63.49       52.9          0.85 mV       1.19 mV
===  ========  ==========  ============  ============  ===================

The stress power is 1.62 times the workload's. Most of the rise is in the
SRAMs (3.70 mW to 23.36 mW in both revisions), because every delay line is
then read or written on every cycle.

The current of each block supply pin, a TopMetal1 strap, is the sum of its
feed points (section 5.2), and the busiest feed point of each pin is given
beside it for the chip's TopMetal2 straps and TopVia2 cuts. Revision A's
pins are given in the following table, each VDD strap beside the VSS strap
37.8 um east of it, and the short VSS strap last (run g01).

==========  =========  =========  =========  ==========  =========  =========  =========
VDD x       Workload   Stress     Feed max   VSS x       Workload   Stress     Feed max
(um)        (mA)       (mA)       (mA)       (um)        (mA)       (mA)       (mA)
==========  =========  =========  =========  ==========  =========  =========  =========
18.40       0.881      1.471      0.225      56.20       1.434      2.416      0.365
94.00       0.826      1.371      0.201      131.80      0.591      2.156      0.290
169.60      0.587      2.444      0.360      207.40      0.589      2.208      0.301
245.20      0.643      2.510      0.366      283.00      0.651      2.267      0.301
320.80      0.743      2.670      0.391      358.60      0.746      2.339      0.298
396.40      0.819      2.644      0.360      434.20      0.792      2.369      0.296
472.00      0.857      2.712      0.367      509.80      0.772      2.305      0.286
547.60      0.785      1.053      0.171      585.40      0.797      2.010      0.248
623.20      0.930      2.658      0.367      661.00      0.860      2.360      0.309
698.80      0.911      2.635      0.367      736.60      0.841      2.333      0.314
774.40      0.897      2.618      0.379      812.20      0.845      2.339      0.314
850.00      0.897      2.606      0.364      887.80      0.850      2.358      0.316
925.60      0.913      2.626      0.366      963.40      0.864      2.356      0.311
1001.20     0.573      0.689      0.164      1039.00     1.192      1.342      0.264
1076.80     1.436      1.580      0.321      1114.60     1.353      1.465      0.311
1152.40     1.490      1.593      0.334      1190.20     1.504      1.588      0.310
1228.00     1.629      1.707      0.346      1265.80     1.694      1.761      0.313
1303.60     1.794      1.859      0.347      1341.40     1.885      1.946      0.324
1379.20     2.013      2.075      0.334      1417.00     2.146      2.210      0.337
1454.80     2.244      2.313      0.340      1492.60     2.334      2.406      0.331
1530.40     2.424      2.501      0.334      1568.20     2.546      2.633      0.331
1606.00     2.515      2.610      0.321      1643.80     2.608      2.710      0.312
1681.60     2.435      2.532      0.304      1719.40     2.465      2.569      0.306
1757.20     2.047      2.138      0.257      1795.00     2.271      2.371      0.286
1832.80     1.707      1.780      0.225
                                             557.78      0.366      0.578      0.129
==========  =========  =========  =========  ==========  =========  =========  =========

Revision B's pins are given in the following table in the same way (run
g01).

==========  =========  =========  =========  ==========  =========  =========  =========
VDD x       Workload   Stress     Feed max   VSS x       Workload   Stress     Feed max
(um)        (mA)       (mA)       (mA)       (um)        (mA)       (mA)       (mA)
==========  =========  =========  =========  ==========  =========  =========  =========
18.40       0.894      1.468      0.205      56.20       1.467      2.420      0.453
94.00       0.848      1.395      0.195      131.80      0.594      2.165      0.331
169.60      0.598      2.454      0.371      207.40      0.611      2.235      0.343
245.20      0.671      2.530      0.376      283.00      0.704      2.325      0.339
320.80      0.791      2.713      0.402      358.60      0.779      2.362      0.312
396.40      0.817      2.631      0.370      434.20      0.761      2.324      0.304
472.00      0.798      2.633      0.376      509.80      0.686      2.200      0.291
547.60      0.632      0.865      0.148      585.40      0.655      1.840      0.247
623.20      0.765      2.473      0.376      661.00      0.666      2.139      0.310
698.80      0.734      2.433      0.378      736.60      0.671      2.146      0.317
774.40      0.735      2.448      0.391      812.20      0.665      2.151      0.318
850.00      0.712      2.403      0.374      887.80      0.676      2.173      0.319
925.60      0.719      2.416      0.375      963.40      0.707      2.191      0.317
1001.20     0.392      0.501      0.107      1039.00     1.087      1.272      0.247
1076.80     1.369      1.559      0.319      1114.60     1.257      1.391      0.276
1152.40     1.467      1.600      0.332      1190.20     1.491      1.593      0.327
1228.00     1.631      1.730      0.352      1265.80     1.727      1.809      0.347
1303.60     1.852      1.934      0.360      1341.40     1.936      2.008      0.369
1379.20     2.063      2.137      0.357      1417.00     2.159      2.231      0.364
1454.80     2.244      2.317      0.355      1492.60     2.393      2.469      0.374
1530.40     2.451      2.531      0.346      1568.20     2.651      2.741      0.370
1606.00     2.609      2.705      0.343      1643.80     2.735      2.842      0.345
1681.60     2.558      2.659      0.316      1719.40     2.667      2.777      0.331
1757.20     2.254      2.352      0.287      1795.00     2.501      2.610      0.296
1832.80     1.943      2.025      0.243
                                             557.78      0.297      0.497      0.110
==========  =========  =========  =========  ==========  =========  =========  =========

No pin carries more than 2.84 mA and no feed point more than 0.45 mA, at
the stress currents. The process specification allows TopMetal2 16 mA/um
and TopVia2 10 mA a cut, so one TopVia2 cut at each crossing carries the
block's share with a margin of 22. The same figures are written by ``make
check_em`` into ``build/<rev>/checks/em_pins.csv`` for each build.

6 Scan
======

The block has full scan with 16 chains. Chain ``i`` runs from ``scan_in[i]``
to ``scan_out[i]``, and no chain is inverted. Chain 0 holds the bus domain
alone and chains 1 to 15 hold the core domain, so no chain crosses between the
two clock trees and the block has no lockup latches. A chip that joins chain 0
to a core chain must add a lockup latch of its own.

The chains are stitched by location after the first global placement, so
their order comes from the layout of each revision and is listed by the
stitch stage in ``build/<rev>/stitch/chains.txt``. The core flip-flops are cut
into 15 bands of equal count, so the lengths in the following table hold for
both revisions. They were read from the scan shift check of the final
netlists of run c02.

=============  ======  ================  ======================
Chains         Domain  Flip-flops each   Flip-flops in all
=============  ======  ================  ======================
0              bus     96                96
1 to 15        core    526 or 527        7,898
=============  ======  ================  ======================

A shift holds ``scan_en`` high and both resets released, and drives the
same scan clock into both clock ports. The chip applies a new ``scan_in``
bit while the scan clock is low, and each flip-flop takes its scan input at
the rising edge. ``scan_out[i]`` changes after a rising edge and is read
before the next one, so a chain of L flip-flops returns the bit applied in
cycle t in cycle t + L. A capture cycle holds ``scan_en`` low. The SRAM
outputs are observed through the registers next to the macros, and the
SRAMs' BIST inputs are tied inactive.

From release 1.2, ``test_mode`` holds all ten SRAMs idle (A_MEN, A_WEN and
A_REN low), so that no scan load or capture cycle reads or writes them. The
chip's test controller holds ``test_mode`` high through every shift and
capture of a test and low in functional operation. Both modes hold it
constant by case analysis, so it may change only while both resets hold
every SRAM select low, in the following sequences (Fumaria-SDC Design
Specification, section 2.6).

=====  =====================================================================
Step   Entering a test
=====  =====================================================================
1      With ``scan_en`` low and both clocks running, assert ``rst_n`` and
       ``s_axi_aresetn`` for at least 16 core cycles.
2      Raise ``test_mode``. Keep both resets asserted for at least one more
       core cycle.
3      Release both resets and start the first shift.
=====  =====================================================================

=====  =====================================================================
Step   Leaving a test
=====  =====================================================================
1      After the last shift, with ``scan_en`` low and ``test_mode`` still
       high, assert ``rst_n`` and ``s_axi_aresetn`` for at least 16 core
       cycles with both clocks running.
2      Drop ``test_mode``. Keep both resets asserted for at least one more
       core cycle.
3      Release both resets. The block starts as after power-up.
=====  =====================================================================

Until ``test_mode`` falls at the end of a test, the ports and registers hold
whatever the scan flip-flops left, so the chip must ignore ``irq`` and the
egress stream. The SRAM contents from before the test are kept, but no
function reads them back: after the exit reset the delay lines read zero
until they refill and the next START takes a new snapshot. Release 1.1 and
earlier read no ``test_mode``, so their SRAMs are read and written at random
in every shift and capture cycle.

7 Hand-off views
================

7.1 Files
---------

Each revision is built from the repository to the views in the following
table by ``make all REV=<rev>``, where ``<rev>`` is ``reva`` or ``revb``.
Every file lies in ``build/<rev>/handoff/``.

============================  =============================================
File                          Content
============================  =============================================
``fumaria_sdc.gds``           layout with the cell and SRAM layouts merged in
``fumaria_sdc.lef``           abstract with pins, supply straps and an
                              obstruction on every layer up to TopMetal1
``fumaria_sdc.v``             final netlist with the scan chains
``fumaria_sdc_slow.lib``      timing model of ``func``, slow corner
``fumaria_sdc_typ.lib``       timing model of ``func``, typical corner
``fumaria_sdc_fast.lib``      timing model of ``func``, fast corner
``fumaria_sdc_max.spef``      parasitics at maximum RC
``fumaria_sdc_min.spef``      parasitics at minimum RC
``fumaria_sdc_func.sdc``      constraints of ``func``
``fumaria_sdc_shift.sdc``     constraints of ``shift``
============================  =============================================

The abstract blocks every layer that the layout occupies, so the chip routes
over the block on TopMetal2 only. The Liberty views carry the insertion
delays of section 1.

7.2 Corners
-----------

Each view serves the corners and checks in the following table.

==================================================  ===============  ===================
View                                                Corner           Use
==================================================  ===============  ===================
``fumaria_sdc_slow.lib``, ``fumaria_sdc_max.spef``  slow_1p08V_125C  setup and hold
``fumaria_sdc_fast.lib``, ``fumaria_sdc_min.spef``  fast_1p32V_m40C  hold
``fumaria_sdc_typ.lib``                             typ_1p20V_25C    power and estimates
==================================================  ===============  ===================

The block was signed off at the slow and fast corners with 5 % OCV, early and
late, on cells and nets. The SRAMs' fast views are taken at fast_1p32V_m55C,
the nearest that the kit provides. Sign-off times the typical corner as
well, at nominal RC, but it is not a sign-off corner of the specification.

7.3 Timing models against sign-off
----------------------------------

The Liberty view of each corner is written from the routed block in a
session that loads that corner alone, with the parasitics of the corner
(maximum RC at ``slow``, nominal at ``typ``, minimum RC at ``fast``) and the
``func`` constraints without their driving cells. The parasitics are
extracted as sign-off extracts them, with the kit's rules and the
capacitance scaled by 1.12 for maximum and 0.88 for minimum RC. The model
writer leaves the 5 % derates out of the clock-to-output and clock tree
arcs, so these arcs are scaled by 1.05 (late) and 0.95 (early) afterwards.
The setup and hold arcs carry the derates already. No arc holds clock
uncertainty, so the chip must apply at least the block's own uncertainty
(0.26 ns setup, 0.05 ns hold) to both clocks.

``make model_check`` times the routed netlist at each corner with the
parasitics of the block's sign-off run and reads the same figures off the
model's arcs, at the slews and loads that sign-off had at the ports. A
margin is the model's figure less the block's (the block's less the model's
for the earliest clock-to-output), with the block's clock uncertainty taken
out, so a negative margin means a kinder model. The check fails below -5
ps, which covers the models' table interpolation. For inputs the late
figure is setup and the early one hold, and for outputs they are the latest
and earliest clock-to-output. The worst margins of each port group, in ps,
are given in the following table for the databases of runs s04 and s05 of
release 1.0. For release 1.1 the same check passed on both revisions in run
c04, and its margins were not tabulated again.

======  ===============  =======  ========  =======  ========
Corner  Ports            A, late  A, early  B, late  B, early
======  ===============  =======  ========  =======  ========
slow    ``ingress_*``    -2       +1        -2       +2
slow    ``s_axi_*`` in   0        -1        0        -1
slow    ``egress_*``     +2       -2        +2       -2
slow    ``s_axi_*`` out  +1       -1        0        0
slow    ``irq``          +1       0         +1       -1
typ     ``ingress_*``    -1       +1        -1       +1
typ     ``s_axi_*`` in   -1       0         -1       -1
typ     ``egress_*``     +2       -1        +2       -1
typ     ``s_axi_*`` out  0        0         0        0
typ     ``irq``          +1       +1        +1       -1
fast    ``ingress_*``    -1       0         -1       0
fast    ``s_axi_*`` in   -1       0         -1       0
fast    ``egress_*``     0        0         +1       0
fast    ``s_axi_*`` out  0        0         0        0
fast    ``irq``          0        0         +1       0
======  ===============  =======  ========  =======  ========

The ``shift`` mode has no timing model. Its constraints are handed off for
the chip's own timing of the scan paths.

8 Outside the block's sign-off
==============================

The sign-off command checks the block as a whole, and the following are left
to the chip or to other checks.

* The SRAMs are black boxes in DRC and LVS. Their layouts are the kit's and
  are not checked inside.
* Metal density is not checked at the block level. Fill and density belong to
  the chip.
* The kit's RC rules are nominal only. Sign-off, the routed layout stages
  and the hand-off parasitics take maximum and minimum RC as the nominal
  extraction with the capacitance scaled by 1.12 and 0.88, and the
  resistance unchanged.
* The IR check is static, with ideal supplies at the feed points of
  section 5.2. Dynamic drop is not judged, and the drop in the chip's
  TopMetal2 straps belongs to the chip's 1 %. Current density of the grid
  is judged by the project's own check against DC average limits (section
  5.4). No AC (RMS or peak) limit is judged, as the process specification
  states none.
* Power comes from a simulation without cell delays, so glitch power is left
  out.
* Equivalence of the final netlist with the RTL is proved with ``scan_en``
  low. Release 1.1 proves it with ``test_mode`` low as well, as its RTL
  does not read it, and release 1.2 leaves ``test_mode`` free. The chains
  themselves are checked by a scan shift simulation of the final netlist
  through every chain.
* No timing check covers ``test_mode``, which both modes hold constant, so
  the chip must change it only inside the resets (section 6).

9 Spare cells and metal-only changes
====================================

9.1 Spare cells
---------------

Both revisions carry the same spare set, in 40 grid clusters over the free
rows and 14 anchor clusters beside the control units and the SRAM pin edges
(Fumaria-SDC Design Specification, section 7.9). Spare instances are named
``spare_<cluster>_<kind>_<n>``, their tie cells ``spare_<cluster>_tielo_<n>``
and the tie nets ``spare_<cluster>_low_<n>``. A spare is free while its
output has no net. Every spare is placed as FIXED in the hand-off DEF and
the GDS, and the chip's fill and ECOs must leave them in place. The spare
flip-flops are clock tree sinks and are held in reset, so they draw clock
power but never toggle.

9.2 Revision field
------------------

The revision code in ID[15:8] is set in metal (Fumaria-SDC Interface,
section 3.1). The cells are ``u_regs.u_revision.g_bit[N].u_high`` and
``u_low`` for bit N, and only the net of each bit moves between them.

The code names the RTL, not the masks. Release 1.3 carries release 1.2's
RTL in all layers, so dies of releases 1.2 and 1.3 both read 0x03, and
test programs that must tell them apart can't do so from ID.

9.3 Metal-only ECO stage
------------------------

``make metal_eco REV=<rev>`` makes release 1.2's change, the patch
``eco/test_mode_idle.patch``, on release 1.1's layout of that revision as
this checkout builds it, in ``build/eco/<rev>/``. ``ECO_PATCH=<patch>``
names another change, and ``ECO_BASE=<commit>`` rebuilds the base from a
build commit of the list of releases in a folder of its own. Either way the
stage first holds the base's final DEF and GDS to the digests of the
released layout and stops with a reason where they differ.

The stage applies the patch to a copy of the RTL and testbench, synthesizes
the copy, and finds the logic that changed by matching the two netlists
from the registers, whose names match, back through the gates, whose names
do not. It plans the edits in the synthesized base netlist, maps them to
the layout's netlist by simulated value (the layout's repairs keep gate
names but may change their polarity), and simulates the layout's netlist
with the plan applied before it touches the layout. New gates go on the
free spares nearest the pins they drive, and a gate that drives an SRAM pin
on the spare nearest that pin, with a spare buffer beside the pin where that
spare lies more than 100 um away. Where a step can be made by spares of
several kinds (an inverse also by a nor2 or an a21oi with its other inputs
low, or by a nand2 with both inputs on the net), the nearest spare of any
of them is taken, and an option gives way to the planned kind of a later
step. A spare is passed over where an input pin that the change moves lies
under another net's Metal2 with no room for a via, or beside such a pin
that stays on the same tie net, since the base reached those pins on
Metal1 alone. A changed net with more than eight loads, or an input port's
net spread over more than 500 um, is carried by free spare buffers. Only
the changed nets are routed again, with every other wire held as it is. A
net that only lost loads keeps its wiring, cut back by the pin shapes from
the pins that it lost and cleared around them on Metal1 and Metal2, and the
router finishes it from what is left. A spare under a router marker in two
attempts is avoided from then on, up to six attempts, and a held net that
the router reports open stops the stage. The stage then extracts, checks that the
change adds no slew, capacitance or fanout violation, writes the GDS and
the hand-off views of section 7, and proves the final netlist equal to the
changed RTL with ``test_mode`` free. It stops with a reason where a change
can't be made in metal, for example a new register kind with no spare left
or a changed clock.

Each revision has a sign-off configuration for such a change
(``signoff/fumaria_sdc_eco.toml`` and ``signoff/fumaria_sdc_revb_eco.toml``)
with the same limits and a ``[frozen]`` section that holds the base layers,
pins and outline to the base's layout.

9.4 Release 1.2
---------------

Release 1.2's change gates the three enables of each SRAM with
``test_mode`` on spares beside the SRAM pin edges, carries ``test_mode``
from its north pin through spare buf_8 cells (one beside the pin, one at
each SRAM pair's channel and capture bank), and moves one join of the
revision field to read 0x03. It adds, moves and resizes no cell, keeps the
ports, pins and TopMetal layers, and changes Metal1 to Metal5 and Via1 to
Via4 only. Each revision uses 36 spares (run e02):

========================================  ===========================  ===========================
Part of the change                        Revision A                   Revision B
========================================  ===========================  ===========================
gated A_MEN, A_WEN and A_REN              8 a21oi, 9 nor2, 4 mux2,     6 a21oi, 9 nor2, 5 mux2,
                                          6 inv, 2 xor2                5 inv, 2 nand2, 2 xor2
``test_mode`` tree and SRAM pin buffer    7 buf_8                      7 buf_8
SRAM pins driven from a spare             23, 13.8 to 63.5 um away     22, 15.0 to 98.8 um away
nets routed (new, loaded, cut back)       94 of 43,478                 96 of 42,672
========================================  ===========================  ===========================

Release 1.2's hand-off views (section 7) are written from the changed
layout by the same rules, in ``build/eco/<rev>/handoff/``, and read back
by ``make check_views`` (runs c05 and c06) and ``make model_check``, whose 4,812
port figures of each revision lie within 3 ps of the change's sign-off
(section 7.3). Their ports and pins equal release 1.1's, so the chip's floorplan and
routing to the block stand; its timing takes the new Liberty, in which the
block's ports keep their arcs, and its netlist the new final netlist with
the spares in use. ``test_mode`` now has a function: the chip's test
controller follows the entry and exit sequences of section 6, and the
block's scan ports and chains are unchanged.
