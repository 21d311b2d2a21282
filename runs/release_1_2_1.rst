================================
Pallene-RVS Release 1.2.1 Record
================================

Release 1.2.1 builds the egress TIE flag and the ID 0x52560002 of release 1.2
again, on the same base layout (run R18) and again by a metal-only ECO, in a
form that needs one spare flop instead of 64. The slew misses of release 1.2
came from the 63-bit queue copy that its form needed, so the form was changed
first, and the layout then met every limit without a repair.

1. Cause of the slew misses
===========================

Run R22 (release 1.2, commit 4134806) left 82 pins over the 320 ps slew limit
at SS. ``scripts/eco_slew_pins.py`` read each pin's net from R22's ECO DEF
and the sign-off command's max_slew.rpt: its driver, sinks, routed length by
layer, and whether the net belongs to the patch. All 82 pins lie on 35 nets
that the ECO built or extended, and none is on a base net alone.

.. table:: Table 1. Pins over the slew limit in run R22, by class

   ======================================  ====  ====  ===================  ==========  ==========  ========
   Class                                   Pins  Nets  Driver               Wire (um)   Slew (ps)   M6 + M7
   ======================================  ====  ====  ===================  ==========  ==========  ========
   D nets of the queue copy's spare flops  54    28    base INVx1_R         152 - 260   321 - 488   53-100%
   outputs of the copy's spare flops,      16    5     spare SDFHx1 QN      189 - 237   413 - 574   96-99%
   shared with their scan chains
   word_q[55], read by the compare         6     1     base SDFHx1 QN       159         386 - 388   80%
   a base net that patch gates also read   6     1     base NOR2x1_R        134         327 - 330   91%
   ======================================  ====  ====  ===================  ==========  ==========  ========

The copy needed 63 spare flops, one per group, and the groups are spread over
the die in proportion to the registers (Pallene-RVS Specification, section
9.4). Each copy bit therefore ran from the target solver's word register to a
flop up to 260 um away and back to the queue macro in the north-east corner.
The router had already put most of that length on M6 and M7, so the layers
were not the cause. Every net over the limit is 134 um long or more and driven
by an x1 cell or a spare flop's QN. The cause is the number and spread of the
flops that the form needs, so the first attempt changes the form.

2. Form of the change
=====================

Rank 0's word enters the queue before rank 1's window test, so only rank 1's
word can take the flag there. In the new form rank 0's word is queued as in
release 1.1, the two scores and rank 0's valid bit are compared into one
register as rank 1's word is loaded, and rank 1's valid bit completes the flag
as rank 1's word enters the queue. The egress output stage already holds two
words. Its output register now holds a rank 0 word unoffered until the rank 1
word sits in the skid register, and shows it with the skid register's bit 62.
The queue writes and the credits are those of release 1.1. Only the cycle in
which the port shows a rank 0 word changes, which the Pallene-RVS Interface,
section 4, now states.

The testbench checks in every run that rank 1's word is offered in the cycle
after rank 0's transfer and that no word is transferred twice, beside its
existing checks of TVALID, TDATA and TLAST between transfers and of the word
order against the model. All 12 runs passed on the patched RTL. Four planted
faults of the egress stage fail the directed run with their own first error
(``make eco-faults``):

.. table:: Table 2. Planted faults of the egress stage

   =========================  ====================================  ===============================================
   Fault                      Change                                First error of the directed run
   =========================  ====================================  ===============================================
   egress_flag_from_output    bit 62 from the output register       frame tag 3 pixel 1 rank 0: got ... tie 0),
                              alone                                 expected ... tie 1)
   egress_offered_early       TVALID before rank 1 is held          egress word transferred twice
   egress_offered_alone       a rank 0 word offered with nothing    egress: no rank 1 word offered in the cycle
                              behind it                             after a rank 0 transfer
   egress_load_without_offer  output register loads on TREADY       frame tag 1 pixel 0 rank 0: got ... rank 1
                              alone                                 valid 0 ...
   =========================  ====================================  ===============================================

The sign-off command's mutant check on the patched design (``make
ci-signoff``) caught 50 of 51 drawn mutants in the whole run and set one
aside by its rule. By the design's own testbench alone, which is what a
release counts, it gave 96.7% of all mutants and 90.0% of control mutants.
The survivors of the testbench alone are mutants 6, 98 and 101, each caught
by the clock-gate testbench only: bank C1's read enable held at 1, lane 1's
predict-active bit without its reset, and a term of lane 2's multiply
clock-gate enable held at 1. Each changes when a register is clocked, not what
a port shows. They are release 1.2's survivors.

