=================================
Pallene-RVS Release 1.1 Runs
=================================

1. Result
=========

Release 1.1 is the layout of run R15, a clean checkout of commit 04040e4
placed beside the locked limits and rebuilt from an empty build folder with
``make signoff SIGNOFF_ARGS=--record``. The sign-off command passed, and every
project check passed after it. Run R16 then ran the sign-off command with its
release bars on the same checkout and build, with runs/signoff.csv as R15
wrote it and the pending list empty.

The summary lines of R15 are given below::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 363 s
   PASS  power        4 of 4 items passed, 544 s
   PASS  mutants      2 of 2 items passed, 588 s
   PASS  ir           2 of 2 items passed, 674 s
   PASS  clocks       16 of 16 items passed, 866 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_pixel=16 synth_cells=64607 die_area_um2=38000 core_area_um2=37146 cell_area_um2=11179 wire_length_um=4.9576e+05 power_mw=44.396 period_ns=0.889 setup_slack_ns=0.026992 hold_slack_ns=0.007354 timed_endpoints=56974 exceptions=16 excepted_endpoints=928 max_delays_ns=0.889 pixel_rate_mpixels_per_s=70.312
   SIGNOFF PASS pallene_rvs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project checks that ``make signoff`` ran after it printed::

   Verdict: EQUIVALENT (exit 0)
   PASS utilization 53.99% (target 54%, window 53.0 to 55.0%)
   PASS floorplan and scan targets: 9 items
   PASS SLVT share 11.93% (8706 of 72960 cells, limit 35%)
   PASS flop fanout: worst 16 sinks at g_lane[1].u_lane.config_weight_low_q[8]$_DFF_P_, 0 of 8888 flops over 16
   PASS stage balance: spread 61.5 ps from score to reduce (limit 133.35 ps, 15% of 889 ps)
   PASS read-to-score latency: 9 cycles for every pixel (limit 14)
   PASS clock gates: 41 gates, 2 commit loads, 4 frames, 512 result words, 4 one-cycle resets
   PASS scan shift: 17 chains, 13432 flops, each pattern out after exactly its chain's length
   xcheck: BENCH PASS
   PASS random start: 8 seeds
   random-start-sim: seed 1 BENCH PASS (and seeds 2 to 8)

The mutant check of R15 counted the clock-gate testbench as an extra bench and
gave 100% of all and of control mutants. The whole ``make signoff`` took
about 35 minutes, of which the sign-off command took 14.

R16 printed::

   signoff run signoff/pallene_rvs.toml --release --out build/signoff/release

   PASS  lock         3 of 3 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 108 s
   PASS  mutants      2 of 2 items passed, 368 s
           note: survivor 7 (all): rtl/pallene_rvs.sv:264: u_loader.read_enable stuck at 1 ...
           note: survivor 98 (control): rtl/pallene_lane.sv:304: ... 'pred_active_q <= 1'b0;', in the logic of g_lane[1].u_lane.pred_active_q
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_pixel=16 synth_cells=64607 die_area_um2=38000 core_area_um2=37146 cell_area_um2=11179 wire_length_um=4.9576e+05 power_mw=44.396 period_ns=0.889 setup_slack_ns=0.026992 hold_slack_ns=0.007354 timed_endpoints=56974 exceptions=16 excepted_endpoints=928 max_delays_ns=0.889 pixel_rate_mpixels_per_s=70.312
   SIGNOFF PASS pallene_rvs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the sign-off command counts the locked testbench alone in its
coverage and mutant checks. R16's scores are 96.7% of all mutants (29 of 30,
the survivor being bank C1's read enable held at 1, as in release 1.0) and
90.0% of control mutants (18 of 20, against 100% in release 1.0). Both pass
the sign-off bars of 26 of 30 and 14 of 20. The control survivors are lane
2's multiply gate enable held at 1 and a lost reset of lane 1's predict
valid bit, which no output of the locked testbench shows and which the
sign-off command's own proof left undecided at eight cycles. The clock-gate
testbench catches all three survivors. The release 1.1 target of control
mutants at or above release 1.0's is therefore missed at the release bars,
and stays listed in the README.

2. Worst paths
==============

The worst three setup and hold paths of R15 in each mode at SS and FF are
given below, from the sign-off command's timing reports. The worst hold
paths came out the same in both modes, so they are listed once.

