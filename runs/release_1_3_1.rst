================================
Pallene-RVS Release 1.3.1 Record
================================

Release 1.3.1 is a maintenance release of release 1.3's block, on the same
outline, pins and function (ID 0x52560002). It holds the SRAM macros in scan
shift, adds tests for release 1.3's surviving mutants, tries one change at the
cause of the ingress setup loss, regenerates the hand-off tables from the
release layout, and signs both grades off again from one clean
``make signoff``. Runs R34 to R39 are listed in the Pallene-RVS Runs.

1. Memories in scan shift
=========================

Release 1.3's SRAM wrappers opened the macro clock gate in shift and fed the
macro its functional chip and write enables, which come from registers that
the chains load with random values. Shift therefore read and wrote all seven
macros at random. Commit 8a3cf5e ANDs the chip enable and the write enable of
each wrapper with scan_en inverted; the clock gate still opens in shift, so
the macros' clock pins stay timed in every mode (Pallene-RVS Specification,
section 4.1). In capture the macros work as in function. The scan-enable tree
builder of the scan stitching stage now keeps the inverter that feeds the
hold terms as a load of its own instead of dissolving it as a buffer.

The scan testbench (``make check-scan``) now preloads every word of every
macro, shifts every chain for as long as the longest, checks each chain's
length and then every macro word. The planted fault
``tests/cases/scan_macro_unheld.sed`` ties bank B0's chip and write enables
to 1 in a copy of the final netlist, and the check fails on that macro::

   PASS scan shift: 17 chains, 13793 flops, each pattern out after exactly its chain's length, 7 SRAM macros with all 512 words unchanged
   check-selftest: scan_macro_unheld fails as it should: FAIL scan shift: 1 of 7 SRAM macros changed in shift: g_slope[1].g_bank[0].u_bank.u_macro (64 words)

Both lines are from layout L1 (run R34); run R37 repeated both in its project
checks (section 5).

On release 1.3's netlist (run R39, release 1.3's commit 017833e laid out
again at 6 layout threads) the same scan testbench fails on every macro, which
shows the fault that the hold removes::

   macro 0  g_slope[0].g_bank[0].u_bank.u_macro   fakeram7_64x256     64 words, 63 changed
   macro 5  g_slope[2].g_bank[1].u_bank.u_macro   fakeram7_64x256     64 words, 59 changed
   macro 6  u_egress.u_queue.u_macro              fakeram7_128x64    128 words, 126 changed
   FAIL scan shift: 7 of 7 SRAM macros changed in shift: ...

Shift power at TT with both clocks at 100 MHz is estimated by ``make
shift-power`` from the shift testbench's activity (SAIF of every net, 9.67 us,
every pin annotated), the TT Liberty views and the layout's SPEF, with the
Liberty energy of the macros' address and data bits added from each bit's
activity. The reports are runs/power/shift_power_R39.txt (before) and
runs/power/shift_power_R37.txt (after)::

   part                           before mW   after mW
   flops                              3.231      3.216
   clock tree and gates               1.089      0.994
   combinational logic                3.070      3.037
   SRAM macros, 7                     2.793      2.785
   SRAM address and data pins         0.980      0.976
   total                             11.163     11.008

The estimate barely moves. The macros' Liberty views charge 2.69 pJ at the
clock pin on every edge whether or not the macro is selected, and state no
energy for an access to the array, which the hold removes from shift. The
traced simulation build of the after run took about 75 minutes to compile
with optimization; the shift-power target now builds it without (the before
run), which changes the build time, not the activity.


2. Mutant survivors
===================

At release 1.3 the design's own bench missed three control mutants: 6 (bank
C1's read enable held at 1), 98 (lane 1's predict-active bit without its
reset) and 101 (lane 2's multiply gate enable with its pairing term held at
1).

