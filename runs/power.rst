========================
Pallene-RVS Power Record
========================

1. Result
=========

Release 1.0 (run R10, commit 04732d0) drew 81.9 mW at TT on the sustained
workload of the testbench. Three changes to the RTL, each taken from a line of
section 2 and each measured on its own routed layout with the sign-off
command's power check, brought it to 44.4 mW, 46% below release 1.0 and
20.6 mW below the 65.0 mW that release 1.1 allows. Release 1.1 (run R15)
measured the same 44.4 mW. The runs are given below.

.. table:: Table 1. Power at TT by change, in mW

   ====  =======  ==========================================  ======  ======
   Run   Commit   Change                                      Total   Saving
   ====  =======  ==========================================  ======  ======
   R10   04732d0  release 1.0                                 81.853  --
   R12   3b0eb9a  SRAM clock gates (section 3.1)              61.823  20.030
   R13   bfe4a9f  configuration copies (section 3.2)          59.880  1.943
   R14   47ff2a3  lane and broadcast operands (section 3.3)   44.396  15.484
   ====  =======  ==========================================  ======  ======

Every figure is the sign-off command's power check at TT, 0.7 V, 25 C, with
the activity of the testbench's sustained workload run (+test=workload) on the
final netlist and its parasitics. It includes the specification's estimates of
3.5 mW per bank and 2 mW for the queue, 23.0 mW in all, which sign-off adds to
the macros' own Liberty charge whatever their activity. The SRAM models exist
for the typical corner only, so every figure here is an estimate. The runs
R12 to R14 were each started from an empty build folder on a clean checkout
of their commit, and each ran ``signoff run signoff/pallene_rvs.toml --only
power`` with an output folder of its own.

2. Release 1.0
==============

The tables below were written by scripts/power_record.py from the power check
of run R10 and its final netlist. Each change of section 3 starts from one of
their lines.

.. include:: power/r10.rst

Three lines of these tables decided the changes. Table 4 shows that each
macro's clock pin was charged 3.03 mW on every clock edge, while the banks
were read or written in 5.6% of the cycles and the queue in 22.2%: 19.5 mW of
the macros' 22.1 mW went on cycles without an access. Table 5 shows the lane
configuration copies (config_k_b_q, config_weight_low_q,
config_weight_high_q) loading on every edge and never changing, 1.10 mW in
their flops. Table 6 shows the lanes busy in 89.0% of the cycles but holding
a pairing whose A and B peaks both exist in only 36.5%, while every stage
register loaded on every edge; the predict stage alone spent 4.6 mW of
internal power in its flops.

3. Changes
==========

3.1 SRAM clock gates (R12)
--------------------------

Each bank and the queue got a clock gate inside its wrapper, enabled by the
macro's access enable, and the clock tree step hangs each gate on the
register tree with a buffer at the macro's pin (Pallene-RVS Specification,
sections 7 and 10). The macros' Liberty charge fell from 22.133 mW to 2.634
mW, and the total by 20.0 mW. Each bank is now clocked 384 times over the
workload and the queue 1,536 times, exactly its accesses.

3.2 Configuration copies (R13)
------------------------------

The broadcast and lane configuration copies load only in the three cycles
after a commit load and during a core reset (Pallene-RVS Specification,
section 8). Flop power fell by 1.60 mW and the clock tree by 0.76 mW. The
combinational logic stayed within 0.04 mW, and the repair and hold buffers
rose by 0.44 mW with no change of logic, which is the spread between two
layouts of the same function.

3.3 Lane and broadcast operands (R14)
-------------------------------------

Section 2 also showed about 1.9 mW spent by pred_key_q alone on edges without
new data, more than the 0.5 mW bar for a change. The data registers of each
lane stage and the broadcast's per-lane operand registers now load only for a
pairing that exists (Pallene-RVS Specification, section 8, Table 17). The
stage registers are now clocked in about 37% of the cycles, and the logic
behind them holds still in the others. Flops fell by 6.76 mW, the clock tree
by 1.38 mW and the combinational logic with its buffers by 7.42 mW. This
change also widened the range of tree nets that the clock tree step tries
for an SRAM clock tap, which moved the SRAM clocks' lead over their channel
registers back to about 60 ps.

The power of each part in the four runs is given below, in mW.

.. table:: Table 7. Power by part and run, in mW

   =====================================  ======  ======  ======  ======
   Part                                   R10     R12     R13     R14
   =====================================  ======  ======  ======  ======
   SRAM macros, Liberty                   22.133   2.634   2.634   2.634
   SRAM macros, specification's estimate  23.000  23.000  23.000  23.000
   flops                                  16.249  16.170  14.575   7.814
   clock gates                             0.098   0.100   0.113   0.187
   clock tree buffers                      5.585   5.411   4.652   3.274
   combinational logic                    12.808  12.690  12.651   6.262
   repair, hold and port buffers           1.980   1.818   2.256   1.227
   total                                  81.853  61.823  59.880  44.396
   =====================================  ======  ======  ======  ======

After R14 no register group spends 0.5 mW on edges without new data. The
largest figure left in that column of the R14 tables is pred_key_q's 0.68
mW, but each of its edges now loads an existing pairing, and the column is
an upper bound that counts every edge whose value happens not to change. The
next is u_best_two.level_q at 0.38 mW.

4. Release 1.1
==============

The whole sign-off run of release 1.1, R15 (a clean checkout of commit
04040e4 with an empty build folder, ``make signoff``), gave 44.396 mW, equal
to R14 to the microwatt: its layout is the same, since the RTL differs from
R14's only in a comment. The saving against release 1.0 is split by part
below, in mW.

.. table:: Table 8. Saving from release 1.0 to 1.1 by part, in mW

   =====================================  =======  =======  ======
   Part                                   1.0      1.1      Saving
   =====================================  =======  =======  ======
   SRAM macros, Liberty                   22.133    2.634   19.499
   SRAM macros, specification's estimate  23.000   23.000    0.000
   flops                                  16.249    7.814    8.435
   clock gates and clock tree buffers      5.682    3.461    2.221
   combinational logic and buffers        14.789    7.487    7.302
   total                                  81.853   44.396   37.457
   =====================================  =======  =======  ======

5. What the saving rests on
===========================

The SRAM models charge 1.345 pJ at the clock pin on every clock transition,
whatever the macro does, and nothing for a read or a write as such. The
19.499 mW saved at the macros, 52% of the whole saving, therefore rests
entirely on that charge model: a real macro that draws its power mainly on
accesses would save far less from its clock gate. The other 17.958 mW (48%)
comes from standard cells, whose Liberty views charge both clock edges and
data changes.

Sign-off adds the specification's estimates of 3.5 mW per bank and 2 mW for
the queue, 23.0 mW in all, on top of the models' own charge in every run, so
the macros count in both, 25.634 mW in release 1.1. A chip that budgets the
macros from its own SRAM data must take out both figures, and must not add
the 23.0 mW estimate to the 2.634 mW of the models, or the other way round
(Pallene-RVS Integration Notes, section 3.1).

6. Left out
===========

The activity comes from a simulation without cell delays, so glitch power is
not counted. Power was measured at TT only; leakage at SS is several times
higher. The power record's figure for edges without new data is an upper
bound, as section 2 explains. scripts/power_record.py was seen to fail on a
truncated power table, a missing figure, a total raised by 0.02 mW and a
truncated activity file, each with its own message.
