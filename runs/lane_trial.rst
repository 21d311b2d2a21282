==========================
Pallene-RVS Lane Trial Run
==========================

1. Design
=========

The hypothesis lane was synthesized and placed alone, before the other units,
to set its pipeline cut. The lane now has five stages, so ``LANE_LATENCY`` is 5
and the read-to-score latency is 9 cycles against the specification's limit of
14. Each stage is named by its capture registers, as given in the table below.

.. table:: Table 1. Lane stages and capture registers

   ========  ===============  =====================================================
   Stage     Registers        Work
   ========  ===============  =====================================================
   multiply  ``mul_*_q``      radix-4 digits of f_B, two half products of K_B f_B
                              with the rounding term and the A term
   predict   ``pred_*_q``     product sum, three predictions, 24 wrapped distances
                              with the C valid bit as key, eight mismatches
   reduce    ``red_*_q``      minimum of 24 to 6 with index, eight weighted
                              mismatches
   select    ``sel_*_q``      minimum of 6 to 2, each with its weighted mismatch
   score     ``score_*_q``    minimum of 2 to 1, add, saturation, window test
   ========  ===============  =====================================================

The C peak copies (``copy_c_*_q``) load once per pixel through the clock gate
and the configuration copies (``config_*_q``) load in every cycle. Neither is a
pipeline stage. Their paths run from the lane inputs with no logic between.

2. Method
=========

The trial is rebuilt from the repository root with the make include in
tools/lane_trial (target ``lane-trial``). It runs synthesis at the
SS corner with LVT cells, placement in a square floorplan at 55% utilization,
timing-driven global placement, design repair, detailed placement and parasitics
estimated from placement. The constraints are those of the lane trial: 889 ps,
27 ps setup uncertainty, 5% derate on early and late paths, ideal clocks. Every
input is driven as from a DFFHQNx2 flop of the broadcast unit, with 55 ps of
input delay for the unloaded part of its clock-to-output delay.

A stage delay is the period less the uncertainty and the stage's worst slack,
which is the derated arrival at the capture pin plus setup. A stage meets the
clock when its delay is at most 862 ps. Synthesis aimed at 90% of the period,
to keep back some 60 ps for the clock tree, the scan flops (about 12 ps more
setup than DFFHQNx1) and routing, which this trial does not include.

Fan-out is counted for every register and input bit through buffers and
inverters, with one more sink for the scan-in pin. An input counts as a
register because each is a broadcast flop of its own for this lane.

3. Results
==========

The table below gives the stage delays in ps after placement for each cut that
was tried, with the cell count after synthesis and the bits over 15 sinks.

.. table:: Table 2. Stage delays by cut (ps, placed, SS)

   ====  ===========================  ====  ======  ====  ====  ====  ====  ======  =========
   Run   Cut                          Aim   Cells   mul   pred  red   sel   score   Over 15
   ====  ===========================  ====  ======  ====  ====  ====  ====  ======  =========
   1     four stages, as planned      1.0   10,594  826   822   830   --    824     19 + 23
   2     four stages, as planned      0.9   10,303  810   808   810   --    806     32 + 22
   3     five stages, one product     0.9   10,367  762   775   766   754   735     25 + 50
   4     five stages, with copies     0.9   11,817  762   787   767   756   742     0 + 0
   5     five stages, with copies     1.0   10,783  799   811   802   799   784     0 + 0
   ====  ===========================  ====  ======  ====  ====  ====  ====  ======  =========

The last column gives registers, then inputs, above 15 sinks. Run 4 is the
committed cut. Its stages lie within 45 ps of each other, from 742 to 787 ps,
with 75 ps of slack or more. The worst endpoints of run 4 follow.

::

   stage      registers          count   slack_ps  delay_ps
   multiply   mul_*_q*             153       99.7     762.3
   predict    pred_*_q*            588       74.9     787.1
   reduce     red_*_q*             312       95.2     766.8
   select     sel_*_q*             106      106.2     755.8
   score      score_*_q*            54      120.1     741.9
   registers 1771, over 15 sinks 0, worst 14
   inputs over 15 sinks 0, worst 11

   pred_key_q[398]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  844.81  769.92   74.89 (MET)

One lane is 11,817 cells after synthesis, 1,771 of them registers, with 1,623
um2 of cells. Placed, it is 12,446 instances (602 tap and end cells, 18 tie
cells and 81 repair buffers and inverters added) and 1,649 um2 in a die of 56.3
um square. All cells are LVT but the RVT clock gate of the wrapper, so the lane
adds no SLVT.

4. Cause and fix
================

The first run, with the synthesis estimate crediting input paths with a clock
tree that the trial does not have, left the multiply stage at 926 ps, 64 ps
over. Synthesis was then told of ideal clocks and of the 5% derate, which gave
run 1. The four-stage cut meets the clock after placement, but with 32 ps of
slack it leaves nothing for the clock tree, scan and routing. At an aim of 90%
(run 2), synthesis could not reach the aim, and the stages stayed near 810 ps.

A fifth stage was added. The product is built as two half products in the
multiply stage and summed in the predict stage, and the minimum of 24 runs over
three stages in groups of 4, then 3, then 2 (run 3). Synthesis then reaches the
aim with room to spare, and fills every stage to within 40 ps of the slowest.

Run 3 still had 25 registers and 50 input bits over 15 sinks (cfg_weight up to
225, in_b_bin up to 43, in_mag_a up to 29). Each input port is a single net from
one broadcast flop, so the lane bounds the sinks of its inputs itself. The fixes
below gave run 4.

.. table:: Table 3. Register copies and other fan-out fixes

   ========================  ======  ================================================
   Registers                 Copies  Use
   ========================  ======  ================================================
   ``config_k_b_q``          4       low rows, high rows 4 to 6, high rows 7 and 8,
                                     unfolding
   ``config_weight_q``       2       loads the two sets below
   ``config_weight_low_q``   8       rows 0 to 3 of each weight product
   ``config_weight_high_q``  8       rows 4 to 6 of each weight product
   ``copy_c_bin_q``          2       u = 0 and -1, u = +1
   ``copy_c_mag_q``          1       mismatches, now formed in the predict stage
   ``mul_mag_a_q``           4       two mismatches each
   ``mul_mis_ab_q``          2       four mismatches each
   ``mul_low_sign_q``        2       sign extension of the low half product
   ``pred_digit_q``          2       digit 0 of each weight product, low and high
                                     bits of its row
   ========================  ======  ================================================

The radix-4 digits of both products are written out, so that each bit feeds
only its digits. Bits 0, 1 and 15 of f_B each select a whole row, so they are
gated with in_pair on a kept wire. Only the valid bits of the pipeline are
reset, which took the reset input from 17 sinks to 7. The configuration copies
lag the inputs by one and two cycles, which is safe because the configuration
changes only while no pixel is in flight, several cycles ahead of the next one.

5. Open items
=============

The figures come from placement with estimated parasitics and ideal clocks.
Clock tree, scan replacement, routing and hold were not run, and the band of
740 to 860 ps that the specification sets after routing is therefore not yet
shown. The stage and fan-out reports print figures and pass or fail nothing.
Fan-out was counted on the synthesized and placed netlists, not after routing.
At an aim of 100% (run 5) the worst register had 15 sinks, so the margin to the
limit depends on the synthesis settings of the block.

At about 11,800 cells a lane, four lanes take some 47,000 cells, near the
specification's 50,000 for the whole block.