- Mutant 6. The SRAM models now count each macro's clock edges, reads and
  writes, and the testbench checks the counts since the last core reset at
  every quiet point against the specification's access counts (commit
  f819369). The sign-off command's mutant run catches mutant 6 in
  test=one_beat, and the new planted RTL fault ``bank_read_every_cycle``
  fails the directed run with "107 reads, not whole frames of 64 pixels".
- Mutant 101. The project's clock-gate model now counts the edges that each
  gate passes, and the testbench checks that a lane's five operand gates pass
  equal counts (commit 3776180). In the project's own simulations, which
  compile that model, the mutant's class fails every run tried, and the new
  planted RTL fault ``lane_multiply_gate_open`` fails the directed run with
  "lane 0: the predict gate passed 119 edges since the core reset, the
  multiply gate 1027". The sign-off command's bench does not use the
  project's clock-gate model: it models kit cells from their Liberty views
  (``signoff help function``, gatesim: kit cells in RTL need no model). Its
  mutant run therefore still counts mutant 101 as caught only by the
  clock-gate bench, which does not bind at a release. It stays listed.
- Mutant 98. Without its reset, pred_active_q still loads mul_active_q in
  every cycle, and mul_active_q is reset, so any core reset of two cycles or
  more clears it. The specification's minimum core reset is 8 cycles, so no
  run within the specification can see the mutant at the ports or in the
  models. The clock-gate bench catches it with a one-cycle core reset in test
  mode, which lies outside the specification's reset minimum. It stays
  listed.

The sign-off command's mutant run of commit 3776180 at 1.25 GHz (``--only
design,bench,coverage,mutants``) caught 30 of 30 mutants and 20 of 20 control
mutants with the clock-gate bench, and 100% of all and 90.0% of control by the
design's own bench alone; the release run's figures are in section 6.

3. Ingress setup and skew
=========================

At 1.25 GHz release 1.3's func setup was +7.9 ps at SS, on five ingress
endpoints, against the grade's aim of +10 ps. The input delay counts from the
reference register's clock, and sign-off gives no clock reconvergence credit
between the reference pin and the ingress registers, so the 5% derate on the
tree costs about 30 ps at SS; the same offset at FF makes hold repair add
buffers on those inputs, which cost setup at SS.

Layout L1 (run R34, the flow of commit 8a3cf5e) is the base of the trials. It
gave +17.6 ps at 1.25 GHz and +48.6 ps at 1.125 GHz in func at SS, and hold
+9.8 ps at FF, in a sign-off slack run (``make signoff-slack``). Its worst
paths were still ingress pin paths (62 ingress endpoints below +25 ps), with
the lanes at +25.9 ps. Two changes at the cause were tried, one after the
other, each judged at placement and then on sign-off's parasitics:

.. table:: Table 1. Ingress clock trials, sign-off slack at both grades

   ====  =======  ==========================  ==========  ===========  =========  ==================  =========
   Run   Commit   Change                      Setup 1.25  Setup 1.125  Hold (FF)  Ingress clock lead  Skew (SS)
   ====  =======  ==========================  ==========  ===========  =========  ==================  =========
   R34   8a3cf5e  none (layout L1)            +17.6 ps    +48.6 ps     +9.8 ps    within 4 ps of      39.7 ps
                                                                                  the mean
   R35   3f7f76d  ingress gates on a tap      +8.5 ps     +39.5 ps     +9.1 ps    SS 8.8 to 26.6 ps,  48.2 ps
                  buffer 20 ps ahead of the                                       FF 2.6 to 15.1 ps
                  tree's mean
   R36   28200a1  each ingress input gate     +6.8 ps     +37.8 ps     +10.2 ps   SS 15.5 to 19.4     --
                  moved up its own tree                                           ps, FF 8.0 to 8.5
                  branch                                                          ps
   ====  =======  ==========================  ==========  ===========  =========  ==================  =========

