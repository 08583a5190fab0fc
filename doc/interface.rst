.. ----------------------------------------------------------------------
.. interface.rst
.. Fumaria-SDC ports, registers and bus behaviour
.. ----------------------------------------------------------------------

===============================
Fumaria-SDC Ports and Registers
===============================

1 Ports
=======

The block ``fumaria_sdc`` has 442 signal pins and the parameter ``LANES``
(default 19, range 16 to 32). The ports are listed in the following table in
the order of the module header. All sample data are two's complement.

=================  ===  =====  ==========  ===============================================
Port               Dir  Width  Clock       Description
=================  ===  =====  ==========  ===============================================
``clk``            in   1                  core clock, 115 MHz
``s_axi_aclk``     in   1                  bus clock, ``clk`` divided by two outside
``rst_n``          in   1      clk         core reset, active low, synchronous
``s_axi_aresetn``  in   1      s_axi_aclk  bus reset, active low, synchronous
``ingress_valid``  in   8      clk         bit ``k`` marks a valid sample of stream ``k``
``ingress_data``   in   256    clk         stream ``k`` in ``[32k+31:32k]``, I in the high
                                           half, Q in the low half
``egress_valid``   out  1      clk         high for one cycle per accepted group
``egress_data``    out  32     clk         combined sample, I high, Q low, held between
                                           groups, 0 after reset
``s_axi_awaddr``   in   12     s_axi_aclk  write address, byte address
``s_axi_awvalid``  in   1      s_axi_aclk
``s_axi_awready``  out  1      s_axi_aclk
``s_axi_wdata``    in   32     s_axi_aclk
``s_axi_wstrb``    in   4      s_axi_aclk  byte strobes
``s_axi_wvalid``   in   1      s_axi_aclk
``s_axi_wready``   out  1      s_axi_aclk
``s_axi_bresp``    out  2      s_axi_aclk  OKAY (0) or SLVERR (2)
``s_axi_bvalid``   out  1      s_axi_aclk
``s_axi_bready``   in   1      s_axi_aclk
``s_axi_araddr``   in   12     s_axi_aclk  read address, byte address
``s_axi_arvalid``  in   1      s_axi_aclk
``s_axi_arready``  out  1      s_axi_aclk
``s_axi_rdata``    out  32     s_axi_aclk
``s_axi_rresp``    out  2      s_axi_aclk  OKAY (0) or SLVERR (2)
``s_axi_rvalid``   out  1      s_axi_aclk
``s_axi_rready``   in   1      s_axi_aclk
``irq``            out  1      s_axi_aclk  interrupt, active high level
``scan_en``        in   1      clk, scan   scan shift enable, low in ``func``
``test_mode``      in   1      clk, scan   high through a test, low in ``func``; holds
                                           the SRAMs idle, changes only in reset
``scan_in``        in   16     scan        chain inputs
``scan_out``       out  16     scan        chain outputs, tied low in the RTL and
                                           stitched in layout
=================  ===  =====  ==========  ===============================================

Samples are accepted and delayed as given in Fumaria-SDC Design
Specification, section 3. The AXI4-Lite interface has no PROT signals.

From release 1.2, ``test_mode`` holds all ten SRAMs idle while it is high.
It may change only while both resets are asserted, after at least their
minimum length and at least one core cycle before either is released. The
entry and exit sequences, and what the ports show during a test, are given
in Fumaria-SDC Design Specification, section 2.6.

2 Bus behaviour
===============

2.1 Transfers
-------------

The slave serves one transfer at a time. The address and data of a write may
be taken in the same cycle or in either order, and the write is passed to the
core once both have been taken. ``s_axi_arready`` is registered, and it is
offered only after a cycle in which no write was open and neither
``s_axi_awvalid`` nor ``s_axi_wvalid`` was high, so a write is served ahead
of a read that is presented with it. A write is open until its B handshake,
so ``s_axi_arready`` can be high from the edge that completes it. A read
whose ``s_axi_arready`` is already high is taken even if ``s_axi_awvalid`` or ``s_axi_wvalid`` rises
in that cycle, and the write is then served after the read. The testbench's
bus monitor still holds the stricter rule that no read is taken while a
write is offered, which the twelve runs never reach, so the stress run
pauses its reads while it writes. READY
may be high before the matching VALID. No new transfer is taken until the response of the
previous one has completed its handshake. The number of cycles from a
handshake to its response is not fixed, and a testbench must accept any
latency.

