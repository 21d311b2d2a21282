==============================
Pallene-RVS Release 1.4 Record
==============================

Release 1.4 adds a square-outline derivative, ``pallene_rvs_sq``, of the
released block. It is the same synthesized netlist laid out again in a
194.94 x 194.94 um slot of the released area and signed off at 1.125 GHz
beside the released block, whose netlist, layout and pins do not change.
The plan is the Pallene-RVS Specification, section 18. Runs R40 to R43 are
listed in the Pallene-RVS Runs.

1. Plan
=======

The square keeps the released die area (38,001.6 um2 against 38,000.0 um2)
in 714 rows. Its pins keep the released edge and order, scaled along each
edge (specification, section 18.2). The power grid is the released grid
over the square core, and the drop analysis tiles the released bump
lattice over the whole outline, centred on it, which gives each rail 16
bumps (section 18.3). The spare groups follow each region's registers
(section 18.4). The clock-tree plan (section 18.5) was committed in
e61e116 before the square's first tree: 40 ps of skew at SS, 330 ps of
insertion and the port registers within 30 ps of the tree's mean.

One set of flow scripts builds both outlines. The make variable ``LAYOUT``
selects ``pallene_rvs`` (build/flow) or ``pallene_rvs_sq`` (build/flow_sq),
and the settings of the square are one block in flow/settings.tcl (outline,
bank arrangement, pin table). Both layouts are built from one synthesis at
SDC_GRADE=1250 and laid out at 800 ps, and each writes its own bump feed
points (signoff/pallene_rvs_power.toml, signoff/pallene_rvs_sq_power.toml).

2. Candidate arrangements
=========================

Three bank columns of two at the north edge, placed as in the released
block, but with the square's 43 um less width, would leave about 7,400 um2
east of channel C. Two arrangements that leave a larger lane field were laid
out to the ECO stage with ``make LAYOUT=pallene_rvs_sq MACRO_ARRANGEMENT=NAME
eco candidate`` (runs R40 and R41, flow of commit e61e116). The wire report
(flow/report_candidate.tcl) follows each register's output net through its
repeaters and counts it with the unit that holds the register.

.. table:: Table 1. Candidates on global routes at 800 ps

   ===========================  =====================  =====================
   Item                         two_columns_west       three_columns_north
                                (R40)                  (R41)
   ===========================  =====================  =====================
   broadcast wire               29,877 um              25,836 um
   longest broadcast tree       228.6 um               190.1 um
   lane wire                    96,317 um              93,549 um
   loader wire                  28,044 um              33,967 um
   ingress wire                 73,014 um              56,348 um
   cells over capacity          399                    13
   worst setup, global routes   +7.5 ps                +14.7 ps
   hold at FF, global routes    +1.4 ps                +10.0 ps
   skew at SS, global routes    40.9 ps                38.6 ps
   hold buffers                 1,635                  1,586
   worst fanout                 14                     14
   ===========================  =====================  =====================

The placed pictures of both candidates are
runs/pallene_rvs_sq_candidate_two_columns_west.png and
runs/pallene_rvs_sq_candidate_three_columns_north.png. In R40 most of the
crowded cells lay at x = 60 to 70 um and 90 to 100 um, the pin faces of the
two columns, where each channel serves three banks of three slopes. Its
worst paths were lane 2's reduce stage (pred_mismatch_q to red_weighted_q).
R41 keeps one channel a slope, with the lanes in one field south of the
banks, and was chosen (commit 5a0852b).

3. Chosen floorplan
===================

The banks stand in columns at x = 17.28, 62.53 and 107.78 um against the
north edge, mirrored so their pins face east, with the queue in the
north-east corner facing west. The derivative's layout of commit 5a0852b
equals R41's byte for byte (final DEF, netlist and SPEF). Its placed and
routed pictures are runs/pallene_rvs_sq_placed.png and
runs/pallene_rvs_sq_routed.png.

4. Changes and their causes
===========================

The changes below were each called for by a review finding of the
derivative's plan (Pallene-RVS Design Review, DV-1 to DV-8) or by the
release 1.3.1 record.

