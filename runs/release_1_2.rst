==============================
Pallene-RVS Release 1.2 Record
==============================

Release 1.2 makes the block ready for a metal-only change and carries one
such change through: a base layout with 72 spare-cell groups, signed off on
its own, and the egress TIE flag with the new ID built from those spares on
the base's routed database. The base is signed off. The ECO layout meets
setup and hold but leaves 82 pins over the slew limit, which stands in
signoff/pending, so release 1.2 is not signed off.

1. Base layout
==============

The base is release 1.1's RTL and flow with one new step after global
placement, which places the spare groups of the Pallene-RVS Specification,
section 9.4. Run R17 (commit b73e445, clean checkout, ``make signoff``) gave
SIGNOFF PASS, but hold at FF came out at +5.7 ps, under the 6 ps the block
keeps, on a coefficient copy from the broadcast into lane 0:

.. code-block:: text

   hold/func/FF  0.005725 ns (at least 0), u_broadcast.g_lane[0].k_b_q[1]$_DFF_P_/QN
                 to g_lane[0].u_lane.config_k_b_q ...

The flow's own extraction read that path at 9.1 ps, so the routed repair,
which aims 9 ps above zero, left it alone. Sign-off read FF hold up to
3.4 ps below the flow on this layout, against 1.1 ps on release 1.1's. The aim
was raised to 12 ps (commit 204e2c4), which added 541 hold buffers in the
routed repair and no setup loss.

Run R18 (commit 204e2c4, clean checkout beside the locked limits, empty build
folder, ``make signoff SIGNOFF_ARGS=--record``) is the base of release 1.2:

.. code-block:: text

   SIGNOFF PASS pallene_rvs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   PASS scan shift: 17 chains, 13504 flops, each pattern out after exactly its chain's length

.. table:: Table 1. Base against release 1.1

   ===============================  ===============  ===============
   Figure                           R15 (1.1)        R18 (base)
   ===============================  ===============  ===============
   setup at SS, func and shift      +27.0 ps         +34.1 ps
   hold at SS / FF                  +12.6 / +7.4 ps  +19.6 / +9.3 ps
   power at TT                      44.396 mW        44.884 mW
   static drop VDD / VSS            0.99 / 1.48%     1.00 / 1.48%
   placed cells                     72,960           74,956
   SLVT                             11.93%           11.83%
   worst lane flop fanout           16               16
   stage spread                     61.5 ps          33.9 ps
   read-to-score latency            9 cycles         9 cycles
   coverage, lines / branches       99.76 / 99.17%   99.76 / 99.17%
   ===============================  ===============  ===============

The base's final netlist was proved equal to release 1.1's RTL with the spares
unconnected. The flow rebuilds its DEF and netlist byte for byte: a second
build of commit 204e2c4 in another folder gave the same checksums, which
runs/eco/base_layout.sha256 holds and ``make signoff`` checks (the GDS holds
its write time and is not compared). The power rises by 0.49 mW, of which
most is the 72 spare flops on the ungated clock tree and the hold buffers.

2. The change
=============

The change (eco/tie_flag.patch) adds the TIE flag and the ID 0x52560002 to
the RTL, the reference model, the testbench and the directed file. Rank 1's
window test is known only after rank 0's word has been formed, so the form of
the change decides its timing. Four forms were built on the base and timed by
the ECO stage on extracted parasitics.

.. table:: Table 2. Forms of the change

   ====  ===========================================  =====  ========  =====================================
   Form  Change                                       Gates  Setup SS  What limited it
   ====  ===========================================  =====  ========  =====================================
   1     rank 0 written in the cycle of rank 1's      50     -318 ps   combinational write strobe into the
         window test, combinational strobe                             egress counters' carry chain
   2     as 1, strobe registered a cycle ahead        34     -124 ps   window test to the queue macro, 140 um
                                                                       and a clock 110 ps ahead
   3     queue fed from a copy of the word register,  158    -258 ps   compare of copied words from spare
         compare on the copied words                                   flops across the die
   4     as 3, compare registered as rank 1's word    158    +24.4 ps  63 spare flops far from the solver:
         is loaded (the release form)                                  76 pins over the slew limit
   ====  ===========================================  =====  ========  =====================================

