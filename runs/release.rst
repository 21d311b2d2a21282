=============================
Pallene-RVS Release Run (R11)
=============================

1. Result
=========

Release 1.0 is the layout of run R10, a clean checkout of commit 04732d0
rebuilt from an empty build folder with ``make signoff``, in which the
sign-off command passed and every project check passed (run record Closure
Runs). Run R11 then ran the sign-off command with its release bars on the same
checkout and build, with runs/signoff.csv as R10 wrote it and the pending list
empty::

   signoff run signoff/pallene_rvs.toml --release --out build/signoff/release

   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_pixel=16 synth_cells=63463 die_area_um2=38000 core_area_um2=37146 cell_area_um2=10911 wire_length_um=4.9443e+05 power_mw=81.853 period_ns=0.889 setup_slack_ns=0.028606 hold_slack_ns=0.00751 timed_endpoints=56886 exceptions=16 excepted_endpoints=928 max_delays_ns=0.889 pixel_rate_mpixels_per_s=70.312
   SIGNOFF PASS pallene_rvs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock was not applicable because the clean checkout holds no reference copy of
the locked limits; the working copy's lock check passed on the same limits.
The run took about 16 minutes. Its figures equal R10's, and record passed
against R10's runs/signoff.csv.

The hand-off views were built by ``make handoff`` in the same checkout from
the R10 layout, and every read-back check passed; ``make test-handoff`` showed
each of its 19 bad views failing with its own message (Pallene-RVS Hand-off
Views, section 7).

2. Worst paths
==============

The worst paths of R11 at SS and FF in each mode are below, in ps. They are
the same as R10's.

.. table:: Table 1. Worst paths of R11

   =====  ======  =====  ======  ==================================================
   Mode   Corner  Check  Slack   Start and end
   =====  ======  =====  ======  ==================================================
   func   SS      setup  +28.6   lane 0 mul_high_q[3] to pred_key_q[384]
   func   SS      hold   +10.8   lane 0 copy_c_mag_q[93] to mul_mag_a_q[44] SI
   func   FF      setup  +169.7  s_axis_c_tdata[24] to slope 2 input_data_q[24]
   func   FF      hold   +7.5    broadcast lane 2 mag_a_2_q[0] to c_mag_q[85] SI
   shift  SS      setup  +700.0  transfer_q[213] to shadow_q[213]
   shift  SS      hold   +10.8   lane 0 copy_c_mag_q[93] to mul_mag_a_q[44] SI
   shift  FF      setup  +802.2  transfer_q[213] to shadow_q[213]
   shift  FF      hold   +7.5    broadcast lane 2 mag_a_2_q[0] to c_mag_q[85] SI
   =====  ======  =====  ======  ==================================================

The setup paths at SS end in the lane's predict stage, the hold paths are scan
hops from one flop to the next flop's scan input, and the FF setup paths are
the ingress input budget.