.. table:: Table 2. Changes

   =======  ==========================================  ==========================================
   Commit   Change                                      Called for by
   =======  ==========================================  ==========================================
   e61e116  LAYOUT selects the outline, one set of      DV-3, the plan (section 18)
            scripts, per-layout build folders, the
            square's pin table and bump lattice
   5a0852b  three columns of two for the square         DV-4, runs R40 and R41
   1df11b1  checksums of release 1.3.1's DEF, netlist   DV-2
            and SPEF, their comparison, and the GDS
            XOR against release 1.3.1 rebuilt from
            its commit
   f31d4df  equivalence fault keyed on the data pin     release commit 6fcb5e4 failing make ci in
            of the kept register u_apb_regs.error_q     test-equiv
   e166d96  CI starts synthesis and both placed         the synthesis netlist appearing 17 minutes
            layouts first, and places the square        into the last timed make ci
   d4e16de  the square's 12 hand-off views under its    DV-1, DV-5
            own name, with a rename check
   28694ef  project checks per layout, clock plan and   the release bars of the derivative
            spares checks
   cac961c  make signoff builds both layouts and signs  DV-3
            off all three configurations
   =======  ==========================================  ==========================================

The late synthesis netlist in CI had a cause in make, not in synthesis.
make starts the prerequisites of ci-all in one pass, waiting at each for a
free job slot, and comes back to a target whose inputs were still being
made only in its next pass. Synthesis's input lanes.txt (a FORCE target)
was still running when the pass reached it, so synthesis, and then each
layout stage, waited until every other CI target had taken one of the three
slots. A replay of the old rules with every tool replaced by a stub that
waits started synthesis after eight other targets. CI now runs synthesis,
both placed layouts and the targets that read them in one target,
ci-layouts, which starts first with job slots of its own.

Release 1.3.1's surviving control mutant 101 (lane 2's multiply gate
enable with its pairing term held at 1) changes only the gated clock edges,
and the outputs stay equal cycle for cycle. A testbench probe that counted
the edges at each clock-gate wrapper was built and caught the mutant, but
the sign-off command's design check refuses a bench that reaches inside the
design (``bench/inside``: "1 places where the bench reaches inside the
design"), and its mutant run simulates a flattened netlist in which the
wrapper's output is an unnamed net. The probe was therefore not kept, and
mutant 101 stays listed. It is still caught by the clock-gate bench and by
the planted RTL fault lane_multiply_gate_open.

5. Whole sign-off
=================

Run R42 ran the whole sign-off of the derivative (``signoff run
signoff/pallene_rvs_sq.toml``) on the layout of commit 5a0852b. Every check
passed but the record, since runs/signoff.csv had no row for the derivative
yet::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pallene_rvs_sq: run once with --record, and commit it
   figures: power_mw=45.738 period_ns=0.889 setup_slack_ns=0.05395 hold_slack_ns=0.009573 pixel_rate_mpixels_per_s=70.312
   SIGNOFF FAIL pallene_rvs_sq (not signed off): 28 passed; failed: record

6. Figures
==========

The table compares the derivative with the released block at 1.125 GHz.

.. table:: Table 3. Released block and derivative at 1.125 GHz

   ================================  ====================  ====================
   Figure                            pallene_rvs (R37)     pallene_rvs_sq (R42)
   ================================  ====================  ====================
   die                               238.14 x 159.57 um    194.94 x 194.94 um
   setup at SS, func                 +48.6 ps              +54.0 ps
   setup at SS, shift                +591.1 ps             +594.3 ps
   hold at SS, FF                    +13.0, +9.8 ps        +13.8, +9.6 ps
   clock skew at SS                  39.7 ps               30.5 ps
   insertion at SS (mean)            298 ps                306 ps
   port registers from the mean      15.7 ps               9.4 ps
   static drop (worst rail)          1.52%                 1.60%
   power at TT                       45.5 mW               45.7 mW
   placed cells                      79,034                78,246
   utilization                       54.37%                54.34%
   SLVT share                        20.38%                21.34%
   stage spread                      38.2 ps               47.6 ps
   worst fanout                      14                    14
   spares                            1.55%                 1.56%
   ================================  ====================  ====================

7. Failed or unchecked
======================

- R42 failed its record check, as the derivative had no recorded row.
- The hand-off tables of the derivative are written from its release run.
- Control mutant 101 survives the release mutant run (section 4).
