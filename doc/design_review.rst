.. ----------------------------------------------------------------------
.. design_review.rst
.. Findings of the plan reviews and their coverage
.. ----------------------------------------------------------------------

=========================
Fumaria-SDC Design Review
=========================

1 Findings
==========

The plan was reviewed against the requirements before design work began, and
the revised plan was reviewed a second time. Each finding was shown with a
failing case and is fixed in Fumaria-SDC Design Specification or in
Fumaria-SDC Ports and Registers. The following table lists the first review's
findings as R1 to R11 and the second review's as S1 to S6, each with the test
or run that covers it. A test is a testbench run (``+test=NAME``) with the
named check in it, and a run is recorded in ``runs/``. The covering tests
belong to the testbench runs, which are run by the bench check of the
sign-off command, and all of them pass. The fix of S2 changed the architecture.
The lanes shift out Re and Im, the peak tracker forms the strength
Re^2 + Im^2, and the change was reviewed in the same way as the plan.

Rows U1 to U4 are the findings on release 1.0 that release 1.1 answers,
each with a failing case taken from release 1.0's runs or its repository.

===  ====================================  ========  ==================================  ====================================
Id   Failing case                          Severity  Fix                                 Covered by
===  ====================================  ========  ==================================  ====================================
R1   W 72, remotes at +100 and -40. A      high      A NO_PEAK remote takes part with    test=solver
     quiet snapshot leaves only the                  its last valid lag. An estimate in  check_r1_quiet_snapshot
     reference taking part, its offset               which no enabled remote has a
     goes to 0, and the arrivals spread              current valid peak is EMPTY and
     to 100 with no NO_FIT.                          moves nothing.

R2   W 72, MAX_OFFSET 40. One bad          high      Hardware never writes               test=solver
     snapshot puts remote 1 at +80, its              STREAM_ENABLE. FIT is rebuilt at    check_r2_outlier_returns
     STREAM_ENABLE bit is cleared, and it            every estimate, and with
     never returns when its lag comes                AUTO_APPLY the sum takes
     back to +10.                                    STREAM_ENABLE & FIT.