Both trials clocked the ingress registers earlier, which should have cut the
derate loss on the capture side. The lead at FF came out about half of that
at SS, so hold at FF fell with it, and hold repair then put more three- and
four-buffer chains on the ingress inputs (chains of 3, 4 and 5 buffers with
the input buffer: R34 2, 139 and 72; R35 69, 138 and 5; R36 10, 157 and 46),
whose delay at SS took back more than the lead gained. Func setup at
1.25 GHz fell in both, so neither was kept (commit a77ab29 takes both out, and
the flow equals commit 8a3cf5e). The release layout is L1's flow rebuilt in
run R37.

The skew among registers was 39.7 ps at SS in R34 (lanes and broadcast
37.1 ps) and 29.6 ps at FF, within the plan's 40 ps; the release run's figure
is in section 5.

4. The max_delays_ns figure
===========================

The early run of the 1.125 GHz configuration reports max_delays_ns = 1.689.
The func SDC bounds the clock crossings and the reset pins to one core period
of the grade (889 ps), and the shift SDC bounds the clock crossings to one
functional core period of the faster grade (800 ps). An early run of the
1.125 GHz configuration on a scratch copy of the constraints whose shift bound
was 889 ps reported max_delays_ns = 0.889. The figure is therefore the sum of
the distinct set_max_delay values over the modes (0.889 + 0.8), not the bound
of any one path. The constraints are as intended and stay as they are; the
README says so where it describes the early run.

5. Whole sign-off
=================

Run R37 cloned commit 3776180 into an empty folder beside the locked limits,
with an empty build folder, and ran ``make signoff SIGNOFF_ARGS=--record``.
A first attempt lost its 1.25 GHz sign-off run to the kernel's out-of-memory
killer, while the traced shift simulation build of section 1 ran beside it;
it was stopped, the build folder emptied, and R37 started again with nothing
heavy beside its sign-off runs. The layout equals layout L1 of section 3 byte
for byte (netlist, DEF and SPEF). Both configurations ran side by side on 7 cores each::

   SIGNOFF PASS pallene_rvs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw=45.51 period_ns=0.889 setup_slack_ns=0.048644 hold_slack_ns=0.009766 max_delays_ns=1.689 pixel_rate_mpixels_per_s=70.312
   SIGNOFF PASS pallene_rvs_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw=47.775 period_ns=0.8 setup_slack_ns=0.017644 hold_slack_ns=0.009766 max_delays_ns=0.8 pixel_rate_mpixels_per_s=78.125

The project steps that followed, among them::

   Verdict: EQUIVALENT (exit 0)            (final netlist against the RTL)
   PASS utilization 54.37% (target 54%, window 53.0 to 55.0%)
   PASS SLVT share 20.38% (16110 of 79034 cells, limit 35%)
   PASS flop fanout: worst 14 sinks at g_lane[0].u_lane.config_weight_high_q[40]$_DFF_P_, 0 of 9176 flops over 16
   PASS stage balance: spread 38.2 ps from score to multiply (limit 120.00 ps, 15% of 800 ps)
   PASS read-to-score latency: 9 cycles for every pixel (limit 14)
   PASS egress latency: rank 0 44 cycles, rank 1 45 cycles from the bank read, every pixel with TREADY held at 1 (64)
   PASS clock gates: 41 gates, 2 commit loads, 4 frames, 512 result words, 4 one-cycle resets
   PASS scan shift: 17 chains, 13793 flops, each pattern out after exactly its chain's length, 7 SRAM macros with all 512 words unchanged
   check-selftest: scan_macro_unheld fails as it should: FAIL scan shift: 1 of 7 SRAM macros changed in shift: g_slope[1].g_bank[0].u_bank.u_macro (64 words)
   rtl-faults: bank_read_every_cycle fails as it should: ... g_slope[2].g_bank[1].u_bank.u_macro: 107 reads, not whole frames of 64 pixels
   rtl-faults: lane_multiply_gate_open fails as it should: ... lane 0: the predict gate passed 119 edges since the core reset, the multiply gate 1027
   PASS lef pins: 422 pins, outline 238.14 x 159.57, equal to the reference