Addresses are 12-bit byte addresses, and bits [1:0] are ignored. The access
is performed in the core domain in one core cycle. A read returns the value
that the register holds in that cycle, and a write takes effect at the end
of it.

2.2 Responses
-------------

A response is OKAY unless one of the following cases applies, in which it is
SLVERR.

* A read of an address that is not in the register map returns 0.
* A write to an address that is not in the register map is dropped.
* A write to a read-only register (RO in section 3) is dropped, whatever its
  strobes.
* A transfer that was accepted, including a write of which only the address
  or only the data was taken, and whose core response has not arrived when
  the core reset is seen, is not carried out. A read returns 0, and such a
  write gets SLVERR once its other channel is taken.

While BVALID or RVALID is low, the values of ``s_axi_bresp``,
``s_axi_rresp`` and ``s_axi_rdata`` carry no meaning, but they hold known
values, and they are 0 after a bus reset.

2.3 Strobes and write-one-to-clear
----------------------------------

A byte of a RW or W1C register is written only where its strobe bit is set.
The action bits START and APPLY act only when strobe bit 0 is set. A write
with no strobe bit set to a RW or W1C register changes nothing and is OKAY.
In a W1C register, a 1 written to a bit clears it, and a 0 leaves it.
Reserved bits read as 0, and writes to them are ignored.

2.4 Resets
----------

No READY is high while either reset is asserted, or while the core reset has
not yet been seen released at a bus edge. The resets, their minimum length
and what a reset of one domain alone does are specified in Fumaria-SDC Design
Specification, sections 2.2 to 2.4.

3 Registers
===========

3.1 Register map
----------------

The registers sit in the core domain. They are listed in the following
table, where ``k`` runs from 0 to 7 and the reset values are hexadecimal.

==========  ===============  ======  ========  =================================================
Offset      Name             Access  Reset     Fields
==========  ===============  ======  ========  =================================================
0x000       ID               RO      F5DC03xx  [31:16] 0xF5DC, [15:8] REVISION (0x03),
                                               [7:0] LANES (xx, 0x13 at 19 lanes)
0x004       CTRL             RW      0         [0] START, [1] CONTINUOUS, [2] AUTO_APPLY,
                                               [3] APPLY
0x008       STATUS           RO      0         [0] BUSY, [1] BANK, [2] CAPTURING,
                                               [3] DISCARDED, [31:16] ESTIMATES
0x00C       IRQ_STATUS       W1C     0         [0] DONE, [1] NO_FIT, [2] MISSING, [3] OVERRUN
0x010       IRQ_ENABLE       RW      0         [3:0] enables of the IRQ_STATUS bits
0x014       STREAM_ENABLE    RW      FF        [7:0] streams in the sum, software's set
0x018       REF_SEL          RW      0         [2:0] reference stream
0x01C       SUM_SHIFT        RW      3         [1:0] right shift of the sum
0x020       CAP_SHIFT        RW      A         [3:0] right shift of the quantizer, values 13
                                               to 15 act as 12
0x024       SPREAD_FRACTION  RW      80        [7:0] window ``W = (SPREAD_FRACTION * 144) >> 8``
0x028       MAX_OFFSET       RW      FF        [7:0] largest offset the solver gives
0x02C       PEAK_MIN         RW      00010000  [31:0] least strength (``Re^2 + Im^2``) of
                                               a valid peak
0x030       STREAM_FLAGS     W1C     0         [7:0] MISSING of each stream, [8] OVERRUN,
                                               both sticky
0x034       SNAP_GROUP       RO      0         [15:0] group count of the first group of the
                                               last estimate's snapshot
0x040 + 4k  OFFSETk          RW      0         [7:0] shadow offset of stream ``k``
0x060 + 4k  PEAKk            RO      0         [8:0] LAG (signed), [16] VALID,
                                               [17] NO_PEAK
0x080 + 4k  STRENGTHk        RO      0         [31:0] strength of the last estimate's peak
0x0A0       FIT              RO      000000FF  [7:0] FIT mask, [15:8] NO_PEAK mask,
                                               [16] EMPTY
0x0A4       ALIGN            RO      0         [9:0] window start ``A`` (signed)
0x0A8       EST_CYCLES       RO      0         [31:0] core cycles of the last estimate
==========  ===============  ======  ========  =================================================

