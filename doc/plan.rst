.. ----------------------------------------------------------------------
.. plan.rst
.. Fumaria-SDC design specification
.. ----------------------------------------------------------------------

================================
Fumaria-SDC Design Specification
================================

1 Design
========

Fumaria-SDC is the uplink delay-spread controller of the DAS hub, built on
IHP SG13G2 with a 115 MHz core clock. Eight sample streams from the fronthaul
deframer each pass through a delay line, and the delayed streams are added
into one stream for the uplink framer. A capture unit takes 4-bit snapshots
of all eight streams, a bank of lag lanes correlates each remote stream
against a reference stream, and an offset solver turns the correlation peaks
into the eight delay-line offsets. Settings and results are reached over a
32-bit AXI4-Lite slave with one interrupt. The ports and registers are
specified in Fumaria-SDC Ports and Registers.

The block is implemented and timed flat, as one hard macro with ten SRAMs.
Its 32,050 logic cells (measured in run r03) and ten macros fit one layout
run of a few minutes, and revision B must move macros and rows freely, which a
flat block allows. Revision A and revision B are two layouts of the same
synthesized netlist in two outlines, and each has its own sign-off
configuration.

1.1 Units
---------

The units are listed in the following table. The top module is
``fumaria_sdc``, and the other modules carry the prefix ``fsdc_``, one
module per file in ``rtl/``.

=================  ======================  ==========  ========================================
Unit               Module                  Clock       Content
=================  ======================  ==========  ========================================
Ingress            ``fsdc_ingress``        clk         port registers, group detection, write
                                                       pointer and fill counter, MISSING and
                                                       OVERRUN events, offset load request
Delay line (x8)    ``fsdc_delay_line``     clk         one 256x32 SRAM, read before write,
                                                       zero-offset bypass, zero fill
Combiner           ``fsdc_combiner``       clk         eight-input sum, rounding shift,
                                                       saturation, egress register
Capture            ``fsdc_capture``        clk         4-bit quantizers, word staging, two
                                                       512x64 SRAMs used ping-pong
Lag engine         ``fsdc_lag_engine``     clk         estimate and pass sequencing, capture
                                                       reads, reference broadcast
Lag lane (xLANES)  ``fsdc_lag_lane``       clk         complex multiply, two 20-bit
                                                       accumulators, result shift-out
Peak tracker       ``fsdc_peak_tracker``   clk         shared squaring unit, peak lag and
                                                       strength of each remote
Offset solver      ``fsdc_offset_solver``  clk         alignment point, offsets, FIT and
                                                       NO_PEAK flags
Register file      ``fsdc_regs``           clk         settings, results, interrupt status
Bus slave          ``fsdc_axil_slave``     s_axi_aclk  AXI4-Lite channels, request and response
                                                       toggles, interrupt output register
Wrappers           ``fsdc_sram_256x32``,               kit SRAM macros and the scan-enabled
                   ``fsdc_sram_512x64``,               clock gate cell
                   ``fsdc_clock_gate``
=================  ======================  ==========  ========================================

``LANES`` is the sizing parameter, with a range of 16 to 32. It was set once
after the first synthesis so that the synthesized cell count (the sign-off
figure ``logic_cells``) comes nearest to 32,000. In run r03, 18 lanes gave
31,249 logic cells, 19 lanes 32,050 and 20 lanes 32,860, so ``LANES`` is 19,
which is also the default.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

Both clocks are defined at their ports, as the following table shows.

==============  ==============  ===================  ============  =====================
Clock           Port            Functional period    Shift period  Registers
==============  ==============  ===================  ============  =====================
``clk``         ``clk``         8.695 ns (115 MHz)   50 ns         all but the bus slave
``s_axi_aclk``  ``s_axi_aclk``  17.39 ns (57.5 MHz)  50 ns         bus slave and ``irq``
==============  ==============  ===================  ============  =====================

The bus clock is the core clock divided by two outside the block, with rising
edges aligned at the pins (Fumaria-SDC Integration Notes, section 1). The two
clocks are related and timed together. Paths between them are single-cycle
paths of one core period and carry no synchronizer.

Because the bus domain sees only every second core edge, a core-domain signal
that the bus domain reads must stay stable for at least two core cycles. The
crossings are levels (``irq_level``, the two reset stages), toggles
(``resp_toggle``) and data held until a toggle has been seen
(``resp_rdata``, ``resp_slverr``). A one-cycle core pulse is not passed to
the bus domain. The bus side holds ``req_write``, ``req_addr``, ``req_wdata``
and ``req_wstrb`` stable from the flip of ``req_toggle`` until the response
toggle returns.

2.2 Resets
----------

Each reset is synchronous to its own clock at the pin, and all resets inside
the block are synchronous. Only control state is reset. Pure datapath
registers (samples, lane chains, accumulators cleared by control, SRAM data)
have no reset, but an unknown value in them must not reach a port or a control
decision after reset.

The top module registers ``rst_n`` in three stages. The first stage
(``core_rst_early_n``) is taken at entry, and the third (``core_rst_n``)
resets all core logic two core cycles later. The bus slave registers
``s_axi_aresetn`` once at entry (``bus_rst_n``).

