.. ----------------------------------------------------------------------
.. integration.rst
.. Fumaria-SDC integration notes for the chip
.. ----------------------------------------------------------------------

=============================
Fumaria-SDC Integration Notes
=============================

1 Clocks
========

Fumaria-SDC is delivered as one flat hard macro with two clock ports. The
chip divides the core clock by two outside the block and drives the result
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
them from the hand-off Liberty views of the revision that it uses, at each
corner (the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the
two clock pins), and must not carry one revision's figures over to the
other.

2 Port drivers and loads
========================

The block is timed with the drivers and loads in the following table, and
with the port delays of Fumaria-SDC Design Specification, section 8. The
chip's drivers must be at least as strong and its loads no larger. The
deframer that drives the ingress ports sits next to the west edge, and the
framer that takes the egress ports is across the die.

==================================================  ============  =====
Ports                                               Driver        Load
==================================================  ============  =====
``clk``, ``s_axi_aclk`` (both modes)                sg13g2_buf_8
``ingress_valid``, ``ingress_data``                 sg13g2_buf_2
``egress_valid``, ``egress_data``                                 20 fF
``s_axi_*`` inputs, ``s_axi_aresetn``               sg13g2_buf_2
``s_axi_*`` outputs, ``irq``                                      10 fF
``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``  sg13g2_buf_2
``scan_out``                                                      10 fF
every other port in ``shift``                       sg13g2_buf_2  10 fF
==================================================  ============  =====

3 Reset sequencing
==================

Each reset is driven from a register on its own clock, so that it meets the
port budgets like any other input. At power-up both resets are asserted
together while both clocks run, and they may be released in either order.
Either reset may also be asserted alone at any time. Each assertion must last
at least the minimum length given in Fumaria-SDC Design Specification,
section 2.3. ``s_axi_aresetn`` is asserted together with the reset of the bus
master, because a transfer in progress during a bus reset gets no response.

After the core reset ends, the block accepts bus transfers once its READY
outputs rise, and it accepts ingress groups after the delay of its reset
stages. Both are specified in Fumaria-SDC Design Specification, section 2.2,
and the outcomes of a reset of one domain alone in section 2.4.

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

The die is 1865.28 x 1334.34 um in revision A. Revision B leaves out a
full-width strip of 75.60 um along the south edge, so its die is 1865.28 x
1258.74 um. West and east pins stay out of the lowest 110 um of revision
A's edges, and the lowest of them is 142.80 um above revision A's south edge.
Pin positions are identical in both revisions for the west, north and east
edges, measured from the north-west corner. The exact pin shapes are given by
the LEF view of each revision (section 7).

5 Power
=======

The block's supply pins are its TopMetal1 straps, which run north-south over
the whole block in VDD and VSS pairs, at the positions given by the LEF view.
The straps are 2.2 um wide at a pitch of 75.6 um per net. The 25 VDD straps
are centred from 18.40 um to 1832.80 um east of the west edge, and each of the
24 full-height VSS straps lies 37.8 um east of a VDD strap. One shorter VSS
strap is centred at 557.78 um, between the two columns of the delay block.
The straps have the same x positions in both revisions. TopMetal2 belongs to
the chip, and the block uses no layer above TopMetal1.

The block's IR check assumes the chip's TopMetal2 straps run east-west over
the block at a pitch of 100 um per net, with VDD and VSS alternating every
50 um. VDD straps are centred 25 um below the block's north edge and VSS
straps 75 um below it, so the straps keep their positions in both revisions.
The feed points of the check are the crossings of a chip strap with a block
strap of the same net, one every 100 um along each block strap, and the chip
must connect its straps to the block's at every such crossing. These are 350
VDD and 320 VSS points in revision A and 325 VDD and 295 VSS points in
revision B.

Static IR drop adds over the two levels, so the specification's 3 % per rail
is shared out. The block's drop from the feed points to any cell is held to
2 % (a goal in the sign-off configuration of each revision), and the chip's
drop from its supply down to the feed points must stay within 1 %. The locked
limit of the block's sign-off stays 3 %. A chip whose straps differ from
these positions or this pitch must re-run the block's IR check with its own
feed points.

6 Scan
======

The block has full scan with 16 chains. Chain ``i`` runs from ``scan_in[i]``
to ``scan_out[i]``. Chain 0 holds the bus domain alone and chains 1 to 15 hold
the core domain, so no chain crosses between the two clock trees and the
block has no lockup latches. A chip that joins chain 0 to a core chain must
add a lockup latch of its own.

Shift mode holds ``scan_en`` and ``test_mode`` high. In ``func`` both are held
low. The chains are stitched by location after the first global placement,
so their order and lengths come from the layout and are recorded with each
run. The SRAM outputs are observed through the registers next to the macros,
and the SRAMs' BIST inputs are tied inactive.

7 Hand-off views
================

Each revision is built from the repository to the views in the following
table by ``make all REV=<rev>``, where ``<rev>`` is ``reva`` or ``revb``.

=======  =================================================  =====================================
View     File                                               Content
=======  =================================================  =====================================
GDS      ``build/<rev>/final/fumaria_sdc.gds``              layout with the cell and SRAM layouts
                                                            merged in
DEF      ``build/<rev>/final/fumaria_sdc.def``              routed and filled layout
Netlist  ``build/<rev>/final/fumaria_sdc.v``                routed netlist with the scan chains,
                                                            without fill cells
LEF      ``build/<rev>/handoff/fumaria_sdc.lef``            abstract with pins and supply straps
Liberty  ``build/<rev>/handoff/fumaria_sdc_<corner>.lib``   timing model of ``func`` at the
                                                            corners ``slow``, ``typ`` and ``fast``
SPEF     ``build/<rev>/handoff/fumaria_sdc.spef``           parasitics of the routed block, kit's
                                                            nominal extraction rules
SDC      ``build/<rev>/handoff/fumaria_sdc_<mode>.sdc``     constraints of ``func`` and ``shift``
=======  =================================================  =====================================

The abstract blocks every layer that the layout occupies, so the chip routes
over the block on TopMetal2 only. The Liberty views carry the insertion
delays of section 1.