A slew repair of form 4 with spare buffers, then inverter pairs, took 148
more spares and left 46 pins over the limit and setup at -46 ps (commit
e8f5c34), so it was taken out again (commit 75197d3).

The planted faults of the patch fail the testbench's directed run, in the
patched RTL (``make eco-faults``):

.. code-block:: text

   eco-faults: tie_compare_bit_dropped fails as it should: ERROR at 13477.540 ns, core cycle 15160:
     frame tag 11 pixel 12 rank 0: got 4b8c000000000000 (... tie 1 ...)

3. ECO layout
=============

The ECO stage reads the base's routed database and the patch. The patch
comes from a synthesis of the patched RTL on the spare masters alone: 71
endpoints changed, 158 gates, 69 reconnections of base pins. Every gate took
a free spare of its kind, no base cell was added, removed, moved or resized,
and 329 nets were routed again with no router violation (the ECO stage's
count in runs R21 and R22, whose ECO layouts are equal byte for byte; this
record gave 327 before, a figure those runs did not reproduce). The sign-off
command's frozen check counts 342 nets whose wires changed (R22).

.. table:: Table 3. Spares used and left by region

   =========  ====  ====
   Region     Used  Left
   =========  ====  ====
   lane 0     20    108
   lane 1     27    101
   lane 2     13    115
   lane 3     20    108
   broadcast  16    112
   solver     17    111
   ingress    36    268
   APB        9     71
   total      158   994
   =========  ====  ====

By kind, 64 of the 72 SDFHx1 were used (63 for the queue copy and one for the
registered compare), 63 INVx2, 16 XOR2 and XNOR2 for the compare and 15 other
gates, and no AO22, AOI22 or BUFx4. Only 8 spare flops are left, so the next
change that needs a register must come from those.

The masks were compared layer by layer between the base and ECO GDS
(``make eco-masks``):

.. code-block:: text

   gds_layer_diff: 44 layers compared, 13 changed: M1 drawing M2 drawing V1 drawing V2 drawing
     M3 drawing V3 drawing M4 drawing V4 drawing M5 drawing V5 drawing M6 drawing V6 drawing M7 drawing

Every front-end layer, V7, M8, V8 and M9 are unchanged. M1 changes only by
the via cells of V1, which carry M1 landings.

.. table:: Table 4. Worst paths through the patch's gates (ECO stage, extracted)

   =====  ======  ========================================================  ========
   Mode   Corner  Path                                                      Slack
   =====  ======  ========================================================  ========
   func   SS      clamp_step_q[2] to the registered compare (spare flop)    +193.0 ps
   func   FF      queue copy flop (spare_solver_06) to the queue macro       +14.1 ps
   =====  ======  ========================================================  ========

The shift mode holds the same cells with the test pins set, and the patch's
paths there are timed by the whole run below.

4. Release run
==============

Run R19 (commit 51c3e7a) failed the sign-off command's equivalence check on
egress bit 62. The new RTL's synthesis had dropped the base's register
word_q[62], which the new RTL no longer read, so the check paired that base
flop with the new queue copy's bit 62. The ECO had also moved one scan-in pin
onto a patch net and cut a scan chain. The queue copy now ORs word_q[62] into
its bit, the ECO stage keeps scan pins on their chains, and the base's
synthesis script was restored as it built R18, since a changed script no
longer rebuilt the base's netlist byte for byte.

Run R20 (commit c856ef8, a clean checkout beside the locked limits, empty
build folder, ``make signoff SIGNOFF_ARGS=--record``) rebuilt the base, found
it equal to R18's, built the ECO and ran the whole sign-off:

