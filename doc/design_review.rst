=========================
Pallene-RVS Design Review
=========================

1. Findings
===========

The architecture was reviewed before design work, against the requirements
alone, by working concrete cases through it and recomputing its budgets.
Findings DR-1 to DR-13 come from that review, and DR-14 to DR-16 from a second
review of the revised architecture. DR-17 comes from a failing testbench run. DR-18 to DR-20 were found
while the clock gates of release 1.1 were designed and tested, DR-21 to DR-23 while release 1.2's change was built, and
DR-24 and DR-25 while release 1.2.1's form of it was designed, none by a separate review. DR-26 to DR-32 come
from a review of the 1.25 GHz grade's plan (specification, section 17), made against the requirements,
the grade's limits and the plan alone before the RTL changed. DV-1 to DV-5
come from a review of the square derivative's plan (specification, section
18) against the requirements and that plan, and DV-6 to DV-8 are the
derivative's own risks, found while its floorplan was laid out. DR-33 to DR-36 come from a
review of release 1.4.1's change (the reset edge of the ready outputs and the commit load after a
core reset), made against the requirements, the changed plan and the RTL. The table below gives each failing case,
its severity, the fix taken and the test or run that covers it. Testbench runs are named by their plusargs.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - K_A = 1.5, K_B = -0.5, f_A = 3000, f_B = 1000 and f_C = 4000 bins.
       Saturating each product to the bin range predicts 4095.9375 bins and
       rejects the true pairing, and with a positive K_B every u = -1 product
       clamps to 0.
     - high
     - Products are rounded at full width, the sum wraps modulo 2^16, and
       pred(u) = pred0 + u * K_B. Only narrowed results saturate.
     - +test=directed
   * - DR-2
     - At L = 4 with back-to-back 8-peak pixels, the lane copies of the C peaks
       were reloaded for the next pixel while pairings 52 to 63 of the current
       pixel still used them.
     - high
     - Every operand is registered in step with its stage. C copies load as
       the first pairing enters the predict stage, and C magnitudes travel with
       the candidates.
     - +test=back_to_back
   * - DR-3
     - A core reset in mid-traffic with every functional enable low left the
       shadow and skid-buffer clock gates closed, so a stale beat joined the
       first pixel after reset.
     - high
     - The clock gate wrapper ORs the domain's synchronized reset into its
       enable.
     - +test=resets, four-state reset run
   * - DR-4
     - An APB reset during an open commit cleared the configuration and the
       request while the core still saw the request, so a frame boundary then
       loaded reset or partly changed values.
     - high
     - Four-phase handshake with a transfer set that has no reset and is
       written only by a commit write while idle.
     - +test=apb_reset_commit
   * - DR-5
     - Slope B loses pixel 17 of a frame. A bank that closes only after 64
       pixels pairs every later B pixel with the previous A and C pixel until
       a reset.
     - high
     - A bank closes at its 64th pixel or an early frame start. Short frames
       are padded, late beats and extra peaks are dropped, each with a sticky
       flag.
     - +test=framing
   * - DR-6
     - With a registered egress TREADY, a word taken at one edge is shown again
       in the next cycle, so it is sent twice or TVALID falls without a
       transfer.
     - high
     - The TREADY pin enables the output and skid registers through a buffer
       tree. Queue reads and credits use registered state.
     - +test=backpressure
   * - DR-7
     - The score stage selected m_C through an 8:1 mux, then subtracted, added
       and saturated, about 1,070 ps register to register (1.5 ns with the
       weight product).
     - high
     - The eight weighted mismatches are formed beside the distances and carried
       with the candidates, so the last stage only adds, saturates and tests the
       window.
     - placed lane at SS, routed run, stage balance and SLVT share checks
   * - DR-8
     - A 36-bit carry-propagate add, saturation and a three-operand 16-bit sum
       in the multiply stage came to about 905 ps before wires.
     - high
     - The A term with K_0 is added in the broadcast, only the low 32 product
       bits are built, and the unfolding enters the carry-save sum of the
       predict stage.
     - placed lane at SS, routed run, stage balance and SLVT share checks
   * - DR-9
     - An unfold stage of one 16-bit add (about 330 ps) beside a multiply stage
       of 645 to 750 ps spreads over 300 ps against the 133 ps allowed.
     - high
     - The lane is cut by delay into a band of about 740 to 860 ps and re-cut
       after placing it alone. Its stages are listed by register name.
     - stage balance and read-to-score latency checks on the placed lane and
       the routed run. The stages spread over 77.8 ps at the clock tree stage.
   * - DR-10
     - With back-to-back frames, one frame's last pixel uses the configuration
       until about cycle 37 after its read and the next frame's first pixel from
       cycle 18, so a one-cycle load corrupts one of them.
     - medium
     - A pending commit holds admission at the frame boundary until the lanes,
       selector and target solver are empty, then loads.
     - +test=commit
   * - DR-11
     - Pixels of one or two peaks are one beat each, so a bank is written in
       every cycle, and a single packing register merges one pixel into the
       previous one's word.
     - medium
     - One write per cycle is allowed, the packing register is double-buffered,
       and words are written whole.
     - +test=one_beat
   * - DR-12
     - At L = 4 the pairing counter bit that selects the B peaks drives about
       116 sinks, a candidate index bit about 48, and a prediction bit 16 plus
       its scan-in pin.
     - medium
     - Every lane or broadcast flop with more than 15 sinks in the synthesized
       netlist, counted through repeaters with scan-in, is replicated in the
       RTL.
     - flop fanout check on the synthesized, placed and routed netlists.
       Placed worst fanout is 15 sinks.
   * - DR-13
     - Scan hold, SRAM hold and clock tree buffers add 6,600 to 10,600 cells
       after synthesis, about one lane, which can change the choice of L.
     - medium
     - L is chosen on the synthesized count plus a stated allowance, the SRAMs
       are clocked about 60 ps early to avoid hold buffers, and the first
       placement confirms the choice.
     - syntheses of L = 4, 5 and 6, first placed run, starting utilization
       check. L = 4 is chosen at 66,615 placed cells.
   * - DR-14
     - Slope A misses the frame start of frame 5 and fills its next bank with
       frame 6 while B and C fill frame 5, so frames are solved as A6 with B5
       and C5 from then on. A spurious mid-frame frame start, or a core reset
       with the slopes in different frames, does the same.
     - high
     - A 4-bit frame tag in TDATA[31:28] of the frame-start beat is stored per
       bank. Frame control discards the older banks until the three tags agree
       and sets the sticky TAG_MISMATCH flag.
     - +test=framing
   * - DR-15
     - An APB reset clocked the transfer set through the reset term of its
       clock gate, writing the uncommitted visible registers and then their
       reset values into it while the core could still be loading it.
     - high
     - The transfer set's clock gate has no reset term and is enabled only by
       an accepted commit write (and scan_en).
     - +test=apb_reset_commit
   * - DR-16
     - With an integer K_B the three unfoldings predict the same bin, and
       ranking u = -1 first on ties gives ordinary targets the wrong range. K_A
       = -2, K_B = 1, f_A = 300, f_B = 700 and f_C = 100 bins, with K_RA = -1
       and K_RB = 1, give a range of -3696, saturated to 0, instead of 400.
     - high
     - Ties go to u = 0, then u = -1, then u = +1, then the lower k.
     - +test=directed
   * - DR-17
     - Both resets at their minimum lengths, pins falling together in the
       first 8 clk_core cycles after an accepted COMMIT write. The core left
       reset 7 cycles before the APB side cleared req, found req = 1 with ack
       = 0 and loaded the transfer set, so CORE_ENABLE read 1 where the
       shadows must hold reset values.
     - high
     - The core loads no commit in the 31 clk_core cycles after its reset,
       which outlast the 3 clk_apb edges that clear req and the request
       synchronizer (at most 17 ns).
     - +test=resets (both resets over the commit handshake)
   * - DR-18
     - The configuration copies sit up to three registers behind the
       shadow (broadcast copy, lane copy, lane weight rows). With their clock
       gates open for only two cycles after a load, the lane weight rows keep
       the old weight. A trial build with a two-cycle window gave 4 edges
       per load at those gates instead of 6.
     - high
     - The gates stay open for the three cycles after a load (copy_load is
       the OR of a three-stage shift of the load strobe).
     - clock-gate testbench (three edges per load at each copy gate),
       +test=commit
   * - DR-19
     - A lane stage valid bit without its reset is cleared by the stage
       before within two cycles of any reset of the minimum length, so no
       output shows it. After a one-cycle internal reset (test_mode = 1) it
       reopens the next stage's operand gate with a stale pairing.
     - medium
     - Every stage valid bit is reset. The one-cycle reset is tested.
     - clock-gate testbench, one-cycle resets, and its planted case of the
       predict valid bit without its reset
   * - DR-20
     - With scan_en = 1 every SRAM gate is open, and the macros are written
       with the values that the chains shift past their inputs.
     - low
     - None. Memory contents are undefined after scan, as the
       specification (section 4.1) and the integration notes state.
     - by reasoning only
   * - DR-21
     - The TIE flag needs rank 1's window test, which is known only in the
       cycle of rank 1's velocity step, four cycles after rank 0's word has
       been written to the queue. Rank 0's word would carry a flag that is
       not yet known.
     - high
     - Release 1.2: both words enter the queue after rank 1's window test,
       from a copy of the word register one cycle late. Release 1.2.1: rank
       0's word is queued without the flag, rank 1's with it, and the egress
       offers rank 0's word only once rank 1's is held behind it, with its
       flag.
     - +test=directed (tie frame, ties in the first and last pixel),
       +test=backpressure (tie frame held between its two words), and the
       planted compare faults
   * - DR-22
     - Written in the cycle of the window test, rank 0's flag runs from the
       end of the velocity window compare, 140 um from the queue macro,
       whose clock is about 110 ps early: -124 ps at SS after the ECO.
     - high
     - The scores and rank 0's valid bit are compared into a register as
       rank 1's word is loaded, and rank 1's registered valid bit completes
       the flag.
     - ECO stage timing and the whole run on the ECO layout
   * - DR-23
     - The queue copy needs 63 flops, and the spare plan holds 72, one a
       group, spread over the die. Most of the copy's flops lie far from the
       target solver, and their nets exceed the slew limit.
     - medium
     - None in release 1.2, where a slew repair with spare buffers did not
       converge. Release 1.2.1 has no copy and takes one spare flop.
     - sign-off electrical check, passed in run R24
   * - DR-24
     - A rank 0 word waits unoffered in the output register while TREADY is
       high. If the register loads on TREADY alone, rank 1's word overwrites
       it, and rank 0's word is lost.
     - high
     - The output register loads when it is empty or on a transfer, which
       needs TVALID as well as TREADY.
     - every testbench run (word order against the model), and the planted
       egress faults egress_load_without_offer and egress_offered_early
   * - DR-25
     - A rank 0 word offered with no rank 1 word behind it has no flag to
       take, and would leave with TIE at 0 on a tie.
     - high
     - TVALID needs TLAST on the output register or a word in the skid
       register. The read that brings rank 1's word is issued while rank 0's
       waits, since the output stage then holds one word.
     - the testbench's check that rank 1's word is offered in the cycle
       after rank 0's transfer, +test=directed and +test=backpressure (tie
       frame), and the planted egress faults egress_offered_alone and
       egress_flag_from_output

   * - DR-26
     - The usable logic of 633 ps per stage allows 8 ps of clock variation,
       but the plan lets the tree's skew reach 40 ps. With 40 ps between
       launch and capture, (800 - 27 - 24 - 40) / 1.05 - 73 = 602 ps, and
       the placement repair's +16.4 ps with ideal clocks would become
       -23.6 ps.
     - medium
     - The lane stages' logic is held to 600 ps, and keeping the cut rests
       on the routed slack with the tree in (+23.2 ps in run R27), not on
       the placed figure.
     - sign-off slack check at 800 ps on the routed layout, runs R27 and
       R28
   * - DR-27
     - The plan gave the 1.25 GHz throughput only in Mpixels/s, while the
       testbench limit stayed at 17.5 cycles a pixel. One lost cycle at each
       frame changeover gives 1,025 / 64 = 16.016 cycles, which passes
       78.0 Mpixels/s but fails the grade's limit of 16.0 cycles.
     - medium
     - The limit is 16.0 cycles a pixel at 1.25 GHz (specification,
       section 3), so a frame changeover may cost no cycle.
     - the sign-off command's goal on bench_cycles_per_pixel (16.0 in the
       workload run)
   * - DR-28
     - The testbench and the sign-off command's runs stayed at 0.889 ns, so
       the 1.25 GHz grade's power would take the activity of a 1.125 GHz
       run, about 10% low on the data nets, and the resets and commit
       handshake would never see the 800 ps phase relation to clk_apb.
     - medium
     - design.json gives 0.8 ns, the 1.25 GHz configuration runs the
       testbench and the workload at 800 ps, and the 1.125 GHz
       configuration reads a copy at 0.889 ns that make writes.
     - the sign-off command's bench check (a run at each clock's period)
       in both configurations
   * - DR-29
     - The bound on the paths between clk_apb and clk_core was one period
       of the 1.125 GHz grade. Copied to the faster grade, a shadow register
       could load a transfer bit that is still settling in the last 89 ps.
     - medium
     - The functional constraints bound those paths, and the reset pins, to
       one core period of the grade in use (SDC_GRADE), and shift mode to
       800 ps.
     - sign-off slack and constrained checks in both configurations
   * - DR-30
     - Section 8 still filled the lane stages to a band of 740 to 860 ps,
       above the 800 ps period, so the rule as written called for a new
       cut of stages that meet it (674 to 693 ps in run R27).
     - low
     - Section 8 gives the spread limit for each grade, and section 17.3
       the 600 ps logic budget.
     - the project's stage balance check at 120 ps (15% of 800 ps)
   * - DR-31
     - The weight copies add 288 flops, so the chain lengths and the lane
       register counts of section 9 are out of date.
     - low
     - Tables 20 and 22 give the counts of the 1.25 GHz layout.
     - the project's floorplan and scan check, and the scan shift
       simulation through every chain
   * - DR-32
     - Section 17.1 said the clocks are the same for both grades, Table 28
       gave no power limit at 1.125 GHz, and the plan did not say which
       scan-port budget applies in functional mode at 800 ps.
     - low
     - Reworded. The scan ports keep 400 ps (50% of 800 ps), and the power
       limit is 65.0 mW at both grades.
     - the sign-off command's port budget checks in both configurations

   * - DV-1
     - The testbench instantiates ``pallene_rvs`` and the design's top is
       ``pallene_rvs``, so a final netlist and GDS named ``pallene_rvs_sq``
       leave the gate-level bench, the proof of the final netlist and the
       GDS merge without their top.
     - high
     - The derivative is laid out and signed off as ``pallene_rvs`` in its
       own build folder. Only its hand-off views are renamed, and a check
       shows each equal to the signed-off view apart from the name.
     - the hand-off rename check on the derivative's 12 views, with a
       renamed view that differs in one pin failing
   * - DV-2
     - The GDS holds its write time, no checksum of run R37's DEF, netlist
       or SPEF was kept, and build/ is never kept, so a rebuild of the
       released layout on the new scripts has nothing to compare with.
     - high
     - The SHA-256 of release 1.3.1's final DEF, netlist and SPEF are
       committed. The released layout must rebuild to them, and its GDS
       must XOR clean against release 1.3.1's GDS rebuilt from its commit.
     - make release-compare and release-xor at commit d25a366 (release
       1.4), with a DEF with one cell moved and a GDS with one shape moved
       failing. Release 1.4.1 changes the layout, so they run no later.
   * - DV-3
     - SDC_GRADE selects the synthesis period and reaches prerequisites, so
       a derivative built at 1125 could decide the shared netlist's grade,
       and the bump feed points were written to one file, so the square's
       layout would give the released configurations feed points above
       their 159.57 um die.
     - high
     - One synthesis at SDC_GRADE=1250 serves both layouts, which are both
       built at 1250. Every file that a layout writes for sign-off is
       written per configuration (signoff/pallene_rvs_power.toml and
       signoff/pallene_rvs_sq_power.toml).
     - make signoff building both layouts in one run, with the released
       layout's checksums matching
   * - DV-4
     - East of channel C the square leaves 40.8 x 192.8 um, about
       7,400 um2 after the queue, against about 8,100 um2 of lane and
       broadcast registers before any logic.
     - medium
     - Every candidate leaves at least the released block's 12,800 um2 of
       lane field. Two columns of three along the west edge and three
       columns of two with the lanes south of the banks were laid out and
       compared.
     - runs R40 and R41, with wire length, congestion, worst paths and
       fanout recorded
   * - DV-5
     - The hand-off builds func views at both grades, but the derivative is
       signed off only at 889 ps, so its func_1250 views would give chip
       integration an 800 ps period that no run checked.
     - medium
     - The derivative hands off 12 views: GDS, LEF, netlist, SPEF, and
       Liberty and SDC for func at 1.125 GHz and shift at SS and FF.
     - test-handoff on the derivative's views, with its own bad views
   * - DV-6
     - Scaled by 0.8186 along the south edge, pins that stood 0.096 um
       apart would land on the same or the next M5 track.
     - low
     - Pins closer than the released edge's smallest spacing are pushed
       along the edge in order, and the table is frozen at the first
       routed layout.
     - the derivative's pin check against its frozen table, with a moved
       pin failing
   * - DV-7
     - The clock pin moves 21 um west and the square is 35 um taller, so
       the tree's insertion delay grows beyond the released plan of
       320 ps.
     - low
     - The derivative's plan allows 330 ps of insertion and keeps 40 ps of
       skew and 30 ps at the port registers (specification, section
       18.5).
     - the project's clock plan check on the derivative's sign-off run
   * - DV-8
     - With two columns of three, each 12 um channel serves three banks
       of three slopes, and global routing crowded both channels at the
       banks' pin faces (399 cells over the adjusted capacity in run R40,
       most at x = 60 to 70 um and 90 to 100 um).
     - low
     - The chosen arrangement keeps one channel a slope.
     - run R41 (13 cells over) and the derivative's routed layout
   * - DR-33
     - With PREADY already 0 at the edge at which an APB reset acts, the
       master holds that access through the reset. Its setup phase came
       before the reset, and the reset cleared the error flag, so a COMMIT
       write completed after the reset with PSLVERR = 0, and the transfer set
       was rewritten during the reset. The core then loaded the reset values.
     - high
     - The error flag resets to 1 and PSLVERR is gated by PREADY's flop, so
       a held access ends with PSLVERR = 1 and writes nothing.
     - +test=reset_edge (a held COMMIT write, register write and STATUS read
       in every APB trial)
   * - DR-34
     - A first synchronizer stage that resolves late moves the edge at which
       the reset first acts from the third to the fourth, so "from the third
       edge" is wrong in that case.
     - low
     - The specification, section 4.2, and the integration notes count from
       the edge at which the reset first acts, the third or the fourth.
     - the documents; the simulation has no metastability
   * - DR-35
     - The core reset synchronizer's second stage drives the three TREADY
       gates, so placement puts it at the west edge, about 210 um from the
       first stage near the reset pin. The stage-to-stage path then takes
       about 270 ps at SS, and the time left to settle a metastable first
       stage falls from about 630 ps to about 460 ps.
     - low
     - None. 460 ps is many times the settling time constant of an ASAP7
       flop.
     - the layout's timing of the first to second stage
   * - DR-36
     - Documents still said that TREADY came straight from a flop and that
       the shift models held scan_en at 1.
     - low
     - The integration notes, the specification's path budgets and the
       Hand-off Views describe the gate and the free scan_en.
     - the documents

2. Figures that hold
====================

The first review also recomputed the figures below and found them holding:
throughput at L = 4 (16 cycles per pixel, 70.3 Mpixels/s), the target solver's
eight products within P = 11, four queue accesses per pixel, the egress
credits, bank ownership, the best-two tie order, a macro area of 9,698 um2 at
54% starting utilization on a 212 x 141 um core, the pin counts (228 west, 67
east, 125 south), the ingress and egress port paths, the read-to-score latency
and a power density of about 1.6 W/mm2.
