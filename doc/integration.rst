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

The 442 signal pins are placed by edge as the following table shows. No pin
sits on the south edge.

=====  ========================================  ====  ======
Edge   Ports                                     Pins  Layer
=====  ========================================  ====  ======
West   ``ingress_valid``, ``ingress_data``       264   Metal3
East   ``egress_valid``, ``egress_data``         33    Metal3
North  AXI4-Lite, ``irq``, clocks, resets, scan  145   Metal2
=====  ========================================  ====  ======

West pins are ordered by stream, stream 0 northmost, each stream's valid bit
followed by its data bits from bit 31 down. East pins face the combiner east
of the delay block. North pins form one field centred on the gap between the
two capture banks, with the clock and reset pins in its middle.

Revision B removes a full-width strip along the south edge of revision A, so
west and east pins stay out of the lowest 110 um of revision A's edges. Pin
positions are measured from the north-west corner, and they are identical in
both revisions for the west, north and east edges. The outline and the exact
pin coordinates are fixed at RTL freeze and are given by the block's LEF view
of each revision.

5 Power
=======

The block's supply pins are its TopMetal1 straps, which run north-south over
the whole block in VDD and VSS pairs, at the positions given by the LEF view.
TopMetal2 belongs to the chip, and the block uses no layer above TopMetal1.

The block's IR check assumes the chip's TopMetal2 straps run east-west over
the block at a pitch of 100 um per net, with VDD and VSS alternating every
50 um. VDD straps are centred 25 um below the block's north edge and VSS
straps 75 um below it, so the straps keep their positions in both revisions.
The feed points of the check are the crossings of a chip strap with a block
strap of the same net, one every 100 um along each block strap, and the chip
must connect its straps to the block's at every such crossing.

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