.. code-block:: text

   PASS base: the rebuilt DEF and netlist equal the signed-off base's (runs/eco/base_layout.sha256)
   PASS  frozen       9 of 9 items passed, 345 s
   PASS  equiv        6 of 6 items passed, 286 s
   OPEN  electrical   9 of 13 items passed, 263 s
           fail slew/func/SS: 82 pins over; worst spare_lane1_07_OAI21x1_0/A1 0.5743 ns (at most 0.32)
   SIGNOFF OPEN pallene_rvs (not signed off): 28 passed; open: electrical

Setup at SS is +33.8 ps (func) and +705 ps (shift), hold +19.7 ps at SS and
+9.4 ps at FF in both modes, power 44.926 mW at TT, static drop 1.00% VDD and
1.48% VSS, coverage 99.76% of lines and 99.17% of branches, and the mutant
check passed in the whole run (100% and 100%) with 96.7% and 90.0% by the
testbench alone, which is what a release counts. The project checks after it
passed for utilization, the floorplan and scan targets, SLVT (11.83%), flop
fanout (16 at worst), stage spread (33.8 ps), read-to-score latency (9
cycles), the clock-gate testbench, the scan shift through all 17 chains of
the ECO netlist, the four-state run, the eight random starts and the planted
faults of the patch in the RTL. In that run the equivalence proof of the ECO netlist stopped at its
lookup of kept registers by name, which the spare flops cannot meet, and the
netlist faults stopped at a missing SRAM model in their set-up; both targets
were corrected after the run (section 5). The sign-off command's release run
was not started on R20, since an open item fails a release.

5. Runs R21 and R22
==================

Run R21 rebuilt the layout of release 1.2 from a checkout of commit af84241
(the same layout inputs as R20's commit c856ef8) beside the locked limits,
with an empty build folder, and ran the items that R20 left without a result.
``make eco-gds`` took 13.7 minutes on 8 threads, base and ECO together, and
the base's checksums matched R18's. The sign-off command's slack and
electrical checks on the rebuilt ECO layout read what R20 read:

.. code-block:: text

   PASS base: the rebuilt DEF and netlist equal the signed-off base's (runs/eco/base_layout.sha256)
   OPEN  electrical   9 of 13 items passed, 678 s
           fail slew/func/SS: 82 pins over; worst spare_lane1_07_OAI21x1_0/A1 0.5743 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 680 s
   figures: period_ns=0.889 setup_slack_ns=0.033834 hold_slack_ns=0.009412

The ECO's DEF and netlist of R21 have the SHA-256 sums 9d6c76564d2b... and
8fb68e4c6498...; R20's were not recorded, so the two layouts are shown equal
only by these figures.

The direct proof of the ECO netlist against the new RTL was tried four more
times: guided by the base synthesis's stages in place of the new RTL's, and
with each guide and the resets named (both held low for 16 cycles, test_mode
at 0). The first ended INCONCLUSIVE after 11 minutes, the other two ran out
of their hour's budget at about 2,620 s, INCONCLUSIVE. The netlist's logic
comes from the base's synthesis of the old RTL, which no stage of either
synthesis leads to from the new RTL. The proof was therefore split in two
(``make eco-equiv-final``, commit 2ac4540): the new RTL's reference synthesis
against the new RTL, guided by its own stages, then the routed netlist,
with the spare flops under their registers' names, against that synthesis.
Each step shows that every power-up of its netlist acts as one of its
golden, so the two give the routed netlist against the new RTL.

.. table:: Table 5. Proof of the ECO netlist, run R21

   ==========================================  ==============  ================================
   Step                                        Golden          Result
   ==========================================  ==============  ================================
   reference synthesis of the new RTL          new RTL         EQUIVALENT, about 40 s
   routed ECO netlist, spare flops named       the synthesis   EQUIVALENT, about 30 s
   routed ECO netlist as written               the synthesis   INCONCLUSIVE, 113 s
   routed netlist with the XNOR as an XOR      the synthesis   INCONCLUSIVE, the test passes
   routed netlist, one compare bit dropped     the synthesis   INCONCLUSIVE, the test passes
   ==========================================  ==============  ================================

The netlist faults of the patch, planted in the ECO's routed netlist, fail
the testbench's directed run on the tie bit. Their benches now build at -O1
(commit da61563): at the simulator's default -Os, the compiler had not
finished the netlist bench's largest function after 40 minutes.

.. code-block:: text

   eco-faults: netlist_xnor_as_xor fails as it should: ERROR at 3115.356 ns, core cycle 3504:
     frame tag 3 pixel 1 rank 0: got ... tie 0), expected ... tie 1)
   eco-faults: netlist_bit_dropped fails as it should: ERROR at 13363.748 ns, core cycle 15032:
     frame tag 11 pixel 4 rank 0: got ... tie 1), expected ... tie 0)