.. table:: Table 1. Worst setup paths

   =====  ======  ========  ============================================  ============================================
   Mode   Corner  Slack     Startpoint                                    Endpoint
   =====  ======  ========  ============================================  ============================================
   func   SS      +27.0 ps  g_lane[3].u_lane.mul_low_q[13]                g_lane[3].u_lane.pred_key_q[202]
   func   SS      +27.3 ps  g_lane[3].u_lane.mul_low_q[13]                g_lane[3].u_lane.pred_key_q[200]
   func   SS      +28.9 ps  g_lane[3].u_lane.mul_low_q[13]                g_lane[3].u_lane.pred_key_q[201]
   func   FF      +167.8    s_axis_b_tdata[2]                             g_slope[1].u_ingress.input_data_q[2]
   func   FF      +168.3    s_axis_b_tdata[27]                            g_slope[1].u_ingress.input_data_q[27]
   func   FF      +168.3    s_axis_b_tdata[29]                            g_slope[1].u_ingress.input_data_q[29]
   shift  SS      +703.1    u_apb_regs.transfer_q[148]                    u_config_sync.shadow_q[148]
   shift  SS      +710.3    u_apb_regs.transfer_q[53]                     u_config_sync.shadow_q[53]
   shift  SS      +712.0    u_apb_regs.transfer_q[83]                     u_config_sync.shadow_q[83]
   shift  FF      +802.0    u_apb_regs.transfer_q[148]                    u_config_sync.shadow_q[148]
   shift  FF      +805.7    u_apb_regs.transfer_q[53]                     u_config_sync.shadow_q[53]
   shift  FF      +807.2    u_apb_regs.transfer_q[83]                     u_config_sync.shadow_q[83]
   =====  ======  ========  ============================================  ============================================

.. table:: Table 2. Worst hold paths, func and shift

   ======  ========  ============================================  ============================================
   Corner  Slack     Startpoint                                    Endpoint
   ======  ========  ============================================  ============================================
   SS      +12.6 ps  g_lane[0].u_lane.pred_mismatch_q[48]          g_slope[0].u_ingress.pixel_q[5]
   SS      +15.5 ps  g_lane[0].u_lane.pred_mismatch_q[62]          g_lane[0].u_lane.pred_mismatch_q[89]
   SS      +15.6 ps  scan_in[11]                                   g_slope[1].u_ingress.port_ready_q
   FF      +7.4 ps   g_lane[0].u_lane.pred_digit_q[20]             g_lane[0].u_lane.config_weight_high_q[24]
   FF      +7.4 ps   g_lane[3].u_lane.red_a_bin_q[12]              g_lane[3].u_lane.sel_a_bin_q[12]
   FF      +7.4 ps   u_best_two.running_q[14]                      u_broadcast.g_lane[3].a_bin_2_q[13]
   ======  ========  ============================================  ============================================

The setup paths at SS are the lane's predict stage, as in release 1.0, where
the low product feeds the carry-save sum of the three predictions. In shift
mode the worst paths are the configuration transfer, which the shift
constraints time at 10 ns. The hold paths at SS and FF are scan hops between
neighbouring flops and short datapath paths, which the ECO stage repaired to
at least 9 ps on the layout flow's extraction.

3. Against release 1.0
======================

The figures of release 1.1 are set against release 1.0 (runs R10 and R11)
below.

.. table:: Table 3. Release 1.0 and 1.1

   ===============================  ==================  ==================
   Figure                           1.0 (R10)           1.1 (R15)
   ===============================  ==================  ==================
   power at TT                      81.853 mW           44.396 mW
   setup at SS                      +28.6 ps            +27.0 ps
   hold at SS / FF                  +10.8 / +7.5 ps     +12.6 / +7.4 ps
   static drop VDD / VSS            1.80% / 2.72%       0.99% / 1.48%
   placed cells                     70,726              72,960
   cell area                        10,911 um2          11,179 um2
   utilization after routing        55.9%               56.6%
   clock latency at SS              293 ps              317 ps
   clock skew                       37.9 ps             38.1 ps
   worst lane flop fanout           15 sinks            16 sinks
   stage spread                     86.6 ps             61.5 ps
   mutants at a release             96.7% / 100%        96.7% / 90.0%
   ===============================  ==================  ==================

The clock gates of the lane stages put an integrated clock gate and a
subtree into the clock path of about 5,000 flops. The clock latency rose by
24 ps, and setup at SS fell by 1.6 ps. The static drop fell with the power.
The stage spread fell from 86.6 ps to 61.5 ps, and the worst fanout rose to
16 on three weight copies of the lanes; the causes of these two changes were
not examined. The weight copies are the same registers as in release 1.0.
The control mutant score at a release is discussed in the README's open
items.

4. Not run or not judged
========================

The lock check compared the project with the locked limits beside the
checkout. The power is at TT only. The hand-off views were built from R15
and read back, and every bad view of ``make test-handoff`` failed with its
own message (all 19).
