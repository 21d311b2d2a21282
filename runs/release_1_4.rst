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
runs/pallene_rvs_sq_routed.png at commit d25a366.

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
   SIGNOFF FAIL pallene_rvs_sq (not signed off): 28 passed; failed: record

Run R43 cloned commit 2f45032 into an empty folder beside the locked limits,
with an empty build folder, and ran ``make signoff SIGNOFF_ARGS=--record``.
Both layouts were built side by side from one synthesis. The released
layout equals release 1.3.1's byte for byte and the square's equals R42's::

   PASS release checksums: 3 views equal to release 1.3.1 (commit 3776180, run R37)
   PASS gds xor: 44 layers, 44 with shapes, and 2606687 texts equal to the reference, tolerance 0 (256 s)
   release-compare-case: the moved instance fails as it should
   release-xor-case: the moved shape fails as it should: ... 1 of 44 layers differ ...: 20/0
   signoff: pallene_rvs: SIGNOFF PASS pallene_rvs: 28 passed
   signoff: pallene_rvs_1250: SIGNOFF PASS pallene_rvs_1250: 28 passed
   signoff: pallene_rvs_sq: SIGNOFF PASS pallene_rvs_sq: 28 passed

The derivative's project steps, among them::

   Verdict: EQUIVALENT (exit 0)            (final netlist against the RTL)
   PASS utilization 54.34% (target 54%, window 53.0 to 55.0%)
   PASS SLVT share 21.34% (16701 of 78246 cells, limit 35%)
   PASS flop fanout: worst 14 sinks at g_lane[0].u_lane.config_weight_high_q[40]$_DFF_P_, 0 of 9176 flops over 16
   PASS stage balance: spread 47.6 ps from score to reduce (limit 133.35 ps, 15% of 889 ps)
   PASS scan shift: 17 chains, 13793 flops, each pattern out after exactly its chain's length, 7 SRAM macros with all 512 words unchanged
   check-selftest: scan_macro_unheld fails as it should: FAIL scan shift: 1 of 7 SRAM macros changed in shift: g_slope[1].g_bank[0].u_bank.u_macro (64 words)
   PASS clock plan: 3 figures of build/signoff/pallene_rvs_sq/report.json
   PASS spares: 4 items
   check_rename: PASS pallene_rvs_sq.gds equals pallene_rvs.gds but for the name pallene_rvs_sq
   PASS lef pins: 420 signal pins, outline 194.94 x 194.94, equal to the table flow/pins_sq.tcl

The released layout's steps repeated release 1.3.1's results (latency 9
cycles, egress 44 and 45 cycles, clock gates, scan shift, the eight planted
RTL faults, 16 views with 19 bad views failing, pins equal to release
1.2.1's LEF). The derivative's 12 views read back, its 19 bad views and 4
renamed bad views failed, and a moved pin failed its table. make exited 0
after 223 minutes. The RTL-only steps (latency, clock gates, four-state
and random starts, planted RTL faults) ran once, as both layouts share the
RTL and the netlist.

Run R44 ran ``signoff run signoff/NAME.toml --release`` of all three
configurations on R43's build, each with its own --out, the square and the
1.25 GHz grade side by side and then the 1.125 GHz grade::

   SIGNOFF PASS pallene_rvs_sq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pallene_rvs_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pallene_rvs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each release run caught 30 of 30 mutants and 18 of 20 control mutants
(90.0%), with survivors 98 and 101 (section 4), and its record check
passed on every recorded figure.

6. Figures
==========

The table compares the derivative with the released block at 1.125 GHz,
both from run R43.

.. table:: Table 3. Released block and derivative at 1.125 GHz

   ================================  ====================  ====================
   Figure                            pallene_rvs           pallene_rvs_sq
   ================================  ====================  ====================
   die                               238.14 x 159.57 um    194.94 x 194.94 um
   setup at SS, func                 +48.6 ps              +54.0 ps
   setup at SS, shift                +591.1 ps             +594.3 ps
   hold at SS, FF                    +13.0, +9.8 ps        +13.8, +9.6 ps
   clock skew at SS                  39.7 ps               30.5 ps
   insertion at SS (mean)            298 ps                306 ps
   port registers from the mean      15.7 ps               9.4 ps
   static drop, VDD and VSS          1.04%, 1.52%          1.60%, 0.90%
   power at TT                       45.5 mW               45.7 mW
   placed cells                      79,034                78,246
   utilization                       54.37%                54.34%
   SLVT share                        20.38%                21.34%
   stage spread                      38.2 ps               47.6 ps
   worst fanout                      14                    14
   spares                            1.55%                 1.56%
   ================================  ====================  ====================

The square's worst VDD drop lies at the queue macro in the north-east
corner (185.5, 183.0 um), beyond the last row and column of VDD bumps at
160 um; the released block's worst VSS drop lies at the same macro.

7. Failed or unchecked
======================

- R42 failed its record check, as the derivative had no recorded row.
- Control mutant 101 survives the release mutant runs (section 4); the
  probe that caught it was refused by the sign-off command's design check
  and was not kept.
- Shift power was not estimated for the derivative.
- The derivative's layout was built at 800 ps like the released one and
  signed off at 889 ps only, so its setup margin is wider than its grade
  needs; a layout built at 889 ps was not tried.
- Nothing else failed. ``.ci/run`` on a clean clone of the release commit
  9040d6a, with an empty HOME and nothing else running, passed in 968 s
  (16.1 minutes; release 1.3.1's took 1,654 s). Its test-equiv ended
  NOT-EQUIVALENT (exit 1) on the register fault, and the early runs of the
  three configurations each ended SIGNOFF PARTIAL with 5 passed and the rest
  not run, as an early run does.