The bus slave lowers ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` while ``core_rst_early_n`` is low or while ``core_rst_n``,
registered in the bus domain, is low. The first stage reaches a bus edge
before the core logic enters reset, so no port accepts a transfer while the
logic behind it is in reset. READY rises again only after ``core_rst_n`` has
been seen high at a bus edge. A transfer that was accepted and whose core
response has not arrived when the core reset is seen completes with SLVERR
(read data 0) and is not carried out. Ingress groups are ignored while
``core_rst_n`` is low, so a group is accepted only from the third core cycle
after the first clock edge that samples ``rst_n`` high.

Requests pass between the domains as toggles. The bus side owns
``req_toggle`` and keeps ``resp_seen``. The core side (``fsdc_regs``) owns
``resp_toggle``, its copy of the last request served, so a request is
pending while ``req_toggle`` and ``resp_toggle`` differ. The core, out of
reset, then performs the access in one cycle, loads ``resp_rdata`` and
``resp_slverr``, and copies ``req_toggle`` into ``resp_toggle``. When
``resp_toggle`` differs from ``resp_seen``, the bus side issues the B or R
response and copies ``resp_toggle`` into ``resp_seen``.

While either reset is asserted (``core_rst_n`` low or ``bus_rst_n`` low),
the core loads ``resp_toggle`` from ``req_toggle`` (0 while both resets are
asserted), and the bus side loads ``req_toggle`` and ``resp_seen`` from
``resp_toggle``. At a core edge that is not a bus edge only the core side
loads, so the three registers are equal within two core cycles, and no
request is replayed or invented when one domain leaves reset alone.

2.3 Minimum reset length
------------------------

The minimum length of either reset is 16 core cycles, which is 8 bus cycles.
The following table lists what each reset must clear and how many cycles it
takes after the reset is sampled at the pin.

=====================================================  =============
Step                                                   Cycles needed
=====================================================  =============
core reset, three register stages to ``core_rst_n``    3 core
bus slave lowers READY from the first stage            2 core
toggle pairs equal after ``core_rst_n`` falls          2 core
bus slave sees ``core_rst_n`` and ends a cut transfer  2 core
core control state, valid bits and state machines      1 core
bus reset, entry register to ``bus_rst_n``             1 bus
bus channels idle, toggle pairs equal                  1 bus
``fsdc_regs`` reads ``bus_rst_n`` as a level           1 bus
=====================================================  =============

The core reset needs at most 7 core cycles for the longest sequence (the
three stages, then the toggle resync and one bus edge), and the bus reset
needs 3 bus cycles. No state needs a long reset, because the delay-line
contents are hidden by the fill counter, the lane accumulators are cleared at
the start of each pass, and the solver and the lag engine return to idle in
one edge. A length of 16 core cycles therefore leaves more than twice the
need. Because the reset stages delay both edges of the reset alike, the core
logic is held in reset for as long as ``rst_n`` is low at the pin.

2.4 Reset of one domain alone
-----------------------------

A core reset alone returns the registers of the register map to their
reset values, stops any estimate, drops a pending offset load and clears the
write pointer and the fill counter, so delayed outputs read zero until the
lines refill. ``egress_valid`` is low and ``egress_data`` is 0 from the fourth
core edge that samples ``rst_n`` low (section 2.6) until the first group
after the reset. The bus slave keeps running with READY low, completes a
cut transfer with SLVERR, and ``irq`` falls because ``IRQ_STATUS`` is
cleared.

A bus reset alone returns the bus slave to idle. A transfer in progress gets
no response, and a write that had already reached the core may or may not be
carried out. ``irq`` is low during the bus reset. The core goes on streaming
and estimating, its registers keep their values, and ``irq`` again follows
``IRQ_STATUS`` and ``IRQ_ENABLE`` once the bus reset ends.

2.5 Modes
---------

There are two modes. ``func`` is normal operation with ``scan_en`` and
``test_mode`` low. ``shift`` holds ``test_mode`` high and leaves ``scan_en``
free, so that its transitions between shift and capture are timed, and both
clock ports carry the 20 MHz scan clock. Every clock gate is the kit
cell ``sg13g2_slgcp_1`` behind ``fsdc_clock_gate`` (instance ``u_cell``), and
its SCE pin is driven by ``scan_en``, so all gated registers shift.

From release 1.2, ``test_mode`` holds the ten SRAMs idle. It is high through
every shift and every capture cycle of a test, and low in ``func``. While it
is high, each wrapper holds A_MEN, A_WEN and A_REN of its macro low, which is
the macro's idle cycle with no clock power in its Liberty, so no SRAM is read
or written whatever the scan flip-flops hold. With ``test_mode`` low the block
behaves as in release 1.1, cycle for cycle. Release 1.1 and earlier read no
``test_mode``, and their SRAMs are accessed at random in every shift and
capture cycle.

2.6 Entering and leaving a test
-------------------------------

Both modes hold ``test_mode`` constant by case analysis, so no timing check
covers its paths. It must therefore change only while the core and bus
resets hold every SRAM select low. The chip's test controller uses the
following sequences, with both clocks running.

=====  ======================================================================
Step   Entry
=====  ======================================================================
1      With ``scan_en`` low, assert ``rst_n`` and ``s_axi_aresetn``, in the
       same core cycle or in either order, and hold both for at least the
       minimum length of section 2.3 (16 core cycles).
2      Raise ``test_mode`` while both resets are still asserted, and keep them
       asserted for at least one more core cycle.
3      Release both resets. Shift and capture cycles of the test follow, with
       ``test_mode`` high throughout.
=====  ======================================================================

=====  ======================================================================
Step   Exit
=====  ======================================================================
1      With ``test_mode`` still high, assert ``rst_n`` and ``s_axi_aresetn``
       for at least 16 core cycles, with ``scan_en`` low.
2      Drop ``test_mode`` while both resets are still asserted, and keep them
       asserted for at least one more core cycle.
3      Release both resets. The block then starts as after power-up.
=====  ======================================================================

If ``test_mode`` fell before the exit reset, a select or write enable left
set by the last scan load would reach its macro in the cycles between the
fall and the reset taking effect. Counting the core edge that first samples
``rst_n`` low as the first, ``core_rst_n`` falls at the third, and every
select is low from the fourth.

During a test, and during the exit reset until ``test_mode`` falls, the
ports show whatever the scan flip-flops hold: ``irq``, the egress stream, the
bus outputs and the scan outputs change at random, and the register map
holds no defined values. The SRAM contents are left as they
were before the test. After the exit sequence the block is in the state
that section 2.4 gives for both resets: every register at its reset value,
the delay lines reading zero until they refill, and a new snapshot taken by
the next START. The first SRAM access after the exit is the delay-line
write of the first ingress group accepted after the reset (section 2.2),
two core edges after that group is sampled. That group issues no SRAM read,
because a delay line reads its SRAM only when its offset is neither 0
(bypass) nor above the fill counter (zero fill), and both are 0 after the
reset.

3 Combining path
================

3.1 Sample groups
-----------------

A group is a cycle in which any ``ingress_valid`` bit is high. The deframer
presents the streams sample-aligned, and groups arrive about every 3.74
cycles at 30.72 Msps. A group is accepted unless a group was accepted in the
previous cycle. A group in the cycle right after an accepted group is dropped
and sets OVERRUN, and it produces no output and no MISSING event. A stream
whose valid bit is low in an accepted group is replaced by zero in the
ingress register, and if its STREAM_ENABLE bit is set, its MISSING flag is
set. That zero is written into the delay line and is used by the bypass and
by the capture, so it reaches the output delayed by the stream's offset like
any other sample.

3.2 Delay lines
---------------

The eight delay lines share one 8-bit write pointer and one fill counter in
``fsdc_ingress``, because groups are common to all streams. Both advance
after each group's write, and the fill counter saturates at 255. With offset
``d``, the output of a stream for a group is the sample it presented ``d``
accepted groups earlier, and zero while fewer than ``d`` groups have been
written since reset. An offset of 0 passes the current sample.

Each delay line reads before it writes. The read address is ``wp - d``
(8-bit wrap). The bypass select (``d`` equal to 0) and the zero-fill select
(fill below ``d``) are registered with the read address and travel with the
group to the output register, so the offset is read once per group. The
working offsets are used unless a load is pending. A load request comes from
APPLY, or from a solver offset write with AUTO_APPLY set. A load request
becomes pending one cycle after the write that makes it (APPLY, or the
solver's shadow write), so a group that reaches the ingress register at the
edge of that write, or earlier, still reads with the working offsets. While
a load is pending, the next accepted group reads with the shadow ``OFFSETk``
values, and these become the eight working offsets together at that group's
address edge. An update therefore does not split a group, even at two-cycle spacing.

3.3 Pipeline and latency
------------------------

The stages of the combining path are given in the following table, for a
group whose ``ingress_valid`` is high in cycle ``t``.

====  ====================================================  ==================
Edge  Stage                                                 Place
====  ====================================================  ==================
t+1   ingress register loads the group, invalid streams 0   west edge
t+2   SRAM read at ``wp - d``, selects registered, pending  delay-block
      load taken                                            channels
t+3   output register (zero, ingress register or SRAM       next to each macro
      output), SRAM write of the sample at ``wp``
t+4   pairwise sums of enabled streams (8 to 2), I and Q    combiner
      separately
t+5   final sum, rounding shift, saturation, egress         east edge
      register
====  ====================================================  ==================

The latency is 5 cycles from ``ingress_valid`` to ``egress_valid``, apart
from the programmed offset. The specification allows 6, so one transport
stage remains for timing closure and is spent only where a timing report
shows the need.

3.4 Sum
-------

The sum takes the streams in the sum-enable mask, which is sampled at the
t+3 stage. The mask is ``STREAM_ENABLE & FIT`` when AUTO_APPLY is set and
``STREAM_ENABLE`` otherwise. Hardware never writes STREAM_ENABLE. The I and Q
sums are formed separately from the 16-bit two's complement parts. When
SUM_SHIFT is above 0, ``2^(SUM_SHIFT-1)`` is added before an arithmetic shift
right by SUM_SHIFT, and the result is saturated to the range -32768 to 32767.
``egress_valid`` is high for one cycle per accepted group, and
``egress_data`` holds its last value between groups.

4 Capture and correlation
=========================

4.1 Quantizer
-------------

The capture quantizes I and Q of each stream to 4 bits. With ``s`` the
16-bit signed part and ``c`` the value of CAP_SHIFT (values 13 to 15 act as
12), the result is computed in 17 bits as follows.

::

   q = sat[-7, 7]((s + (c > 0 ? 2^(c-1) : 0)) >>> c)

The rounding and the symmetric saturation keep the quantizer free of a DC
offset, which would otherwise add a pedestal of about ``0.5 * (512 - |L|)``
to every real accumulator.

4.2 Snapshot layout
-------------------

A snapshot is 512 consecutive accepted groups, numbered ``n`` from 0 to 511,
and each 512x64 SRAM holds one snapshot of all eight streams. The word
address is ``{stream[2:0], block[5:0]}``, and a word holds eight bytes. Sample
``n`` of stream ``k`` sits in block ``((n + k) >> 3) mod 64`` at byte
``(n + k) & 7``, where byte ``p`` is bits ``[8p+7:8p]`` with I in the high
nibble.

Stream ``k``'s word boundaries are offset by ``k`` samples, so exactly one
stream completes a word in each group and the capture writes at most one word
per group, with up to seven samples per stream staged in registers. The first
partial word and the wrapped last partial word of a stream share block 0 and
are written with bit masks. The wrapped words of streams 1 to 7 are written,
one per cycle, after group 511, and the bank is full after the last of them.

4.3 Estimates
-------------

A START from idle captures a new snapshot into a bank, starting with the
first group accepted after the cycle in which START acts (Fumaria-SDC Ports
and Registers, section 3.2), and then correlates it. A snapshot stored
earlier is not used by a START. Each estimate uses the other bank from the
one before, and the first estimate after reset uses bank 1. With CONTINUOUS
set, the capture of the next snapshot into the other bank starts when the
correlation starts, and the next estimate starts when the current one is done
and the other bank is full. At 30.72 Msps a capture takes about 1,915 cycles,
so the correlation does not wait for it.

REF_SEL is latched at the start of each estimate's correlation. A REF_SEL
write that changes the value clears the valid lag of every remote. An
estimate lasts from its start (the START write, or the previous DONE in
continuous mode) to its DONE, its capture included. If the change lands
during an estimate, that estimate is discarded. Its lags are not
used, the solver does not run, STATUS.DISCARDED is set and DONE is still
raised. The PEAK, STRENGTH, FIT, ALIGN and OFFSET registers are then
unchanged. The register-level outcomes are listed in Fumaria-SDC Ports and
Registers, section 5.

4.4 Jobs and passes
-------------------

The remotes are all streams except the latched reference, in ascending stream
index, and each remote has the lags -128 to +128 in ascending order. This
gives 7 x 257 = 1,799 jobs of one remote and one lag. A pass takes the next
``LANES`` jobs from that list, so it spans at most two remotes.

In each cycle of a pass, the reference sample ``r[n]`` is broadcast to every
lane, and each lane takes ``x[n + L]`` from one of two shift chains (one per
remote in the pass) that run through the lanes. Every capture word read for a
pass is also broadcast to every lane, and at the start of a pass each lane
loads its first sample from it, so the chains fill in about ``LANES/8 + 2``
cycles. In a pass that spans two remotes, both chains are preloaded in every
lane, and the first remote's chain continues past lag +128 into the lanes of
the second remote. Because 257 is prime, no remote boundary falls on a pass
boundary for any ``LANES`` from 16 to 32, so six passes of each estimate
span two remotes, and each costs about ``LANES/8 + 1`` extra reads. Samples
outside the snapshot read as zero. While a pass runs, the capture SRAM is
read at most three times in eight cycles (one reference word and two remote
words).

4.5 Correlation and strength
----------------------------

For remote ``k`` at lag ``L`` the lane forms the sum below, with ``r`` the
reference and ``x_k[m] = 0`` outside 0 to 511.

::

   C_k(L) = sum over n = 0..511 of r[n] * conj(x_k[n + L])
   Re     = sum(rI*xI + rQ*xQ)
   Im     = sum(rQ*xI - rI*xQ)

Re and Im are kept in two 20-bit signed accumulators, each a one-cycle loop
around a 20-bit add. The magnitude of a product is at most 98, so
``|C| <= 512 * 98 = 50,176``, and both parts fit in 20 bits. At the end of a
pass each lane shifts out its Re and Im (40 bits per lane) through its
neighbours to the peak tracker during the next pass. The tracker forms the
strength ``Re^2 + Im^2`` with one shared, pipelined squaring unit. The
strength is at most ``50,176^2``, about 2.52e9, and fits 32 bits unsigned.

The peak of a remote is the lag with the largest strength, and on a tie the
lower lag. A remote whose true delay behind the reference is ``tau`` samples
(``x_k[n] = r[n - tau]``) peaks at ``+tau``.

The correlation hands its results to the solver with ``corr_done`` and holds
them until the next ``corr_done``. They are the peak lag (9-bit signed) and
strength (32 bits) of each stream, with lag 0 and strength 0 for the
reference entry, the reference used, and the discard flag.

4.6 Noise bound
---------------

For a remote that is uncorrelated with the reference, Re and Im each have a
variance of about ``1024 * Sr * Sx`` at lag 0, and less at other lags.
``Sr`` and ``Sx`` are the mean squares of the quantized I and Q values of the
reference and of the remote over the snapshot. The strength then has a mean
of at most ``2048 * Sr * Sx`` and a tail close to exponential. Every strength
of an uncorrelated remote must stay below ``32768 * Sr * Sx``, which is 16
times that mean. White noise, independent between streams and between I and
Q, exceeds this bound at one of an estimate's 1,799 lags in about two
estimates in 10,000. The check uses noise with an rms of one quantizer step
before quantizing, where ``Sr * Sx`` is about 1.2, so the bound stays below
the pedestal of 256 (strength 65,536) that a biased quantizer would add at
lag 0. Over the same snapshot, the mean of each quantized component must lie
within ``0.18 * sqrt(S)`` of zero, ``S`` being that stream's mean square,
which is four standard errors of 512 samples.

4.7 Estimate duration
---------------------

An estimate waits for its snapshot, correlates it in ``C`` cycles and
solves in ``S`` cycles. Each of these is fixed by ``LANES``, the latched
reference and the times at which the groups arrive, so EST_CYCLES has one
exact value for every estimate.

In continuous mode the next snapshot is normally stored long before the
current estimate ends, because a capture at 30.72 Msps takes about 1,915
cycles. The next correlation then starts at the edge that sets DONE, and
EST_CYCLES is ``C + S``. After a START, or when the other bank is still
filling at DONE, the correlation starts 11 cycles after the edge that samples
the snapshot's last group, and EST_CYCLES adds the cycles from the start of
the count (Fumaria-SDC Ports and Registers, section 3.2) to the start of the
correlation. If the snapshot's last group is sampled exactly 11 cycles before
the edge that sets DONE, the correlation starts one cycle after that edge.
DONE is set ``C + S`` cycles after the correlation starts.

``S`` is 90 cycles (section 5). It is 2 cycles for an estimate that a
REF_SEL change discarded before its correlation ended, because the solver
then goes straight to its commit step. A change that lands while the solver
runs also discards the estimate, but ``S`` stays 90.

The correlation length follows from the passes, as the following formula
shows.

::

   C  = F + 518 (P - 1) + E + 525 + 2 J
   P  = ceil(1799 / LANES)              passes
   J  = 1799 - (P - 1) LANES            jobs of the last pass
   F  = 13 + w                          start of the first pass
   w  = floor(((L0 + k) mod 8 + LANES - 1) / 8) + 1

``w`` is the number of capture words that hold a chain's preload, for
stream ``k`` with lane 0 at lag ``L0``. The first pass has one chain, the
first remote at lag -128, so ``F`` is 16 at 19 lanes for every REF_SEL. The
last pass makes its 512 counts, and its ``2 J`` result words then shift out
to the peak tracker, which gives ``525 + 2 J``. ``E`` is the sum over the
later passes of the cycles by which a pass starts later than 518 cycles
after the pass before.

A pass starts 4 cycles after the last read that it needs is issued, and no
earlier than 513 cycles after the previous pass started, when that pass has
made its counts. Each queue that both passes read needs two words of the
new pass, and the chain preload needs ``w`` words for each chain of the new
pass. One read is issued a cycle, the reference queue first, then chain A,
chain B and the preload. The reads fall due at the cycles in the following
table, counted from the start of the previous pass.

===================================  =========================================
Read                                 Due from cycle
===================================  =========================================
queue's first word                   ``513 - d``
queue's second word                  513, one cycle after the first at least
chain preload words                  509, in cycles in which no queue read is
                                     due
===================================  =========================================

``d`` is the distance in counts between the last two word changes of a
queue in the previous pass. It is ``phi``, or 8 when ``phi`` is 0, where
``phi`` is the byte position of the sample that the queue delivers at count
0 (section 4.2). For the reference queue ``phi`` is REF_SEL, and for chain A
it is ``(L0 + LANES - 1 + k) mod 8`` with the lag and stream of the previous
pass's chain A. Chain B of a spanning pass is read
while the pass before runs, because two spanning passes never follow each
other (a remote has 257 jobs, more than ``2 x 32``). When no reads meet, the
second word of chain A is issued at cycle 514, after that of the reference,
and the pass starts at 518.

At 19 lanes the passes and lengths for each REF_SEL are given in the
following table.

=======  =====================  ====  ======  ==========  =========
REF_SEL  Passes later than 518  E     C       EST_CYCLES  Discarded
                                              continuous
=======  =====================  ====  ======  ==========  =========
0        6                      16    49,275  49,365      49,277
1        72                     89    49,348  49,438      49,350
2        72                     89    49,348  49,438      49,350
3        73                     90    49,349  49,439      49,351
4        73                     91    49,350  49,440      49,352
5        18                     28    49,287  49,377      49,289
6        6                      16    49,275  49,365      49,277
7        6                      16    49,275  49,365      49,277
=======  =====================  ====  ======  ==========  =========

The requirements give about 40,000 cycles at 24 lanes, scaled inversely
with the lane count. The period in continuous mode must keep the product of
estimate cycles and ``LANES`` at or below 1,008,000 (42,000 cycles at 24
lanes, 5 % above that figure). The following
table gives the period over all REF_SEL values at four lane counts. Over the
whole range of 16 to 32 lanes the largest product is 955,792, at 31 lanes.

=====  ======  ==  ==================  =======================
LANES  Passes  J   EST_CYCLES          Product, longest period
                   continuous
=====  ======  ==  ==================  =======================
16     113     7   58,660 to 58,677    938,832
19     95      13  49,365 to 49,440    939,360
24     75      23  39,021 to 39,097    938,328
32     57      7   29,678 to 29,788    953,216
=====  ======  ==  ==================  =======================

The testbench computes ``C`` and ``S`` by these rules. In its workload, corr
and estimate runs it checks the core cycle at which ``irq`` rises for every
DONE and the EST_CYCLES of every estimate, exactly in continuous mode and
within the latency of the START write otherwise. These estimates cover
REF_SEL 0, 3, 5 and 7, single START and continuous mode and a discarded
estimate. The reference model gives the same lengths
(``estimate_cycles``).

The testbench prints ``FIGURE estimate_cycles N`` for the period between two
DONE interrupts in continuous mode, ``FIGURE lanes N`` from the ID register
and ``FIGURE latency_cycles N`` for the combining path. Because ``irq`` rises
only at bus edges, the interrupts of an odd period lie one cycle more or less
apart than EST_CYCLES. At 19 lanes and REF_SEL 0 they were 49,366 cycles
apart (run r03), against the 49,365 of EST_CYCLES, and the product is
937,954 lane-cycles against the limit of 1,008,000, which is 39,081 cycles at
24 lanes against the requirements' 40,000.

5 Offset solver
===============

The solver runs on ``corr_done`` of an estimate that is not discarded, in
90 cycles, with the following rules. ``W = (SPREAD_FRACTION * 144) >> 8``
is the window width in samples, 144 samples being the normal cyclic prefix at
30.72 Msps.

1. Each remote ``k`` (each stream but the reference) has a current valid
   peak if its strength is at least PEAK_MIN. Then ``LAG_k`` becomes the peak
   lag, ``VALID_k`` is set and ``NO_PEAK_k`` is cleared. Otherwise
   ``NO_PEAK_k`` is set, and ``LAG_k`` and ``VALID_k`` keep their values.

2. The participants ``P`` are the reference (``tau`` 0) and every remote with
   its STREAM_ENABLE bit set and ``VALID_k`` set, with ``tau_k = LAG_k``.

3. If no enabled remote has a current valid peak, the estimate is EMPTY. The
   EMPTY flag is set and DONE is raised. FIT[7:0], ALIGN, the offsets and
   the previous fit set of rule 7 keep their values, the NO_PEAK mask
   follows rule 1, and no NO_FIT is raised.

4. Each participant ``j`` gives a candidate window start ``A_j = tau_j - W``.
   At candidate ``A``, remote ``k`` fits when
   ``A - MAX_OFFSET <= tau_k <= A + W``. Only candidates at which the
   reference fits count. The solver chooses the candidate with the most
   fitting participants, and on a tie the smallest ``A``.

5. Each fitting participant, the reference included, gets
   ``d_k = max(0, A - tau_k)``. Streams that do not fit and streams that do
   not participate keep their current shadow offset.

6. ``FIT_k`` is cleared only when ``k`` has a current valid peak, is a
   participant and does not fit. In all other cases (after reset, NO_PEAK,
   no valid lag, not enabled, reference) ``FIT_k`` is set. NO_FIT is raised
   when any enabled stream's FIT bit is 0 after the estimate.

7. If the fit set (the participants that fit) equals the fit set of the
   previous estimate that reached this rule, and the working offsets ``w``
   place every member within a window of width ``W``
   (``max(tau + w) - min(tau + w) <= W``), the offsets stay, with no shadow
   write and no load. Otherwise the shadows of the fitting participants are
   written with ``d``, and with AUTO_APPLY a load follows at the next group.
   The previous fit set is empty after reset and after a REF_SEL change,
   and discarded estimates leave it unchanged.

8. ALIGN is written with ``A``, the FIT register is updated and DONE is
   raised.

Rule 1 lets a quiet snapshot leave a remote in place with its last lag, and
rule 7 keeps one lag of estimation jitter from repeating or dropping a sample
in several streams at every estimate.

6 Memories
==========

The ten macros are the kit's single-port SRAMs listed in the following
table. The wrappers tie the BIST inputs to 0 and A_DLY to 1, drive A_REN with
``select & ~write``, and tie the delay lines' bit masks to all ones. From
release 1.2 each wrapper also takes ``test_mode`` and drives A_MEN with
``select & ~test_mode``, A_WEN with ``write & ~test_mode`` and A_REN with the
gated select and ``~write``, so that all three are low while ``test_mode`` is
high (section 2.5). The kit's data sheet needs only A_MEN low for a cycle
with no operation. Its Liberty gives clock power to a cycle with A_MEN low
and A_WEN or A_REN high, and none to one with all three low.

======================================  ===============================  ===============  =====
Instance of the macro                   Macro                            Size (um)        Count
======================================  ===============================  ===============  =====
``g_delay[k].u_delay.u_ram.u_macro``    RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78  8
``u_capture.g_bank[b].u_bank.u_macro``  RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34  2
======================================  ===============================  ===============  =====

Read data appears after the clock edge that took the read, and it is
registered at the following edge in a register beside the macro, with no
logic in between. In
the kit's slow-corner Liberty the clock-to-output is 5.1 ns for the 256x32
and about 6.45 ns for the 512x64, and the input hold is 0.90 ns and 1.05 ns.
All signal pins lie on one long edge, the supply pins are Metal4 stripes
across the macro, and the macros block Metal1 to Metal4.

7 Physical plan
===============

7.1 Area budget
---------------

The area budget below is the plan's estimate, made before the first
synthesis. It was derived in the following steps.

=====================================================  ===================
Step                                                   Estimate (mm2)
=====================================================  ===================
5,500 scan flip-flops at 63.5 um2                      0.349
26,500 other cells at about 11 um2                     0.292
standard cells, about 32,000                           0.64
with clock tree, repair and hold buffers (about 15 %)  0.74
free area at 51 % utilization (0.74 / 0.51)            1.45
eight 256x32 and two 512x64 macros                     0.70
10 um halos around the ten macros                      0.13
core area                                              2.28
=====================================================  ===================

Utilization is standard-cell area (fill, decap and tap cells excluded) over
the core area that the macros and their halos leave free.

The measured figures of the 19-lane netlist replace the estimate. They are
given in the following table (run r03).

=====================================================  ===================
Figure                                                 Measured
=====================================================  ===================
synthesized cells                                      33,721
logic cells (without buffers and ties)                 32,050
flip-flops, all of them scan flip-flops                7,994
routed standard-cell area, revision A                  835,027 um2
spare cells from release 1.1 (section 7.9), apart      528 cells, 5,926 um2
=====================================================  ===================

The routed area is 13 % above the estimate of 0.74 mm2, and the outline below
is sized from the measured area.

Release 1.3 changes the split of the routed area, as the following table
shows against release 1.2's layouts (run c06, whose cells are release
1.1's). Areas are LEF cell areas in um2, fill, decap, tap and antenna cells
excluded, from the final trees of run k06. The clock tree figure holds the
tree buffers, the port buffers of both clocks and the SRAM clock buffers
(section 7.6).

================================  ===========  ===========  ===========  ===========
Cells                             A, 1.2       A, 1.3       B, 1.2       B, 1.3
================================  ===========  ===========  ===========  ===========
flip-flops                        508,097      507,840      508,144      507,878
logic, repair and port buffers    291,179      284,574      286,067      284,400
clock tree buffers                26,292       18,198       23,896       17,990
hold cells                        7,356        10,799       5,149        10,123
spares and revision ties          6,042        6,042        6,042        6,042
clock gates                       4,904        5,274        4,904        5,182
total                             843,870      832,728      834,203      831,614
================================  ===========  ===========  ===========  ===========

The new trees save 8,100 um2 in A and 5,900 um2 in B, and the logic,
repair and port buffers came out 6,600 and 1,700 um2 smaller, while the hold
cells grew by 3,400 and 5,000 um2. Revision B routes at 55.82 % with the
spares, under the 56 % ceiling and over release 1.3's aim of 55.7 %.

7.2 Outline
-----------

The outline is derived from the routed standard-cell area of the 19-lane
netlist in the earlier outline (run r03), at 51 % utilization and 1.4:1, wide
east-west. Widths are rounded up to whole sites of 0.48 um and heights to
whole rows of 3.78 um. The steps are given in the following table.

=====================================================  ==========================
Step                                                   Value
=====================================================  ==========================
routed standard-cell area, 19 lanes (run r03)          833,771 um2
free area at 51 % (833,771 / 0.51)                     1,634,845 um2
ten macros with their 10 um halos                      824,813 um2
core area needed                                       2,459,658 um2
core width at 1.4:1, 3,866 sites                       1855.68 um
core height, 351 rows                                  1326.78 um
core margins                                           4.80 um in x, 3.78 um in y
die                                                    1865.28 x 1334.34 um
die area                                               2,488,918 um2 (2.489 mm2)
free area of the core                                  1,637,266 um2
=====================================================  ==========================

The core height is the needed core area over the width, rounded up to 351
rows. The block has no power ring, so the rows fill the core. The routed
utilization of revision A in this outline is 51.0 % (run r03). The plan's
estimate had been about 1,785 x 1,275 um. This outline is frozen with the RTL.

7.3 Revision B
--------------

Revision B keeps the same netlist and pins. Its outline is revision A's minus
a full-width strip along the south edge. The strip is the room that the
downlink block south of it needs, so it removes at least 9 % of revision A's
free area of 1,637,266 um2, which is 147,354 um2 or 79.00 um over the die
width. The strip is cut in whole rows of 3.78 um, and 21 rows are the fewest
that reach the share. The rows of the core are laid anew from the new south
edge and alternate their supply from there, and the Metal5 straps are placed
from the same edge, so an odd row count needs no other change. The figures are
given in the following table.

=====================================================  ====================
Figure                                                 Revision B
=====================================================  ====================
strip height, 21 rows                                  79.38 um
strip area over the die width                          148,066 um2
share of revision A's free area (over the core width)  9.0 %
die                                                    1865.28 x 1254.96 um
die area                                               2,340,833 um2
free area of the core                                  1,489,962 um2
=====================================================  ====================

The routed utilization of revision B was 55.5 % in release 1.0 (run r04),
and with release 1.1's spare cells it is 55.99 % (run c04), below the 56 %
that the specification accepts for die cost. Run s03 had cut 20 rows, which
left the strip 3.8 um short.

West, north and east pins keep their positions measured from the north-west
corner, so revision B keeps revision A's coordinates with the lower edge
raised by 79.38 um. The floorplan check of revision B compares every pin with
revision A's from that corner. West and east pins stay out of the lowest 110
um of revision A's edges. The lowest of them is 142.80 um above revision A's
south edge, 63.42 um above revision B's.

All macros and their halos sit above the 110 um line in revision A, so none
lies in the strip. Revision B keeps every macro on the 6.9 um macro grid
(section 7.4), so all ten macros are lowered by 75.90 um, 3.48 um less than
the strip. The rows are placed anew.

7.4 Floorplan
-------------

The floorplan follows the data flow. Its regions are listed in the following
table.

==================================  =================================================
Region                              Content
==================================  =================================================
West band, 100 um wide, above the   ingress pins and registers, quantizers
110 um line
South-west, east of the west band   delay block of two columns by four rows of
                                    256x32 macros, lower halo just above the 110 um
                                    line
East of the delay block             combiner, egress registers at the east pins
North-west and north-east corners   capture banks about 30 um below the north edge,
                                    pins facing south into the lag engine, bank 0 in
                                    line with the delay block and bank 1 at the east
                                    edge
North centre, between the banks     pin field of bus, clocks, resets and scan,
                                    register file, bus slave, solver
Middle band and east                lag lanes in a row running east-west, chains
                                    between neighbours, peak tracker at the chain end
==================================  =================================================

The west band was widened from 60 um to 100 um in run r01, because 60 um left
too few north-south tracks for the ingress nets that turn south into the delay
channels. The top edge of every macro lies on a vertical grid of 6.9 um with
an offset of 0.8 um, and its west edge on the 0.48 um sites. The placed sizes
that follow from the settings are given in the following table for revision
A.

=====================================================  ==========================
Item                                                   As placed
=====================================================  ==========================
delay block, west edge                                 115.20 um
delay block                                            883.68 x 650.08 um
gap between the delay columns (50 um setting)          50.40 um
capture banks below the north edge (30 um setting)     36.34 um
gap between the capture banks                          165.92 um
band between the delay block and the banks             333.06 um (326.16 um in B)
=====================================================  ==========================

Metal5 is the only signal layer over the SRAMs, and it runs east-west, so
east-west buses pass over macros and north-south connections use the channels
between them. Areas that carry only wires take soft placement blockages so
that the placer keeps them free for the wires. These are the gap between the
capture banks, the strip north of each bank and the slot between the two
delay columns beside each macro row. The pin fields (west and east on Metal3,
north on Metal2) are given in Fumaria-SDC Integration Notes, section 4.

7.5 Delay-block channels
------------------------

The macro rows of the delay block are placed in pairs with their pin edges
facing one shared channel, the lower macro of a pair flipped about the x
axis. The pin-less sides of the two pairs are planned 20 um apart, which is
the two halos. The columns are at least 20 um apart, so each channel is at
least 853.3 um long. One channel serves four macros and holds their 128 output
registers with the bypass selects, hold cells on 172 live SRAM inputs and
the ties of 440 tied pins, about 16,500 um2 of cells. The channel width is
checked in the following steps at the shortest channel length.

=================================  =============
Step                               Value
=================================  =============
pin-facing channel between macros  65 um
rows between the two 10 um halos   11 (41.58 um)
row area over 853.3 um             35,480 um2
listed cells                       16,500 um2
density of the listed cells        47 %
room left at revision B's 56 %     3,370 um2
=================================  =============

The address, select and offset logic of four delay lines is about 3,000 um2
(estimate), so the channel stays within revision B's utilization at 65 um.
A narrower channel loses a row (16,100 um2 of rows at 40 um), so each
pin-facing channel is 65 um or more between the macros, with its rows aligned
to the core rows and a placement region that holds the delay-line logic of
its four macros.

As built, the channel setting is 72 um, and the macro grid rounds each channel
up to 74.42 um between the macros. The channels are 883.68 um long and hold
13 or 14 rows between the halos, about 43,400 um2 to 46,800 um2 of rows. The
pin-less sides of the pairs came out 26.12 um apart instead of 20 um, also
because of the 6.9 um macro grid, and the 6.12 um between their halos carries
a hard placement blockage. The placement regions hold the delay-line logic
until the clock stage and are released there, because they made the
legalizer push tree, repair and hold cells past the next macro row (run r02).
The channel placement of both revisions is recorded in runs r01 and r03.

7.6 Clock trees and SRAM clock skew
-----------------------------------

The core clock enters at the north centre. A buf_16 beside the ``clk`` pin
drives the wire to the tree's root, about 700 um away, so that the block's
timing arcs hold that wire and the chip sees one cell input at the port.
Driven from the port, that wire made revision A's fast-corner timing model
6 ps kinder than the block (run c08). Below it the router's tree builder
builds the tree with IHP's fanout limit of 8, clusters of 8 sinks and tree
buffers at most 1,000 um apart. The inner levels are buf_4 and buf_8, and
the leaves, which drive at most 8 clock pins over short wires, buf_2 and
buf_4. Revision B takes buf_4 alone in the inner levels (below). The tree aims at a slew of 150 ps at the registers at the slow
corner, which the kit's sign-off limit of 150 ps at the typical corner
allows, and its skew is bounded at 0.20 ns, since the builder otherwise
spends skew on timing. The builder balances the branches behind clock gates
against the rest of the tree. The clock stage estimates wires with the
kit's extraction rules, because plain wire values read the insertion delay
0.18 ns late and misjudged its balance (run k04).

The builder puts a root cell behind every clock gate as well as at the
tree's top, and takes both from the root list, sized by load. With buf_16
alone in that list, 160 such cells took 2.0 mW of the clock network's
8.3 mW in revision A (run c08). Both revisions' lists run from buf_4 to
buf_16, which makes the gated branches and the main root slower, so the
mean insertion delay rises to 1.84 ns (A) and 1.86 ns (B). That meets A's
power goals. Revision B's goals, taken from release 1.2's smaller clock
network, also need buf_4 alone in the inner levels, which leaves 0.49 ns of
skew after routing (run k06).

The furthest registers lie about 1,800 um (Manhattan) from the ``clk`` pin,
so a tree with buffers 300 um apart, as in release 1.1, needed 14 levels and
2.2 ns. At 1,000 um the builder reaches every register in 7 to 10 cells,
the port buffer and clock gates counted. A scripted trunk of buf_16 taps at
register group centroids with pad buffers below the early taps was tried
first (runs k03 and k04). Its three trunk stages alone took 0.85 to 1.1 ns,
and with 71 taps, 296 pads and buf_8 leaves its clock network drew 31 % more
power than release 1.1's, so it was dropped.

A clock gate whose registers spread over more than 1,000 um (half perimeter
of their box) is copied in layout once per 32 registers, each copy at the
centroid of its part. That copies the ingress data gate once per stream
(eight copies, 32 port registers each), the capture quantizer's gate four
times and the combiner's partial-sum gate three times. The copies keep the
gate's enable and test pins, and equivalence proves them. Every other gate
is placed at the centroid of its registers before the tree is built.

The bus registers sit beside their port, and their own three-level tree
arrives about 1 ns before the core registers. Buffer stages between the
``s_axi_aclk`` port and that tree, one at the port and the rest spread along
a route out to a turning point and back, bring the bus mean to the core
mean. Each stage drives a like share of the route's wire, as the core
tree's upper levels do, so the bus tracks the core over the corners. The
stage sets the turning point, by route length up to 6,000 um, where the
larger of the slow and fast misses is least. Both revisions take seven
buf_8 stages behind their slower core trees, and the bus path then has 10
cells.

Revision B aims its leaves at 180 ps at the slow corner instead of 150 ps.
Its buf_2 leaves then take larger clusters (1,193 leaves against 1,297),
which brought B under the 56 % ceiling (55.97 % against 56.10 %, run k05),
and its clock slew at the typical corner stays at 106 ps. The figures of
the routed trees are given in the following table (flow's clock report at
the ECO stage, final trees of run k06).

=============================================  ================  ================
Figure                                         Revision A        Revision B
=============================================  ================  ================
cells from ``clk`` to a register clock pin     7 to 9            6 to 9
mean core insertion, slow / fast (ns)          1.839 / 0.718     1.864 / 0.725
core register skew, slow (ns)                  0.263             0.488
cells from ``s_axi_aclk`` to a register        10                10
bus mean less core mean, slow / fast (ns)      -0.041 / -0.002   -0.042 / -0.005
clock network cell area (um2)                  18,198            17,990
clock network power, sign-off (mW)             7.17              6.70
=============================================  ================  ================

Insertion delay, skew and hold cells miss release 1.3's targets in both
revisions, and B's clock area and utilization too. Run
k06's record gives each miss with its best figure, and the pending list
of the sign-off configuration its cause.

The clock pins of all ten SRAMs are skewed early, by up to 0.4 ns, and not
late. At the slow corner each live SRAM input needs its hold time (section 6)
plus 0.05 ns of hold uncertainty, against about 0.40 ns of launch
clock-to-output, which leaves 0.55 ns at the 256x32 and 0.70 ns at the 512x64
to add. An early SRAM clock of 0.4 ns covers most of it, so the remaining 0.15
ns to 0.30 ns comes from wire and at most one delay cell per pin. The same
skew adds 0.4 ns to the SRAM read paths. It is limited to 0.4 ns because it is
taken from the setup of the SRAM inputs (-0.6 ns to -0.8 ns on address and
data, at most 0.5 ns on the enables), whose drivers are the address logic of
the t+2 stage. A late skew would raise the hold need and shorten the read
path.

Each SRAM clock pin has a buffer of its own beside the pin, fed from the tap
of the tree within 600 um whose arrival gives the advance nearest 0.3 ns. A
tap high in the tree that drives a long wire to one SRAM delays every branch
below it, the taps of other SRAMs included. The taps are therefore chosen in
turn, and those that a later choice pushed outside 0 to 0.4 ns are chosen
again. The chosen taps and buffers are then kept out of the repairs.

As built, the SRAM clock pins are reached 0.12 ns to 0.36 ns before the mean
of the registers at the slow corner in revision A and 0.24 ns to 0.38 ns in
revision B, and never late (final trees of run k06).

7.7 Power grid and IR drop
--------------------------

The grid has Metal1 rails on each row, thin Metal5 straps running east-west
and TopMetal1 straps running north-south in VDD and VSS pairs. The TopMetal1
straps are the block's supply pins, and they run over the macros. The Metal5
straps lie on rails of their own net, and both strap layers reach the rails
by via stacks. Over each SRAM, Metal5 straps of a macro grid run east-west
across the macro's Metal4 supply pins and connect them to the TopMetal1
straps above. They cross the VDD pins within 38.8 um of the pin edge, the
VDDARRAY pins (tied to VDD) beyond 45.5 um and the full-height VSS pins. The
widths and pitches are given in the following table.

=================  ===========  ==========  ==================  ==========================
Layer              Direction    Width (um)  Pitch per net (um)  Place
=================  ===========  ==========  ==================  ==========================
Metal1 rails       east-west    0.44        every row           row edges
Metal5 straps      east-west    1.2         98.28 (26 rows)     core grid
TopMetal1 straps   north-south  2.2         75.6                whole block, supply pins
Metal5 macro grid  east-west    2.0         40                  over each SRAM
=================  ===========  ==========  ==================  ==========================

The core straps take 2.4 % of Metal5 and the macro grid 10 % over the SRAMs,
which leaves most Metal5 tracks to the east-west buses.

Static IR drop is judged with the supply fed only where the chip's TopMetal2
straps cross the block's TopMetal1 straps of the same net (Fumaria-SDC
Integration Notes, section 5). Drops of the block and of the chip above it
add, so the specification's 3 % is shared out. The block's own share is 2 %,
from those crossings to the cell supply pins, and the chip keeps 1 % for its
drop down to the crossings. The locked limit stays the specification's 3 %.
The feed points lie 100 um apart along each TopMetal1 strap, 350 for VDD and
320 for VSS in revision A and 325 and 295 in revision B. The power grid stage
lists them for every build, and the drop figure comes from the sign-off IR
check at the workload's power. In release 1.3 the worst rail dropped
0.091 % (VDD) at 39.6 mW in revision A and 0.079 % (VSS) at 39.1 mW in
revision B, and 0.100 % and 0.099 % (both VSS) at the stress workload's
64.1 mW and 63.5 mW (runs c10 and g01), well inside the block's share.

The grid was sized for IR drop, so its current density is checked on its
own. The limits are the DC average limits of the SG13G2 Process
Specification, section 2.15, per um of drawn width for wires and per cut
for vias. They hold for 11 years at 105 C (the specification's measurement
condition A.v), and the specification gives no scaling to other
temperatures. The block is judged at the slow corner's 125 C against the
limits as stated, and the margin left shows how far a derating for the
higher temperature may go. The project's check (``make check_em``) reads
every grid segment of both nets from sign-off's IR analysis at the
workload's currents and at the stress workload's, with each segment's
width and each via array's cut count from the final layout. A segment that
joins a cell's own pin node is judged at the width of the cell's pin shape
(0.26 um on the cells met here), which is narrower than the rail it meets. The
worst density of each layer, over both nets, both revisions and both
currents, is given in the following table (run g01).

=========  ============  ========================  ============  ====================================
Layer      Limit         Worst density             Of the limit  Place
=========  ============  ========================  ============  ====================================
Metal1     1 mA/um       0.164 mA/um               16.4 %        B, VDD, workload, pin of a cell
Metal1     1 mA/um       0.139 mA/um               13.9 %        A, VDD, stress, rail
Via1-Via3  0.4 mA/cut    0.011 mA                  2.7 %         A, VSS, stress, Metal1-TopMetal1
                                                                 stack (5 cuts)
Metal4     2 mA/um       0.041 mA/um               2.1 %         A, VDD, stress, SRAM supply pin
Via4       0.4 mA/cut    0.011 mA                  2.7 %         as Via1
Metal5     2 mA/um       0.077 mA/um               3.8 %         B, VDD, stress, SRAM macro grid
TopVia1    1.4 mA/cut    0.096 mA                  6.8 %         A, VDD, stress, macro grid strap to
                                                                 TopMetal1 (2 cuts)
TopMetal1  15 mA/um      0.125 mA/um               0.8 %         B, VSS, stress, supply pin
=========  ============  ========================  ============  ====================================

The grid has no Metal2 or Metal3 wires of its own, only the landing pads of
its via stacks. Every item stands at 16.4 % of its limit or less, so the
limits could fall to a sixth, for the temperature or for a longer life,
before any item reached them. The single-cut stacks that join the Metal5
straps to the rails every 20 um carry at most 0.009 mA a cut, and the Metal1
rails themselves reach 0.139 mA/um. No AC (RMS or peak) limit
is judged, as neither the process specification nor the layout rules state
one, so the clock nets' current is not checked.

7.8 Scan
--------

The block has full scan with 16 chains. They are stitched by location after
the first global placement, with the bus domain in its own chain (chain 0)
and no lockup latches, because no chain crosses between the clock trees. Of
the 7,994 scan flip-flops (run r03), chain 0 holds the 96 of the bus domain,
and each of the 15 core chains holds 526 or 527. SRAM outputs are observed
through the registers next to them.

7.9 Spare cells
---------------

Both revisions carry spare cells, so that a change found after the base
masks are ordered can be made in metal alone (section 7.10). The set is
planned from the changes that are likeliest in this design. These are a
term added to or taken from a register's enable or next-state logic (NAND,
NOR, inverter, a21oi and o21ai), a select (mux2), a compare or parity
correction (xor2), a pipeline register (scan flip-flop with reset) and a
net rerouted across the die (buf_8, which drives about 1.8 mm of Metal3 and
Metal4 within the 1.263 ns slew limit at the slow corner). The lag lanes
are 19 copies of one lane, and a change there would need 19 copies of its
patch, so the set is sized for the control units and the data path ends.

The clusters are of two kinds. Grid clusters lie on a square grid over the
free rows. The core is tiled at the pitch nearest 190 um that gives exactly
40 tiles whose centre has room for a cluster within half a pitch, so that
both outlines carry the same set. Anchor clusters lie beside the registers
of the bus slave, the register file, the solver and the combiner with the
egress register, and at the pin edge of each of the ten SRAMs. The clusters
of the delay-line SRAMs sit in the channels that their pins face. The
content of each kind is given in the following table.

=======  ========  ==================================================  ==========
Kind     Clusters  Cells                                               Area (um2)
=======  ========  ==================================================  ==========
grid     40        nand2_1, nor2_1, inv_1, a21oi_1, o21ai_1, mux2_1,   85.3 each
                   xor2_1, 2 tielo
anchor   14        the grid's cells, buf_8, sdfrbpq_1, 3 tielo         179.6 each
=======  ========  ==================================================  ==========

Every input is tied low, eight inputs at most to one tie cell of the same
cluster, and every output is open. The flip-flops are held in reset and are
in no scan chain. Their clock pins are on the tree, each on the clock of
the registers beside it (``s_axi_aclk`` at the bus slave, ``clk`` at the
others). A change that uses a spare flip-flop then moves only its data and
reset nets, and the tree's balance, which a new clock wire would upset, is
left as signed off. The sign-off's timing also sees every register clocked.
The spares are placed after the first global placement and before
legalization, LOCKED, and kept out of every repair. The floorplan check
holds their set, ties, open outputs and positions from that stage to the
final layout (``make check_floorplan_final``).

The spares are counted apart from the logic cells. The figures of both
revisions are given in the following table (run c04).

=======================================  ==============  ==============
Figure                                   Revision A      Revision B
=======================================  ==============  ==============
spare cells (ties included)              528             528
spare area                               5,926 um2       5,926 um2
grid pitch                               242 um          227 um
farthest register from a cluster         246 um          234 um
utilization with spares                  51.5 %          55.99 %
utilization without spares               51.2 %          55.60 %
=======================================  ==============  ==============

The macros and their halos take a third of the core, so the 40 tiles that
have room for a cluster lie further apart than 190 um.
The distance is Manhattan, from the register's origin to the centre of the
nearest cluster, and the floorplan check holds it to 250 um.

7.10 Revision field and metal-only changes
------------------------------------------

Each bit of ID[15:8] (REVISION, Fumaria-SDC Interface, section 3.1) comes
from ``fsdc_revision``, which holds one tie-high and one tie-low cell for
the bit and joins the bit to the one that its code names. Both cells of
every bit stay in the base layers through synthesis and layout, side by
side next to the gate that reads the bit, LOCKED and kept from the repairs.
A later code is set by moving each changed bit's join to the other cell, a
change of Metal1 to Metal5 and vias only. Release 1.0 read 0x01 from folded
constants, release 1.1 reads 0x02, and release 1.2, a metal-only change of
release 1.1, reads 0x03.

A change of a released base in metal only is made by ``make metal_eco``.
The base is release 1.1's layout as this checkout builds it, held to the
digests of the released layout (Fumaria-SDC Releases, section 2). The stage
applies the change's patch from eco/ to a copy of the sources, synthesizes
it, plans the edits of the base netlist that give every register, macro
and output pin its changed function, and checks that plan by simulating the
base layout's own netlist with it applied. New gates go on the free spares
nearest the pins that they drive, a changed net with more loads than the
cells' fanout limit of 8, or an input port's net spread over more than
500 um, is carried by free spare buffers, and only the changed nets are
routed again, every other wire held as it is. The stage then extracts,
writes the GDS and hand-off views and proves the final netlist equal to the
changed RTL. Release 1.2's change is given in Fumaria-SDC Integration
Notes, section 9.

8 Timing budgets
================

The budgets in the following table bind the constraints of each mode. The
drivers and loads of the ports are given in Fumaria-SDC Integration Notes,
section 2.

=======================  ===========================================
Item                     Value
=======================  ===========================================
Uncertainty              0.26 ns setup and 0.05 ns hold, plus 0.2 ns
                         between the two clocks
Derate                   5 % early and late on cells and nets
Corners                  slow_1p08V_125C for setup and hold,
                         fast_1p32V_m40C for hold
Ingress input delay      3.5 ns max, 0 min, against ``clk``
Egress output delay      4.3 ns max, 0 min, against ``clk``
Bus and ``irq``          9.6 ns in and out, against ``s_axi_aclk``
Other ports in ``func``  3.5 ns in, 4.3 ns out, against ``clk``
Ports in ``shift``       20 ns in and out, against the scan clock
Layers                   signals on Metal1 to Metal5, supply up to
                         TopMetal1
Data slew                1.263 ns at most, in both modes
=======================  ===========================================

The data slew limit is the index point of the slow Liberty tables below
their last one, 2.507 ns, which is also the library's limit. Above 1.263 ns
a delay is read from the tables' last and widest step, where the tables are
least accurate. In release 1.0 the repairs stopped at the library's limit
less a reserve, and revision B's deciding setup paths, from the bypass
select of delay line 2 into the combiner, ran through an a22oi_1 and two
xnor2_1 that drove 99 to 125 fF at 1.3 to 1.7 ns (run r04). The limit is
met at every corner and mode with the sign-off's maximum RC (run c04).

The following table gives the time that remains for the main paths inside the
block at the slow corner, before wire delay and OCV. The core period less the
setup uncertainty is 8.435 ns, and clock insertion delay counts against the
port budgets.

========================================  =========================================
Path                                      Time left
========================================  =========================================
ingress pin to ingress register           8.695 - 0.26 - 3.5 = 4.9 ns
egress register to pin                    8.695 - 0.26 - 4.3 = 4.1 ns
bus pin to register, register to bus pin  17.39 - 0.26 - 9.6 = 7.5 ns
between the clocks                        8.695 - 0.46 = 8.2 ns
256x32 read to its register               8.435 - 5.1 x 1.05 - 0.33 + 0.4 = 3.2 ns
512x64 read to its register               8.435 - 6.45 x 1.05 - 0.33 + 0.4 = 1.7 ns
lane accumulate loop (20-bit add)         8.435 ns
========================================  =========================================

Placed timing at the slow corner, with scan flip-flops, clock gates, OCV and
uncertainty in, must show a worst slack no worse than -0.43 ns (5 % of the
core period) before the first full pass.

9 Sign-off configurations
=========================

The block is signed off by the installed ``signoff`` command in two
configurations, ``signoff/fumaria_sdc.toml`` for revision A and
``signoff/fumaria_sdc_revb.toml`` for revision B. Each includes the locked
limits file of the same name, and each has the modes ``func`` (first, main)
and ``shift``. The locked limits hold the clocks, the port budgets, drivers
and loads, a ceiling of 64,000 cells, the IR limit, the layers, and goals on
``bench_estimate_cycles * bench_lanes`` (section 4.7) and
``bench_latency_cycles`` (section 3.3). The outline joins them at RTL freeze
as a goal on ``die_area_um2`` for each revision.

The project's part of each configuration adds the following.

* Feed points of the IR check (``power.sources``) at the crossings of the
  chip's TopMetal2 straps with the block's TopMetal1 straps, for that
  revision's outline.
* A goal on ``ir_drop_pct`` at the block's own share (section 7.7).
* The corners of section 8, with the SRAMs' fast views taken at
  fast_1p32V_m55C, the nearest that the kit provides.
* The workload run of the testbench (``+test=workload``) as the source of
  activity for power.
* The data slew limit of section 8 as ``max_slew_ns``, which the sign-off
  holds every mode's constraints and the layout to.

Two more configurations, ``signoff/fumaria_sdc_stress.toml`` and
``signoff/fumaria_sdc_revb_stress.toml``, are run only for their power and
IR checks (``make em_stress``). They read the same layouts and take the
activity of the testbench's stress run (``+test=stress``) between the
figures ``stress_from_ns`` and ``stress_to_ns`` that it prints, for the
current-density check of section 7.7.

The scan entries differ between the releases. Release 1.1's RTL does not
read ``test_mode``, so ``signoff/fumaria_sdc_released.toml`` holds it at 0
with ``scan_en`` and allows it as an unread input. Release 1.2's change
reads it, so ``signoff/fumaria_sdc_changed.toml`` holds only ``scan_en``,
and equivalence and the RTL check compare both values of ``test_mode``. It
also names the testbench's models of the two SRAMs, which count the clock
edges at which a macro is enabled (section 2.6).

Release 1.2, a metal-only change of release 1.1, is signed off in a
configuration of its own for each revision, ``signoff/fumaria_sdc_eco.toml``
and ``signoff/fumaria_sdc_revb_eco.toml``. Each includes the same locked
limits and shared settings, names the changed RTL's design file and
netlist, and adds a ``[frozen]`` section whose start is release 1.1's final
layout. It keeps the base layers, placement, clock tree, ports, pins, pin
order and outline, and the TopMetal1 and TopMetal2 layers with their vias.
Its goals allow no added, moved or resized cell.
