================================
Pallene-RVS Release 1.4.1 Record
================================

Release 1.4.1 mends two functional faults and two constraints of release
1.4. The RTL and the constraints change, so both layouts are built again by
the same flow and all three configurations are signed off again. Runs R45 to
R48 are listed in the Pallene-RVS Runs.

1. Faults and their mends
=========================

A beat or an APB transfer was taken at the edge at which the internal reset
cleared the logic behind it. The ready flops were cleared by the same
synchronized reset, so TREADY and PREADY fell only after the third edge
after the pin fell, at which that reset first acts. A new testbench run,
+test=reset_edge, drops each pin in each eighth of its clock's period with
every slope offering a beat in every cycle, or with an APB access at the
third edge. On the RTL of commit c22b79f it failed in all 16 trials of
every seed tried at 889 and 800 ps::

   ERROR at 573.705 ns, core cycle 645: TREADY 111 (A, B, C) at core edge 3 after rst_core_n fell, with TVALID 111
   ERROR at 2356.370 ns, core cycle 2651: apb_pready 1 at clk_apb edge 3 after rst_apb_n fell, so the write to 008 ends with pslverr 0

TREADY and PREADY are now the AND of the port's flop and the inverted second
synchronizer stage (commit d5d6f90). Clearing the ready flops from the first
stage would have made that stage feed logic other than the second stage,
which the crossing rules forbid. A review of the change (Pallene-RVS Design
Review, DR-33) then found that the master holds an access whose access phase
meets the reset edge through the whole reset. Its setup phase came before
the reset, and a held COMMIT write completed after it with PSLVERR = 0 and
committed the reset values. The APB error flag now resets to 1 and PSLVERR
is gated by PREADY's flop, so a held access ends with PSLVERR = 1 and writes
nothing. +test=reset_edge checks that in every APB trial.

At power-up a core reset before the first APB reset could load a transfer
set that no COMMIT write made, because the APB request flop keeps its
power-up value until the first APB reset. make random-start-core-first runs
+test=random_start from 1,000 random starts with the core reset alone first
and the APB reset only after the core's 31-cycle wait. On commit c22b79f it
failed on 13 seeds (237, 270, 319, 366, 402, 459, 502, 522, 545, 609, 710,
722, 958)::

   ERROR at 1298.870 ns, core cycle 1461: CORE_ENABLE is 1 after the first resets of a random start in order 4
   ERROR at 1429.812 ns, core cycle 1608: egress word offered before the first commit after the core reset

After its reset the core now loads only a request that rose after it had
seen the request low (``armed_q``). A request already high when the core
leaves reset is acknowledged without a load, so a commit that is open at a
core reset is dropped and software commits again (specification, section 5;
interface, Table 6). +test=resets expects that now. All 1,000 core-first
starts pass on commit d5d6f90.

2. Constraints
==============

The SRAM masters were derated with ``-cell_delay`` only, which leaves their
check arcs alone. With the functional constraints' three derate lines, the
timer read a 50.00 ps hold and setup time at fakeram7_64x256/ce_in, as with
no derate. ``-cell_check -early 1.10`` and ``-late 1.10`` give the 55 ps that
the specification counts on (commit 0d868e9). The layout's repair meets it.
In run R47 the ECO stage found 791 endpoints of the released layout and
1,135 of the square below its 12 ps hold margin at FF, and placed 771 and
1,061 hold buffers. The worst macro input slacks below, in func mode, are read from the sign-off
command's per-endpoint timing (timing/MODE/CORNER/sta.tsv, the worst slack
at a pin of a macro instance).

.. table:: Table 1. Worst slack at the 1,513 timed macro inputs, in ps

   =========================  ==========  ==========  ==========  ==========
   Configuration, run R47     Setup SS    Hold SS     Setup FF    Hold FF
   =========================  ==========  ==========  ==========  ==========
   pallene_rvs, 1.25 GHz      +132.5      +80.3       +429.2      +14.1
   pallene_rvs, 1.125 GHz     +221.5      +80.3       +518.2      +14.1
   pallene_rvs_sq, 1.125 GHz  +173.0      +75.0       +479.4      +12.1
   =========================  ==========  ==========  ==========  ==========

Shift mode held scan_en at 1, functional mode holds it at 0, and the switch
that the functional constraints named was set by no step, so scan_en was
timed in no mode. Shift mode now leaves it free on the tester's 4.0 ns
budget against both clocks, and the ECO stage's shift step repairs its
paths. Run R46's first pass cut scan_en's launch on the other clock with a
false path, which overrides the crossing bound, and the sign-off command's
constrained check failed in shift mode at both grades::

   fail crossings/shift: clk_core to clk_apb: no bound on the paths to u_apb_regs.error_q$_DFF_P_/SE, u_apb_regs.g_visible[0].u_gate.u_cell/SE and 476 more; clk_apb to clk_core: no bound on the paths to g_lane[0].u_lane.config_k_b_q[0]$_DFF_P_/SE, g_lane[0].u_lane.config_k_b_q[10]$_DFF_P_/SE and 13450 more

Those paths are now bounded by one shift period, 10 ns, without clock
latency (commit 13096dc). test_mode stays held by case analysis in both
modes. It is a static pin and is timed in no mode.

The table below gives scan_en's worst slack in shift mode at the 13,916
pins that it reaches (scan flops' SE, clock gates' test enables and the SRAM
selects), read from the same reports.