3. ECO
======

The ECO stage took the change from the synthesis of the patched RTL on the
spare masters. Two faults of the patch search showed on this form and were
mended in the search (commit b02a6aa). It had moved the ports m_axis_tdata[62]
and m_axis_tvalid onto new nets, which a port cannot follow, so a changed
output is now mended at the input of its port buffer. And the new synthesis
maps u_egress.skid_valid_q with another cell suffix ($_DFF_P_) than the base
($_SDFF_PP0_), so the search had taken it for a new register and built a
second one on a spare flop, in a loop that the spare assignment could not
order. A register whose name differs only in that suffix is now taken as its
base twin.

.. code-block:: text

   PASS eco patch: 9 changed endpoints, 33 gates, 9 reconnections, 45 cut nets
   router_violations        0
   nets_routed_again        97
   spares_used              33

No base cell was added, removed, moved or resized, and 97 nets were routed
again. Each gate took the free spare of its kind nearest to its target point,
the mean of its loads and of its most critical input's driver, and lies within
34 um of that point. The chain is
placed from the queue macro's pins in the north-east corner back to the score
registers (around x = 156 um, y = 31 um), so the compare and its flop sit in
the lane, broadcast and solver groups between the two.

.. table:: Table 3. Spares used and left, by region

   =========  ====  ====
   Region     Used  Left
   =========  ====  ====
   lane 0     4     124
   lane 1     12    116
   lane 2     4     124
   lane 3     1     127
   broadcast  6     122
   solver     5     123
   ingress    0     304
   APB        1     79
   total      33    1,119
   =========  ====  ====

.. table:: Table 4. Spares used and left, by kind

   ========  ====  ====
   Kind      Used  Left
   ========  ====  ====
   XOR2x1    8     64
   XNOR2x1   8     64
   NOR3x1    4     68
   NAND3x1   3     69
   NAND2x1   2     142
   NOR2x1    2     142
   AOI21x1   2     70
   OAI21x1   2     70
   INVx2     1     143
   SDFHx1    1     71
   AO22x1    0     72
   AOI22x1   0     72
   BUFx4     0     72
   ========  ====  ====

71 of the 72 spare flops are left, against the aim of at least 64. The worst
paths through the patch's gates, on the ECO stage's extraction, are given
below (``make eco-paths``). In shift mode the scan enable holds every flop on
its scan input, so only the APB read path through the ID bit's gates is timed
there.

.. table:: Table 5. Worst paths through the patch's gates

   =====  ======  ========  ==================================  ==================================
   Mode   Corner  Check     Slack (ps)                          Endpoint
   =====  ======  ========  ==================================  ==================================
   func   SS      setup     +126.4                              m_axis_tvalid
   func   SS      hold      +55.3                               u_egress.out_valid_q
   func   FF      setup     +303.5                              u_egress.u_skid_gate enable
   func   FF      hold      +25.0                               u_egress.out_valid_q
   shift  SS      setup     +5,292.1                            u_apb_regs.read_data_q[1]
   shift  SS      hold      +55.3                               u_egress.out_valid_q
   shift  FF      setup     +5,644.5                            u_apb_regs.read_data_q[1]
   shift  FF      hold      +25.0                               u_egress.out_valid_q
   =====  ======  ========  ==================================  ==================================