Every other address (0x038, 0x03C and 0x0AC to 0xFFC) is unmapped. After
reset REF_SEL is 0, so PEAK0 reads 0x00010000 (section 3.4).

REVISION identifies the RTL that the block was built from, as listed in
the following table. Release 1.3 carries release 1.2's RTL in all layers,
so dies of releases 1.2 and 1.3 read the same code and differ only in
their layout, which software does not see.

=======  ========  =================================================
Release  REVISION  Masks
=======  ========  =================================================
1.0      0x01      all layers
1.1      0x02      all layers
1.2      0x03      metal only, on the base layers of release 1.1
1.3      0x03      all layers, with release 1.2's RTL
=======  ========  =================================================

Each bit of REVISION comes from a pair of tie cells, one tied high and one
tied low, that stay in the base layers, and the bit is joined to one of
them in metal. A later release that changes only metal sets the next code
by moving those joins, so software can tell a metal revision from its base.

3.2 Control and status
----------------------

START (write 1) acts in the cycle after the one that performs the write. It
starts an estimate if BUSY is low in that cycle, and it is ignored otherwise.
APPLY (write 1) requests a load of OFFSET0 to OFFSET7 into the working
offsets at the next accepted group. Both read as 0. CONTINUOUS makes each
estimate follow the previous one until it is cleared. CONTINUOUS does not
start an estimate by itself, so it is set together with START. AUTO_APPLY
makes each solver offset write request a load, and it makes the sum take
``STREAM_ENABLE & FIT`` instead of STREAM_ENABLE.

BUSY is high from the end of the cycle in which START acts until the DONE of
the last estimate, and it falls in the cycle in which that DONE is set. BANK
gives the capture bank being correlated, or the one last correlated. It is 0
after reset, each estimate uses the other bank from the one before, and the
first estimate after reset therefore uses bank 1.
CAPTURING is high while a snapshot is being written. DISCARDED is set at the
DONE of an estimate that a REF_SEL change discarded, and it is cleared at the
DONE of an estimate that is not discarded. ESTIMATES counts every DONE,
discarded and EMPTY estimates included, and wraps at 16 bits.

SNAP_GROUP is written at the DONE of each estimate that is not discarded.
It is the accepted-group count since reset (16 bits, wrapping, the first
accepted group being 0) of the snapshot's first group. EST_CYCLES is written
at every DONE, discarded estimates included. It counts core cycles from the
start of the estimate to its DONE, the start being the START write, or the
previous DONE in continuous mode. After a START the count begins in the
cycle after the one in which START acts, and in continuous mode it is
the number of cycles between the two edges that set DONE. The length of an
estimate is exact and is given in Fumaria-SDC Design Specification, section
4.7.

3.3 Flags
---------

STREAM_FLAGS.MISSING[k] is set when stream ``k`` has its STREAM_ENABLE bit
set and its valid bit low in an accepted group. STREAM_FLAGS.OVERRUN is set
when a group is dropped because it follows an accepted group in the next
cycle. Both stay set until they are cleared by a write.

3.4 Results
-----------

The solver writes OFFSETk, PEAKk, STRENGTHk, FIT and ALIGN by the rules of
Fumaria-SDC Design Specification, section 5. Only the solver writes FIT and
ALIGN. The results of an estimate are all in place when its DONE is set. A
read while the solver runs may return a mix of old and new results.

LAG holds the last valid lag. VALID is set when the stream has had a valid
peak since reset or since the last REF_SEL change, which clears it and leaves
LAG as it was. NO_PEAK is set when the last estimate's peak was below
PEAK_MIN. STRENGTHk holds the strength of the last estimate's peak, whether
or not it reached PEAK_MIN. The stream that REF_SEL selects reads LAG 0,
VALID 1, NO_PEAK 0 and STRENGTH 0. For the reference that an estimate
latched, the solver stores NO_PEAK 0 and STRENGTH 0 and leaves LAG as it
was. These values are read once REF_SEL selects another stream.

FIT[k] is 0 only for a stream that had a current valid peak, took part and
did not fit. The NO_PEAK mask repeats the NO_PEAK bits. EMPTY is set by an
EMPTY estimate and cleared by the next estimate that is neither EMPTY nor
discarded. A discarded estimate leaves PEAK, STRENGTH, FIT, ALIGN and OFFSET
unchanged.

4 Interrupt
===========

``irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)``, registered in the bus domain. It
is a level, and it stays high until software clears every enabled status bit
that is set. A write to IRQ_STATUS or IRQ_ENABLE is reflected on ``irq`` no
later than one bus cycle after the write's BVALID rises. After an event
sets an enabled bit, ``irq`` rises at the first bus edge that comes two or
more core cycles after the edge that sets it. ``irq`` is low
during a bus reset, and it falls within three bus cycles after ``rst_n`` is
sampled low.

The IRQ_STATUS bits are set by the following events.

=======  ========================================================================
Bit      Set when
=======  ========================================================================
DONE     an estimate ends, also when it is EMPTY or discarded
NO_FIT   an estimate that is neither EMPTY nor discarded leaves the FIT bit of an
         enabled stream at 0
MISSING  a MISSING event finds the stream's STREAM_FLAGS bit clear
OVERRUN  an OVERRUN event finds STREAM_FLAGS.OVERRUN clear
=======  ========================================================================

5 Simultaneous requests
=======================

Where two requests meet on one register, one address or one resource, the
outcome is given in the following table. Where the table calls the order
free, a testbench must accept either outcome.

====  ==========================================  ==============================================
Case  Requests                                    Outcome
====  ==========================================  ==============================================
1     bus write of OFFSETk and solver write of    the solver's value is stored, and the bus
      OFFSETk in the same core cycle              write is OKAY
2     bus write of FIT or ALIGN                   dropped with SLVERR, only the solver writes
                                                  them
3     AR valid together with AW or W, no          the write is served first, and the read
      transfer in progress                        follows after the write response
4     APPLY during an estimate                    the shadows load at the next accepted group,
                                                  and a later solver write with AUTO_APPLY can
                                                  load again
5     APPLY and a solver load request before the  one load, of the shadow values present at
      same group                                  that group's address edge
6     APPLY while no groups arrive                the load stays pending until the next
                                                  accepted group
7     bus write of OFFSETk while a load is        the load takes the shadow value present at
      pending                                     the group's address edge, so the order is
                                                  free relative to the bus latency
8     START while BUSY                            ignored with OKAY, nothing changes
9     CONTINUOUS cleared while running            the estimate in progress completes with
                                                  DONE, then BUSY falls, and a snapshot being
                                                  captured for the next estimate is dropped
                                                  if CONTINUOUS is still clear at that DONE
10    CONTINUOUS set while a single estimate      the block goes on after that estimate, and the
      runs                                        capture of the next snapshot starts at its
                                                  DONE
11    REF_SEL written with a new value while      the estimate in progress is discarded, every
      BUSY                                        remote's VALID and the solver's previous fit
                                                  set are cleared, DISCARDED and DONE are set
                                                  at its end, and the next estimate latches
                                                  the new value
12    REF_SEL written with a new value while      every remote's VALID and the solver's
      idle                                        previous fit set are cleared, and nothing
                                                  else changes
13    REF_SEL written with its current value      no effect
14    STREAM_ENABLE changed while streaming       the sum takes the new value from the next
                                                  group to reach the t+3 stage, never inside a
                                                  group, and MISSING events take it from the
                                                  next group to reach the ingress register
15    STREAM_ENABLE, SPREAD_FRACTION,             the solver uses the values present when it
      MAX_OFFSET or PEAK_MIN changed during an    runs, and a change during its run (the 90
      estimate                                    cycles after the correlation) is free
16    SUM_SHIFT changed while streaming           takes effect from the next group to reach the
                                                  t+4 stage, never inside a group
17    CAP_SHIFT changed during a capture          takes effect from the next group quantized,
                                                  so a snapshot may hold both values
18    W1C of a bit in the same cycle as the       the bit stays set (IRQ_STATUS and
      event that sets it                          STREAM_FLAGS), and a MISSING or OVERRUN
                                                  event that meets a clear of its set
                                                  STREAM_FLAGS bit does not set IRQ_STATUS;
                                                  a clear of a bit that is already clear
                                                  changes nothing, so the event sets
                                                  IRQ_STATUS as in section 4
19    read of a register in the cycle it changes  the read returns the value before the
                                                  change, and the order is free relative to
                                                  the bus latency
20    core reset during a transfer                SLVERR, not carried out (section 2.2)
21    bus reset during a transfer                 no response, and a write that has reached
                                                  the core is free to be carried out or not
====  ==========================================  ==============================================
