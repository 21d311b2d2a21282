==============================
Pallene-RVS Release 1.3 Record
==============================

Release 1.3 closes the block of release 1.2.1 at a second speed grade,
1.25 GHz (800 ps) at SS, on the same outline and pins, and signs one layout
off at both grades. The TIE flag of release 1.2.1 is now part of the sources,
so the flow builds the whole block from its RTL again.

1. Trial at 800 ps
==================

Run R27 took the RTL of release 1.2.1, folded into the sources (commit
7692bec), through synthesis, placement, routing and the ECO stage with the
constraints of the 1.25 GHz grade, and then ran the sign-off command's slack,
electrical and clock checks on the routed layout in both configurations
(``--only slack,electrical,clocks``). Synthesis estimated the clock missed by
78 ps, on a path from the multiply stage to the predicted slope-C key
(``g_lane[0].u_lane.mul_high_q[3]`` to ``pred_key_q[243]``).

``make path-classes`` groups the setup endpoints of the placed layout by path
class with ideal clocks, after global placement (no repair yet) and after the
placement repair. ``make signoff-classes`` does the same on the sign-off
command's func SS table. The table gives the endpoints below +50 ps in each
class, and the worst slack.

.. table:: Table 1. Setup endpoints below +50 ps in run R27, func mode at SS

   ===============================  =====================  =====================  =====================
   Path class                       Global placement       Placement repair       Routed, sign-off
   ===============================  =====================  =====================  =====================
   lane multiply and predict        1,521, -121.3 ps       1,183, +16.4 ps        377, +23.2 ps
   24-way minimum and its index     1,170, -308.8 ps       1,025, +17.9 ps        225, +35.0 ps
   broadcast and its fanout         167, -143.3 ps         98, +19.7 ps           9, +41.3 ps
   ingress pins and TREADY          none                   none                   210, +21.9 ps
   egress TVALID and TDATA          none                   none                   0, +154.3 ps
   SRAM access                      none                   none                   0, +177.5 ps
   APB and configuration            none                   none                   0, +173.4 ps
   scan data pins in function       24, -248.1 ps          none                   0, +104.4 ps
   selector, solver and control     57, -86.0 ps           23, +25.9 ps           4, +28.1 ps
   ===============================  =====================  =====================  =====================

After global placement 2,191 endpoints failed, most of them in the lanes,
where the nets were not yet buffered. The placement repair met all of them.
Ideal clocks leave out the port budgets, which count from the tree's mean
arrival, so the ingress class appears only on the routed layout. The
sign-off command's lines were:

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures (1.25 GHz): setup_slack_func_SS_ns=0.021865  hold FF 0.009227  hold SS 0.016047
   figures (1.125 GHz): setup_slack_func_SS_ns=0.052910

The worst setup path ran from ``s_axis_a_tdata[16]`` to its ingress register
(+21.9 ps), and the worst hold from one scan flop to the next (+9.2 ps at FF).
The project's checks on R27's layout passed the utilization (53.87%), the
floorplan, the SLVT share (26.05%) and the stage balance (18.9 ps, against
120 ps), and failed the flop fanout:

::

   FAIL flop fanout: worst 18 sinks at g_lane[0].u_lane.config_weight_low_q[8]$_DFF_P_, 12 of 8888 flops over 16

2. Plan and review
==================

No endpoint failed at sign-off, and the lane stages met 800 ps with the tree
in, so the plan (Pallene-RVS Specification, section 17) keeps the pipeline,
its latency of 9 cycles, the floorplan and the macros. The only RTL change is
the one that R27's fanout report called for: each lane's weight copies are
split from two groups into three (rows 0 and 1, rows 2 and 3, the high rows),
which adds 288 flops. The plan was reviewed against the requirements, the
grade's limits and the plan alone before the RTL change was committed. The
review's seven findings are DR-26 to DR-32 of the Pallene-RVS Design Review.
Three changed the build: the testbench and the workload now run at each
grade's period, the bench limit is 16.0 cycles a pixel at 1.25 GHz, and the
bound on the crossings follows the grade's period.

3. Layouts at 800 ps
====================

Each layout below ran the whole flow at 800 ps and then the sign-off
command's slack and electrical checks at 1.25 GHz. The flow's figures are its
own, on the layout tool's extraction after routing. The sign-off figures are
the worst setup in func mode at SS and the worst hold at SS and FF in both
modes.

.. table:: Table 2. Layouts at 800 ps, before and after each change

   ====  ==================================  =============  ============  ==========  ==========  ==========
   Run   Change                              Tree, before   Tree, after   ECO stage   Sign-off    Sign-off
                                             repair (ps)    repair (ps)   setup (ps)  setup (ps)  hold (ps)
   ====  ==================================  =============  ============  ==========  ==========  ==========
   R27   release 1.2.1's RTL                 -42.7          +3.4          +19.2       +21.9       +9.2
   R28   weight copies in three groups       -29.6          +16.3         +18.4       +13.9       +9.3
   R29   pins held to release 1.2.1's        -41.6          +1.4          +0.5        +6.9        +9.9
   R30   ECO buffers at 11 hold endpoints    -41.6          +1.4          +0.5        +7.9        +9.9
   R31   ECO setup margin of 10 ps           -41.6          +1.4          +6.1        +5.9        +9.9
   ====  ==================================  =============  ============  ==========  ==========  ==========