.. table:: Table 2. scan_en in shift mode, 4.0 ns budget, in ps

   =========================  ==========  ==========  ==========
   Layout, run R47            Setup SS    Hold SS     Hold FF
   =========================  ==========  ==========  ==========
   pallene_rvs                +4,542.5    +31.5       +24.2
   pallene_rvs_sq             +3,860.4    +36.6       +27.5
   =========================  ==========  ==========  ==========

3. Runs
=======

Run R45 laid out the working copy of the first RTL and constraint change
(on commit 2538ca9, before the APB error flag's reset) and ran the sign-off
command's slack and electrical checks of all three configurations: setup
+19.2 ps at 1.25 GHz, +50.2 ps at 1.125 GHz and +54.4 ps for the square,
hold +7.7 ps (released) and +8.7 ps (square). The new TREADY path met its
output budget by +70.6 ps at 1.25 GHz.

Run R46 is ``make signoff`` in a clean checkout of commit 0d868e9 with an
empty build folder. Its first call, with ``--record --release``, built both
layouts and was then refused by the sign-off command ("CI and releases
compare figures with the record; write it in a run of your own"). The
second call, with ``--record``, reused those layouts. Both grades of the
released layout failed only the constrained check, in shift mode (section
2), and the run was stopped before the derivative's.

Run R47 is ``make signoff SIGNOFF_ARGS=--record`` in the same checkout at
commit 13096dc. The shift constraints are an input of the ECO stage, so
both layouts were rebuilt from it on. Run R48, the sign-off command's
release runs (``--release``), then ran on R47's build, each in a folder of
its own.

.. table:: Table 3. Run R47

   =========================  ================  ================  ================
   Item                       pallene_rvs_1250  pallene_rvs       pallene_rvs_sq
   =========================  ================  ================  ================
   sign-off                   SIGNOFF PASS, 28  SIGNOFF PASS, 28  SIGNOFF PASS, 28
   release bars               SIGNOFF PASS, 29  SIGNOFF PASS, 29  SIGNOFF PASS, 29
   setup at SS, func          +17.0 ps          +51.5 ps          +47.7 ps
   hold at SS / FF            +13.0 / +9.1 ps   +13.0 / +9.1 ps   +16.4 / +8.6 ps
   clock skew at SS           39.4 ps           39.4 ps           42.0 ps
   power at TT (estimate)     47.7 mW           45.4 mW           45.4 mW
   static drop VDD / VSS      1.03 / 1.56%      1.00 / 1.50%      1.65 / 0.98%
   =========================  ================  ================  ================

In R47 the project's own steps of the released layout passed: the final
netlist proved EQUIVALENT to the RTL, utilization 53.77%, SLVT 20.83%,
fanout 15 sinks at worst, stage spread 38.8 ps, read-to-score latency 9
cycles, egress latency, clock gates, the scan shift of 17 chains and 13,794
flops with every SRAM word kept and its planted fault failing, the clock plan
(skew 39.4 ps, insertion 300 ps, port registers 22.3 ps), spares (1,224 of
76,982 cells, 1.59%), the four-state and random starts, the 1,000 core-first
starts, the planted RTL faults, and the pins against release 1.2.1's LEF
with a moved pin failing. The hand-off views were written and read back, but
the check of the written func constraints failed at FF at both grades::

   check_sdc: worst setup slack 134.240 ps, 136.248 from the source constraints
   check_sdc: FAIL worst setup slack differs from the source constraints'

The written constraints' worst path there is the new TREADY path, from
u_core_reset.second_q to s_axis_c_tready. The check allows 0.01 ps. The
cause of the 2.0 ps was not read further, and the bad views of make
test-handoff, which follow that check, did not run. The item stands in
signoff/pending. The hand-off tables of the integration notes and the
Hand-off Views were written again from R47's views (make handoff-tables
RUN_NAME=R47).

The derivative's steps passed too: EQUIVALENT, utilization 53.74%, SLVT
22.54%, fanout 15, stage spread 35.6 ps, the scan shift, its 12 renamed
views each equal to the signed-off view but for the name, read back, with 23
bad views failing, and the pins against its frozen table with a moved pin
failing. Its clock plan check failed::

   [fail] skew: 42.0 ps (at most 40 ps, clock_skew_ns)
   FAIL clock plan: 1 of 3 figures over (skew) in build/signoff/pallene_rvs_sq/report.json

The latest clock pin at SS is g_slope[1].u_ingress.write_target_q at
343.8 ps and the earliest g_lane[1].u_lane.sel_weighted_q[0] at 301.8 ps.
R47's make exited 2 after 7,693 s, on these two failed steps.

4. Not run or not met
=====================

``.ci/run`` on a clean clone of the release commit 895b926, with an empty
HOME and nothing else running, passed in 880 s (14.7 minutes).

- The derivative's clock skew at SS is 42.0 ps against the plan's 40 ps
  (specification, section 18.5). The layout's own estimate after the tree
  read 29.1 ps, and release 1.4's R43 read 30.5 ps. No layout attempt has
  been made on it. It stands in signoff/pending.
- The released block's func hand-off constraints at FF (section 3) stand in
  signoff/pending.
- The derivative's hand-off tables were not written again, so its
  documents give release 1.4's figures for them, named by run.
- Shift power was not estimated again.
- test_mode is timed in no mode, as a static pin.
- The core reset synchronizer's two stages stand about 210 um apart in the
  released layout (design review DR-35).
- A first synchronizer stage that resolves late moves the reset to the
  fourth edge. The simulations have no metastability, so only the third edge
  is tested.
- The directed testbench run, started by hand with random initial values,
  printed errors without end after its BENCH FAIL and $finish and filled the
  disk before it was stopped. The runs that the project makes end.
- Control mutants 98 and 101 survive at the release bars, as in release
  1.4.