The hand-off views were written from the rebuilt ECO layout and read back,
and all 19 bad views of ``make test-handoff`` failed with their own messages.
Their figures are in the Pallene-RVS Hand-off Views. The LEF written from the
rebuilt base equals the ECO's byte for byte.

``make ci`` took 31.8 minutes on a clean clone of commit af84241 with an
empty HOME, its targets one after another. After the CI targets were set to
run three at a time and the planted-fault builds in one wave (commit
3089206), it took 17.3 minutes on a clean clone of commit 338020e, with
another simulator build running beside it. The CI host had stopped the
earlier submission in its sign-off builds with no space left on /tmp, so CI
now keeps compiler temporaries under /var/tmp and removes the planted-fault
builds' objects once their logs are read (commit 7608a88).

Run R22 (commit 4134806, a clean checkout beside the locked limits, empty
build folder, ``make signoff``) then ran the whole sign-off and every project
step with these changes, in 127 minutes, and make exited with 0:

.. code-block:: text

   PASS base: the rebuilt DEF and netlist equal the signed-off base's (runs/eco/base_layout.sha256)
   PASS  frozen       9 of 9 items passed, 510 s
   PASS  equiv        6 of 6 items passed, 413 s
   OPEN  electrical   9 of 13 items passed, 643 s
           fail slew/func/SS: 82 pins over; worst spare_lane1_07_OAI21x1_0/A1 0.5743 ns (at most 0.32)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN pallene_rvs (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults
   Verdict: EQUIVALENT (exit 0) ... (base final netlist against release 1.1's RTL)
   Verdict: EQUIVALENT (exit 0) ... (reference synthesis against the new RTL)
   Verdict: EQUIVALENT (exit 0) ... (ECO netlist, spare flops named, against that synthesis)
   test-eco-equiv: xnor_as_xor fails the proof as it must: INCONCLUSIVE (exit 2)
   test-eco-equiv: bit_dropped fails the proof as it must: INCONCLUSIVE (exit 2)
   gds_layer_diff: 44 layers compared, 13 changed: M1 to M7 and V1 to V6
   PASS scan shift: 17 chains, 13504 flops, each pattern out after exactly its chain's length

The record check passed against R20's figures in runs/signoff.csv, so setup,
hold, power and the other recorded figures are R20's. The ECO DEF of R22
equals R21's byte for byte. The RTL and netlist faults of the patch, the
clock-gate testbench, utilization, floorplan and scan targets, SLVT
(11.83%), fanout (16), stage spread (33.8 ps), latency (9 cycles), the
four-state run and the eight random starts all passed.

6. Not met, and left open
=========================

- The slew limit on 82 pins of the ECO (signoff/pending), after the forms and
  the repair of section 2.
- Control mutants at a release: 90.0% against 100%. The three survivors
  change no port of the block in any cycle of the twelve runs, and the
  clock-gate checks could not join the testbench, because the sign-off
  command's design check refuses a testbench that binds into the design.
- Only 8 spare flops are left for a later change.
- The direct proof of the ECO netlist against the new RTL stays
  INCONCLUSIVE, under every guide that was tried (section 5). The netlist is
  proved equal to the new RTL in two steps through the new RTL's reference
  synthesis instead.
- The planted netlist faults of the patch fail the proof's second step as
  INCONCLUSIVE, not NOT-EQUIVALENT, so they are refused but not located.