R28's fanout check passed (15 sinks at worst, against 18 in R27). Its
pins, placed for the new netlist by edge, moved 340 of the 420 signal pins
from release 1.2.1's places (``make lef-compare``, the comparison of the
hand-off LEF with one built from commit 0cbf586)::

   FAIL lef pins: 340 differences from the reference build/reference/release_1_2_1/pallene_rvs.lef (422 pins, outline 238.14 x 159.57)

From R29 on, the floorplan places every signal pin at release 1.2.1's place,
layer and size, from a table that ``scripts/pin_table.py`` writes from that
LEF (flow/pins.tcl). The ingress registers then sit where release 1.2.1's
pins put them, and setup fell to +6.9 ps. In R29 the ECO stage's hold repair
left 11 endpoints at FF below its 12 ps margin (3.8 ps at worst) with
RSZ-0064, because it keeps 20 ps of setup on every path that a hold buffer
touches. R30 puts one BUFx2 ahead of each such endpoint whose own setup slack
at SS is 40 ps or more, and the ECO stage then read 12.0 ps at FF. Sign-off
read +9.9 ps of hold in both, on a scan path.

R31 let the ECO stage repair setup to a margin of 10 ps on its own
extraction. It met +6.1 ps there, and the lanes' worst path rose from +9.2 to
+11.4 ps at sign-off, but the ingress class fell from +7.9 to +5.9 ps. R31 was
not kept, and the release layout is R30's, which the whole run R32 rebuilt
byte for byte.

4. The +10 ps aim
=================

The grade's aim of +10 ps of setup in func mode is missed by 2.1 ps. Only the
ingress class lies below it (five endpoints), and the lanes' worst path at
+9.2 ps. The ingress paths are bound by the port budget on both sides. The
input delay counts from the reference register's clock, which sign-off
derates like any launch clock, and the tree shares only its root buffer with
the ingress registers. A probe of R31's layout in OpenROAD, on the sign-off
command's SPEF, showed the ingress register of s_axis_a_tdata[59] clocked
31 ps before the reference at SS (late launch against early capture) and
33 ps after it at FF, where hold counts the other way. The FF side needs
about 47 ps of data delay (the 33 ps, the 8 ps hold uncertainty and the
flop's 7 ps hold time), which takes four or five buffers, and those cost
about 150 ps at SS out of the 229 ps that the 520 ps budget leaves. A shorter
tree to the ingress registers would cut both sides' derate, but the tree's
structure is release 1.2.1's, and the grade's target of 0 ps is met.

5. Whole sign-off
=================

Run R32 checked out commit 48aa02b into an empty folder beside the locked
limits, with an empty build folder, and ran ``make signoff
SIGNOFF_ARGS=--record``. make exited 0 after 119 minutes. The layout equals
R30's byte for byte. Both configurations ran side by side on 7 cores each::

   SIGNOFF PASS pallene_rvs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw=45.812 period_ns=0.889 setup_slack_ns=0.038864 hold_slack_ns=0.009918 pixel_rate_mpixels_per_s=70.312
   SIGNOFF PASS pallene_rvs_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw=48.104 period_ns=0.8 setup_slack_ns=0.007864 hold_slack_ns=0.009918 pixel_rate_mpixels_per_s=78.125

Every project step that followed passed, among them::

   Verdict: EQUIVALENT (exit 0)            (final netlist against the RTL)
   PASS flop fanout: worst 15 sinks at g_lane[1].u_lane.pred_mismatch_q[52]$_DFF_P_, 0 of 9176 flops over 16
   PASS stage balance: spread 64.5 ps from score to predict (limit 120.00 ps, 15% of 800 ps)
   PASS read-to-score latency: 9 cycles for every pixel (limit 14)
   PASS egress latency: rank 0 44 cycles, rank 1 45 cycles from the bank read, every pixel with TREADY held at 1 (64)
   PASS scan shift: 17 chains, 13793 flops, each pattern out after exactly its chain's length
   PASS SLVT share 25.15% (19426 of 77243 cells, limit 35%)
   PASS utilization 53.69% (target 54%, window 53.0 to 55.0%)
   PASS lef pins: 422 pins, outline 238.14 x 159.57, equal to the reference

The 16 hand-off views were built and read back, and the 19 bad views and the
moved-pin LEF failed their checks. The six planted RTL faults of the tie flag
and the egress stage each failed the directed run with their own first error.
runs/signoff.csv holds the figures that R32 recorded for both names. The
clock tree's skew among registers was 40.5 ps at SS (``clock_skew_ns``),
0.5 ps over the plan's target of 40 ps, with an insertion of 306 ps and the
port registers within 25.2 ps of the mean. 

6. Release run
==============

Run R33 ran ``signoff run signoff/NAME.toml --release`` for both
configurations on R32's build, side by side, against the runs/signoff.csv
that R32 recorded (the command refuses --record with --release)::

   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pallene_rvs_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pallene_rvs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.25 GHz release run caught 29 of 30 mutants (96.7%) and 18 of 20
control mutants (90.0%, one set aside). The survivors are those of release
1.2.1: bank C1's read enable held at 1 (6), lane 1's predict-active bit
without its reset (98) and a term of lane 2's multiply gate enable held at 1
(101). Each changes when a register is clocked, not what a port shows, and
the clock-gate testbench catches all three, but the sign-off command's design
check refuses a testbench that binds probes into the design. The 1.125 GHz
release run gave the same mutant figures.