Run R23 is the first ECO layout of this form, on the base rebuilt to R18's
checksums, from a working tree whose patch differs from commit f8f704c's only
in one line's indentation. The sign-off command's slack and electrical checks
alone gave:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 425 s
           fail pending/slew/*: nothing fails under the pending row pallene_rvs:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 427 s
   figures: period_ns=0.889 setup_slack_ns=0.033552 hold_slack_ns=0.009292

No pin is over the slew limit, and the worst slew at SS is 253.5 ps, on a
base scan-enable pin. The pending row was removed, and signoff/pending is
empty.

.. table:: Table 6. The ECO of release 1.2 against this form

   ==============================  =================  =================
   Figure                          R22 (1.2)          R23 (1.2.1)
   ==============================  =================  =================
   patch gates                     158                33
   spare flops used / left         64 / 8             1 / 71
   nets routed again               329                97
   pins over the slew limit        82                 0
   worst slew at SS                574.3 ps           253.5 ps
   setup at SS, func / shift       +33.8 / +705 ps    +33.6 / +705.5 ps
   hold at SS / FF, both modes     +19.7 / +9.4 ps    +19.6 / +9.3 ps
   ==============================  =================  =================

The first attempt met every limit, so the driver plan and the all-layer ECO
were not built.

4. Proofs
=========

On this change the direct proof of the routed netlist against the new RTL,
guided by the new RTL's synthesis stages (``make eco-equiv-direct``), is
EQUIVALENT in about a minute. On release 1.2's change it had stayed
INCONCLUSIVE under every guide tried (Release 1.2 Record, section 5). It
reads the copy of the routed netlist in which the spare flop carries its
register's name (tie_ready_q) and u_egress.skid_valid_q the new synthesis's
cell suffix, as the second step of the two-step proof does. The two-step
proof through the new RTL's reference synthesis (``make eco-equiv-final``)
passes too, and both now run in ``make signoff``.

The planted netlist faults of the patch (the compare's first XNOR2 made an
XOR2, and the same gate with both inputs on one net, which drops its bit)
fail both the second step and the direct proof, each as ``INCONCLUSIVE (exit
2): no-proof``, so ``make test-eco-equiv`` now plants each in both. They are
refused but not located, because they change the output only on equal scores,
which the checker's own runs do not reach. In the routed netlist both faults
fail the testbench's directed run on the tie bit.

5. Hand-off views
=================

Up to release 1.2 the hand-off views read setup at SS about 5 ps below
sign-off on the same layout (+28.8 ps against +33.8 ps in run R21). ``make
handoff-path`` times the hand-off SPEF's worst setup path, then the path to
the same endpoint on another SPEF, and lists every stage on both. On this
layout against the sign-off command's SPEF, before any change:

.. code-block:: text

   startpoint  g_lane[2].u_lane.mul_mag_a_q[30]$_DFF_P_
   endpoint    g_lane[2].u_lane.pred_mismatch_q[58]$_DFF_P_
   slack                   28.89    36.85   +7.96
   launch and data delay, second less first: +3.56
   capture clock delay, second less first:   +11.49
     launch: wires +11.29, cells -7.73
     capture: wires +10.24, cells +1.25

The sign-off SPEF gave the path's nets 1.7 times the resistance in all (22,217
against 13,191 ohm), and the short nets up to eight times, which pointed at
the vias. The hand-off script set the via resistances with set_layer_rc -via,
which only the estimates read, so its SPEF had none. The sign-off command sets
each cut's resistance in the technology before it extracts, as the layout flow
does. With the cuts set the same way, the path still read +24.42 ps against
+33.60 ps, now from the cells: every load was 4 to 9% higher in the hand-off
SPEF. That SPEF was extracted by the layout tool. OpenROAD, given the same
rules and cut resistances, writes the sign-off command's SPEF byte for byte
but for its date, and ``scripts/spef_compare.py`` gives the layout tool's
extraction against it:

.. code-block:: text

   C of the second (fF)      nets  C ratio median  C ratio p90  R ratio median
   0 to 0.5                 57346           1.205        1.440           0.979
   5 and more                3859           1.052        1.101           0.990
   total C: 81502.9 fF against 74847.0 fF (1.089)

The hand-off SPEF is now extracted in OpenROAD with the cuts set (commit
2485eee), and equals the sign-off command's SPEF. Run R25 (``make handoff``
and ``make test-handoff`` at commit 2485eee, on an ECO layout equal byte for
byte to run R24's) built all 12 views and read them back, and all 19 bad views
failed with their own messages. Timed on the hand-off SPEF, setup at SS is
+33.60 ps and hold at FF +9.26 ps, against sign-off's +33.55 ps and +9.29 ps,
and the compared path reads +33.60 ps on both SPEFs at every stage. The LEF
equals the base's byte for byte. The layout stages keep the layout tool's
extraction, which reads about 9 ps of setup below sign-off (the ECO stage
gave +24.4 ps), so they stay pessimistic against it.

6. Release runs
===============

Run R24 (commit 29df8d2, a clean checkout beside the locked limits, empty
build folder, ``make signoff SIGNOFF_ARGS=--record``) rebuilt the base, found
it equal to R18's, built the ECO, ran the whole sign-off and every project
step:

.. code-block:: text

   PASS base: the rebuilt DEF and netlist equal the signed-off base's (runs/eco/base_layout.sha256)
   PASS  frozen       9 of 9 items passed, 598 s
   PASS  electrical   13 of 13 items passed, 494 s
   PASS  equiv        6 of 6 items passed, 500 s
   PASS  slack        36 of 36 items passed, 506 s
   SIGNOFF PASS pallene_rvs: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   Verdict: EQUIVALENT (exit 0) ... (base final netlist against release 1.1's RTL)
   Verdict: EQUIVALENT (exit 0) ... (reference synthesis against the new RTL)
   Verdict: EQUIVALENT (exit 0) ... (ECO netlist, named, against that synthesis)
   Verdict: EQUIVALENT (exit 0) ... (ECO netlist, named, against the new RTL)
   gds_layer_diff: 44 layers compared, 13 changed: M1 to M7 and V1 to V6

Every project step after the sign-off run passed: the base's checksums, the
base's final netlist against release 1.1's RTL, the three proofs of the ECO
netlist, the netlist faults in both proofs, the masks, the ECO's worst paths,
the six RTL faults and the two netlist faults of the patch in the directed
run, utilization (53.99%), the floorplan and scan targets, SLVT (11.83%),
flop fanout (16 at worst), stage spread (33.9 ps), read-to-score latency (9
cycles for every pixel), the clock-gate testbench, the scan shift through all
17 chains and 13,504 flops of the ECO netlist, the four-state run and the
eight random starts in both simulators. make exited with 0 after 2 hours and
31 minutes, with other runs beside it, and at most 11.8 GB resident.

The record check was not applicable because R24 wrote runs/signoff.csv. The
sign-off command refuses --record together with --release, since a release
compares its figures with the record, so run R26 ran ``signoff run
signoff/pallene_rvs.toml --release`` on R24's build against the file that R24
had written, which is committed:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=44.878 period_ns=0.889 setup_slack_ns=0.033552 ...
   SIGNOFF PASS pallene_rvs: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report gives release true. Its figures equal R24's, but for the mutant
scores, which a release takes from the testbench alone (96.7% and 90.0%,
against 100% and 100% in R24's whole run), and the RTL simulation's time.
Among the command's own notes, the rtl check rests 672 of its 42,251 compare
points on 20,000 random cycles rather than a full proof, and the DRC deck ran
on 77 of the die's 384 windows. Release 1.2.1 is signed off.

.. table:: Table 7. Release 1.2.1 against release 1.2

   ===============================  =====================  =====================
   Figure                           R22 (1.2, not signed)  R24 (1.2.1)
   ===============================  =====================  =====================
   verdict                          SIGNOFF OPEN (slew)    SIGNOFF PASS
   setup at SS, func / shift        +33.8 / +705 ps        +33.6 / +705.5 ps
   hold at SS / FF, both modes      +19.7 / +9.4 ps        +19.6 / +9.3 ps
   pins over slew, cap, fanout      82 / 0 / 0             0 / 0 / 0
   power at TT                      44.926 mW              44.878 mW
   static drop VDD / VSS            1.00 / 1.48%           0.99 / 1.48%
   placed cells                     74,956                 74,956
   wire length                      521,551 um             502,911 um
   nets rerouted (frozen check)     342                    98
   spare flops left                 8                      71
   coverage, lines / branches       99.76 / 99.17%         99.76 / 99.17%
   mutants at a release             96.7 / 90.0%           96.7 / 90.0%
   ===============================  =====================  =====================

7. Not met, and left open
=========================

- Control mutants at a release: 90.0% against the project's target of 100%,
  with 96.7% of all mutants (section 2). The survivors change when a register
  is clocked, not what a port shows. The clock-gate testbench catches them in
  a whole run, but the sign-off command's design check refuses a testbench
  that binds into the design, so it cannot join the release count.
- The planted netlist faults are refused by both proofs as INCONCLUSIVE, not
  located as NOT-EQUIVALENT.
- The layout stages keep the layout tool's extraction, which reads about 9 ps
  of setup below sign-off's (section 5). The base is frozen, so the flow was
  not changed.
- The egress latency figure of the integration notes (rank 0's word four
  cycles and rank 1's one cycle later than in release 1.1, with TREADY at 1)
  comes from a probe that printed each transfer's cycle in +test=back_to_back
  on both RTLs, and is not kept as a test.