R3   24 lanes, pass 10 holds lags +112 to  high      In a spanning pass both chains are  test=corr
     +128 of one remote and -128 to -122             preloaded in every lane, and the    check_r3_pass_boundaries (lags
     of the next. Lane 16 needs a chain              first remote's chain continues      +110 to +128 and -128 to -120)
     sample that was never loaded, so the            past +128.
     top lags of six remotes are wrong.

R4   After an odd number of transfers,     high      While either reset is asserted,     test=reset_core and
     rst_n alone makes the core replay               each side loads its toggle copies   test=reset_bus,
     the last request, and s_axi_aresetn             from the other side's current       check_r4_toggle_resync
     alone makes it run a request that               values.
     was never sent.

R5   rst_n falls before core edge c0. The  high      READY falls from the first reset    test=reset_core
     core takes it at c1 but READY falls             stage, the core takes its reset     check_r5_no_accept_in_reset
     only at c2, so a transfer is                    two cycles later, and READY rises
     accepted while the core is in reset.            only after the core reset ends.

R6   A 40 um channel gives 16,100 um2 of   high      Pin-facing channels are 65 um or    runs r01 and r03 (channel placement
     rows for 16,450 um2 of cells at 100             more wide, with a placement region  of both revisions, the pin-less gap
     % density, before address logic and             for the delay-line logic, and       came out 26.12 um)
     at 56 % in revision B.                          pin-less sides are 20 um apart.

R7   A remote at lag 100.5 reads 100 and   medium    The working offsets stay while the  test=solver
     101 in turn, so two offsets change              fit set is unchanged and they       check_r7_jitter_keeps_offsets
     by one at every estimate and a                  still place every fitting
     sample is repeated or dropped about             participant within W.
     every fifth SC-FDMA symbol.

R8   A floor quantizer has a mean of -0.5  medium    2^(CAP_SHIFT-1) is added before     test=noise
     LSB, which adds a pedestal of 256 at            the shift, and the result is        check_r8_noise_strengths
     lag 0 against a noise deviation of              saturated to -7..7.
     about 39, and noise-only remotes
     show false peaks.

R9   Groups two cycles apart. One group's  medium    The bypass and zero-fill selects    test=combine
     output select and the next group's              are registered with the read        check_r9_offset_phase
     read address are formed in the same             address and travel with the group,
     cycle, so a load splits one of them             and the working offsets load at
     and a stale SRAM output is selected.            the address stage.

R10  A late SRAM clock of 0.3 ns needs     medium    The SRAM clock pins are skewed      runs r04 and c02 (SRAM clocks
     two delay cells on each of 344 live             early by up to 0.4 ns, and hold is  0.19 to 0.39 ns early at the slow
     inputs and cuts the read path, and              budgeted from 0.90 and 1.05 ns.     corner, never late, 127 and 148
     SRAM hold was taken below the kit's                                                 hold cells at SRAM inputs in A
     0.90 and 1.05 ns.                                                                   and B, hold slack +0.053 and
                                                                                         +0.073 ns at the fast corner); run
                                                                                         r02 at 24 lanes

R11  The block was given the whole 3 %     medium    The block keeps 2 % from the        sign-off IR check of both
     from ideal sources at the strap                 crossings and the chip 1 %, with    revisions, fed at the chip strap
     crossings, while the chip's                     the locked limit at 3 %. The        crossings, against the 2 % goal on
     TopMetal2 drop above them adds to               integration notes give the split    ir_drop_pct in
     it.                                             and the strap pitch.                ``signoff/fumaria_sdc_common.toml``,
                                                                                         which both revisions share; 0.082
                                                                                         % (A) and 0.081 % (B) in run c02

S1   A remote without a current peak       high      Only a remote that has a current    test=solver check_fit_rules
     (NO_PEAK, or no valid lag) had its              valid peak and cannot fit has its
     FIT bit cleared on an old or missing            FIT bit cleared.
     lag, so under AUTO_APPLY it was
     muted for as long as it stayed
     quiet.

S2   The strength ``|Re| + |Im|`` ripples  high      The strength is Re^2 + Im^2 (32     test=corr
     by up to 41 % with the phase of C,              bits), formed by one shared         check_narrowband_peak
     so for a narrowband remote it peaks             squaring unit in the peak tracker.
     about 12 lags away from the largest
     ``|C|``.

S3   A REF_SEL write during an estimate    medium    REF_SEL is latched at the start of  test=estimate
     mixes lags measured against two                 the correlation. A change clears    check_refsel_midestimate
     references in one solver run, and               every valid lag and discards the
     old lags stay valid against the new             estimate in progress, which still
     reference.                                      raises DONE.

S4   A missing sample was zeroed at the    medium    The zero is placed in the ingress   test=combine
     sum, so the zero appeared at once               register, written into the delay    check_missing_zero_delayed
     while the stale sample entered the              line and used by the bypass and
     delay line and the capture.                     the capture.

S5   After continuous mode stops with the  medium    START from idle always captures a   test=estimate
     other bank full, a single START                 new snapshot with the current       check_start_fresh_snapshot
     correlates that old snapshot, taken             settings, and a stored snapshot is
     with other settings.                            discarded.

S6   The sign-off configurations judged    medium    Both revisions' sign-off            sign-off IR check, as for R11
     IR only against the locked 3 %, so a            configurations carry a 2 % goal on
     block drop of 2.9 % would pass and              ir_drop_pct, with feed points at
     leave the chip 0.1 %.                           the strap crossings.
===  ====================================  ========  ==================================  ====================================

2 Later cases
=============

Later work met the cases in the following table, each with its failing case
and the test or run that covers it. T1 to T4 are cases of the simultaneous
requests of Fumaria-SDC Ports and Registers, section 5, that a bench run now
aims at. Each sweep moves the event one core cycle at a time against a bus
request held at one bus edge, and checks every point against the table. The
ports give the cycle on which each request landed, because the request's
handshake and response cycles stay the same at every point and the outcome
changes at exactly one point. A probe inside the design is not used, since
the bench must also run on the netlists.

===  ====================================  ========  ==================================  ====================================
Id   Failing case                          Severity  Fix or outcome                      Covered by
===  ====================================  ========  ==================================  ====================================
T1   Case 1: a bus write of OFFSETk meets  medium    The solver's value is stored and    test=race check_race_offset_write
     the solver's write of OFFSETk in the            the write is OKAY, at the meeting   (8 estimates, one meeting). The
     same core cycle.                                point. No change to the design.     ports can't tell a stored solver
                                                                                         value at the meeting from one more
                                                                                         bus cycle of latency.

T2   Case 5: APPLY and a solver load       medium    One load, of the shadows present    test=race check_race_apply_load
     request with AUTO_APPLY come before             at the group's address edge. APPLY  (8 points)
     the same group.                                 at the group's acceptance or
                                                     address edge leaves its load to
                                                     the next group. No change.

T3   Case 18: a W1C of an IRQ_STATUS or    medium    The bit stays set, and an event     test=race check_race_w1c_event
     STREAM_FLAGS bit in the cycle of the            that meets a clear of its set       (4 sweeps of 16 points, one
     MISSING or OVERRUN event that sets              STREAM_FLAGS bit does not set       meeting each). The DONE event is
     it. The table did not say what a                IRQ_STATUS. A clear of a clear bit  not swept, because each point
     clear of a bit that is already                  changes nothing, which the table    costs an estimate.
     clear does.                                     now states.

T4   Case 19: a read in the core cycle in  low       The read returns a value that the   test=race check_race_read_change
     which the register changes.                     register held, one change at a      (2 sweeps of 16 points, 4
                                                     time. The order is free at the      meetings)
                                                     ports.

T5   Revision B cut by 20 rows removes     high      21 rows, the fewest that remove     run r04 (floorplan check, 442 pins
     8.6 % of the free area, so the                  9 %. The die is 1865.28 x 1254.96   equal to A's), run s04 (die-area
     downlink block south of it is 3.8               um, 2,340,833 um2.                  goal)
     um short of its room.

T6   At 21 rows the flow routed revision   medium    Clock leaves from buf_2 at a 150    run r04 (55.5 %), run s04
     B at 56.2 %, above the 56 % of the              ps aim, no setup repair of
     specification.                                  scan_en at the functional clock.

T7   The timing models written from the    high      Models from maximum and minimum RC  ``make model_check`` in ``make
     nominal extraction gave egress                  extracted as sign-off extracts,     signoff``; runs s04 and s05
     clock-to-output 365 ps kinder than              and the 5 % derates put on the
     the block's sign-off at the slow                clock-to-output and tree arcs.
     corner, which would hide misses at
     the chip.

T8   The estimate length was only bounded  low       The exact length is specified       check estimate_length in
     in the specification, so a mutant               (section 4.7), with the solver at   test=workload, test=corr and
     that lengthened a pass (next_span               90 cycles, and the model computes   test=estimate; mutants 14 and 111
     stuck at 1) or the solver (its                  it.                                 caught in the sign-off runs
     search exit) passed the bench.

T9   Mutant 104 inverts the reset          none      None needed. The queues are empty   ``make check_lag_queues``
     constant of the feed A queue's tail             at every correlation start, and     (1,819,363 checks); the reasoning
     flag in the lag engine.                         after a reset shorter than the      is given in the README
                                                     specified 16 cycles nothing reads
                                                     the flag until the next start
                                                     clears it, so no port or register
                                                     read can show it.

T10  Mutant 107 loads the reference        none      None needed. It happens only at     ``make check_lag_queues`` (783
     queue's head register when a pop                the last count of a pass, and the   emptyings at the last count, none
     empties the queue.                              head is loaded again before the     earlier)
                                                     next pass reads it.
U1   A copy of the main branch alone does  low       A committed list of releases with   doc/releases.rst, README
     not carry the tag v1.0 that the                 the build commit, runs and change
     README names, so release 1.0 can't              of each; release 1.0 is the build
     be found from the copy.                         inputs of 47ab6f2.

U2   Revision B's deciding setup paths,    medium    A 1.263 ns data slew limit in both  sign-off electrical check on
     from the bypass select of delay line            modes, the slow tables' index       max_slew_ns 1.263, run c04
     2 into the combiner, drive 99 to 125            point, held by sign-off.
     fF at 1.3 to 1.7 ns slew at maximum
     RC, where delays are read from the
     tables' last step.

U3   The revision in ID is a constant      medium    ID[15:8] from a tie-high and a      test=bus and every ID read of the
     folded into the read logic, so a                tie-low cell per bit, both kept in  bench (0x02); floorplan check
     metal-only change can't set a new               layout, joined in metal.            revision_ties; run e01
     code.

U4   The base layers hold no spare cells,  medium    54 spare clusters (section 7.9)     floorplan checks spare_set,
     so a late functional change needs               and a metal-only ECO stage.         spare_connections, spare_reach,
     every layer again.                                                                  spares_held; runs c04, e01

V1   ``test_mode`` is unread, so in every  medium    Release 1.2 holds A_MEN, A_WEN and  test=test_mode with the SRAM models'
     shift and capture cycle the scan                A_REN of each macro low while       access counter (RTL and both final
     flip-flops read and write all ten               ``test_mode`` is high, as a         netlists in the sign-off's gatesim);
     SRAMs at random: test power, and no             metal-only change of release 1.1,   ``make check_scan SCAN_MACRO_IDLE=1``
     test leaves their contents alone.               with entry and exit sequences       on both revisions' changed netlists,
                                                     (specification section 2.6,         runs c05, c06 (fails on 1.1's);   
                                                     integration notes section 6).       ``make check_eco_mutants``, 74 of 74

V2   The sign-off configuration holds      medium    The change's configurations take    equiv and rtl of the change's
     ``test_mode`` at 0 and lists it                 ``test_mode`` out of the inserted   sign-off; the ECO stage's own proof
     among the inserted ports, and the               hold and ports and the unread-      (``EQ_FREE_INPUTS``)
     ECO stage's proof holds it low, so              input allowance, and the stage's
     a change that reads it would be                 own proof leaves it free.
     compared in one value only.

V3   The spare path of the ECO stage (new  low       Release 1.2 is made on spares: 36   run e02 (the stage, 15 failures
     gates on spares, nets rerouted                  in each revision, new gates and a   found and fixed); runs c05, c06,
     across the die) ran on a test input             buffer tree for ``test_mode``,      whole sign-off of both changes;
     only, not under sign-off.                       signed off whole.                   run v03, ``--release`` of both

V4   The README gave the estimate bound    low       The README and specification 4.7    none (documents)
     as 42,000 cycles at 24 lanes, where             give the requirements' 40,000, the
     the requirements speak of about                 bound of 1,008,000 lane-cycles and
     40,000.                                         the measured 937,954 (39,081
                                                     cycles at 24 lanes).
===  ====================================  ========  ==================================  ====================================

3 Release 1.3 review
====================

The plan of release 1.3, which rebuilds the clock trees for power and area,
was reviewed against the requirements, the specification's clock and
channel sections, the constraints, the clock stage and runs r02, r04, r05
and e02. Its figures were the reviewer's estimates, and nothing was run for
it. The following table lists its findings as F1 to F5 with the run that
covers each.

===  ====================================  ========  ==================================  ====================================
Id   Failing case                          Severity  Fix                                 Covered by
===  ====================================  ========  ==================================  ====================================
F1   About 12,500 um2 of B's 23,750 um2    serious   Clock network area at most 75 %     run k04, clock report area by level;
     tree are leaves that a trunk keeps,             of release 1.1's, hold cells        ``make check_targets`` on the routed
     so the planned 60 % of the tree area            counted before and after, B at      trees of both revisions (run c10:
     and B at 55.5 % could not both hold.            most 55.7 % and A at most 51.2 %.   B's area, utilization and both hold
                                                                                         counts missed, listed as pending)

F2   One gate drives the 256 ingress data  serious   A gate whose registers spread       clock report group ``ingress_data``
     registers along 611 um of west pins,            beyond a compact group is copied    against the mean (runs k04, k06);
     so they arrive 0.35 to 0.5 ns after             in layout, one copy per part, the   sign-off's clocks check (run c10)
     the rest, or the mean rises above               ingress data gate once per stream.
     1.5 ns.

F3   buf_16 stages beside the bus pin see  minor     The bus path to its tap is as long  clock report of both clocks at slow
     under 50 fF against the trunk's 0.2             as the core's median trunk path,    and fast (run k06: within 0.05 ns);
     to 0.7 pF, so the bus tree arrives              and pad buffers below its tap       the Liberty latencies and
     0.5 ns early at the slow corner.                bring it to the core mean.          ``make model_check`` (run c10)

F4   The groups left out the reset         minor     Every clock sink belongs to a       clock report of every register clock
     stages and the 14 spare flip-flops,             group (spares join the nearest      pin (8,008 registers, 10 SRAMs) after
     and an SRAM tap high in the tree                tap); SRAM taps are chosen after    the SRAM taps (run c10)
     moved a branch by 0.4 ns in r04.                the tree and measured again.

F5   A restated the baseline, the          minor     A at most 51.2 %; the trial is      ``make signoff`` of release 1.3 from
     revision-code trial on B alone left             signed off in both revisions;       a clean checkout (run c10); the 0x04
     A unproven, and ``make signoff``                release 1.2's patch left ``make     trial made and signed off in both
     would apply release 1.2's patch to              signoff``, and release 1.2 is       revisions (runs e03 and e04)
     RTL that already holds it.                      rebuilt from its own commit.

===  ====================================  ========  ==================================  ====================================

The hand-off of release 1.3 was reviewed against the README, the list of
releases, runs k01, k06 and c10 with their excerpts, the clock pictures,
``signoff/pending``, the clock stage and the review table. Nothing was run
for it. It asked for no clock work, as the leaf count and the SRAMs' hold
requirement set floors that release 1.3's misses already stand on. The
following table lists its two hand-off findings as G1 and G2 with the run
that covers each.

===  ====================================  ========  ==================================  ====================================
Id   Failing case                          Severity  Fix                                 Covered by
===  ====================================  ========  ==================================  ====================================
G1   The hand-off gives timing, static IR  serious   A current-density check of the      ``make check_em`` on release 1.3's
     drop and power but no current                   project's own on sign-off's IR      layouts at the workload's and the
     density, while the Metal1 rails, the            currents, at the workload's and a   stress currents (run g01), in
     split via stacks and the SRAM supply            stress workload's currents, with    ``make signoff`` (run c11); made-up
     pins were sized for IR drop only.               the pin currents for the chip.      grids in ``make ci`` (tests/em)

G2   The README gives no static IR drop,   minor     Drop of each net in both            integration notes section 5.3 and
     and the drop budget still quotes                revisions in the README, the run    the README (runs c10, g01, c11);
     release 1.1's figures (run c04).                table and the integration notes.    run table column IR (g01, c11)

===  ====================================  ========  ==================================  ====================================