The 16 hand-off views were built and read back, and the 19 bad views and the
moved-pin LEF failed their checks. The eight planted RTL faults each failed
the directed run with their own first error. make exited 0 after 211 minutes,
with the traced shift build of section 1 and the release runs of section 6
sharing the machine for part of it. To save time, release 1.2.1's reference
LEF was built beside the run in the same build folder, by ``make
build/reference/release_1_2_1/pallene_rvs.lef`` from the same checkout, so the
run's ``lef-compare`` found it built and compared against it.

The clock tree at SS: skew among registers 39.7 ps (``clock_skew_ns``),
within the plan's 40 ps (specification, section 17.3), an insertion of 298 ps
and the port registers within 15.7 ps of the mean. Hold is +13.0 ps at SS and
+9.8 ps at FF in both modes. runs/signoff.csv holds the figures that R37
recorded for both names.

6. Release run
==============

Run R38 ran ``signoff run signoff/NAME.toml --release`` for both
configurations on R37's build, each with its own ``--out`` so that R37's
reports stayed, against the runs/signoff.csv that R37 recorded; the 1.25 GHz
run started first and the 1.125 GHz run 42 minutes later::

   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pallene_rvs_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pallene_rvs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both release runs caught 30 of 30 mutants (100%) and 18 of 20 control
mutants (90.0%, one set aside). Mutant 6 is now caught by the design's own
bench; the survivors are 98 and 101 (section 2).

7. Hand-off tables
==================

R37's ``make signoff`` built the 16 hand-off views from the release layout and
read them back. ``make handoff-tables RUN_NAME=R37`` then ran one timing
session per grade, mode and corner on the hand-off netlist, SPEF and SDC, with
that corner's libraries only, and rewrote the generated tables of the
integration notes (section 4.2: clock latency per clock at SS and FF, SRAM
clock pin latency; section 9: margins and worst paths) and of the Hand-off
Views (clock-to-output, pin setup and hold, port register offsets, worst
paths), which now name run R37::

   handoff_tables: PASS 7 blocks from the views of run R37

At SS clk_core reaches the registers 254.7 to 311.3 ps after the pin (mean
282.6 ps) and at FF 141.8 to 182.6 ps; the SRAM clock pins are reached 42.7
to 67.9 ps ahead of the register mean at SS. m_axis_tvalid leaves 478.7 to
543.0 ps after the clock pin at SS and 253.3 to 280.3 ps at FF, m_axis_tdata
393.4 to 522.6 ps and 217.8 to 273.0 ps. The written SDC on the hand-off
netlist and SPEF gives +19.10 ps of setup at SS at 1.25 GHz and +9.77 ps of
hold at FF, against the sign-off command's +17.64 and +9.77 ps.
``make test-handoff-tables RUN_NAME=R37`` ran on the same sessions: the copied sessions
pass, and the session without clk_apb's registers, the one with a register
without a clock and the sign-off folder without reports each fail.

8. CI
=====

``.ci/run`` ran on a clean clone with an empty HOME and nothing else
running. On the release commit 6fcb5e4 it failed after 1,309 s: test-equiv's
netlist fault case (the APB decode's OR5 on paddr[7] made an AND5) changed no
gate, since synthesis of the current RTL decodes paddr[7] through an inverter
and AND gates, and ``make signoff`` does not run test-equiv. Commit 0d52ebb
turns the decode's AND3 on inverted paddr[7] and paddr[6] into an OR3, which
the proof finds NOT-EQUIVALENT with that gate among the suspects. On 0d52ebb
``.ci/run`` passed in 1,654 s (27.6 minutes), over the aim of 20 minutes. The
synthesis netlist was written 17 minutes after the start and the flow,
equivalence and early runs took the last 10; the cause of the late synthesis
was not read.
