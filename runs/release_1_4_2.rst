================================
Pallene-RVS Release 1.4.2 Record
================================

Release 1.4.2 mends the two project steps that failed on release 1.4.1's
layouts in run R47: the square derivative's clock skew and the check of the
released block's written functional constraints at FF. The RTL and the
constraints are unchanged. The ECO stage and the hand-off constraint writer
change, so both layouts are rebuilt from the ECO stage on and all three
configurations are signed off again. Runs R49 and R50 are listed in the
Pallene-RVS Runs.

1. Clock skew of the derivative
===============================

The derivative's clock plan allows 40 ps of skew among the registers at SS
(specification, section 18.5). Run R47 read 42.0 ps::

   [fail] skew: 42.0 ps (at most 40 ps, clock_skew_ns)
   FAIL clock plan: 1 of 3 figures over (skew) in build/signoff/pallene_rvs_sq/report.json

The layout's own figure after the clock tree was 29.1 ps, on placement
estimates with the clock wires counted as M5. R47's routed layout was timed
again with the sign-off command's extractor, each register at the mean of
its early and late arrival as the plan counts it. That gave 42.1 ps, from
g_lane[1].u_lane.sel_weighted_q[0] at 301.7 ps to
g_slope[1].u_ingress.write_target_q at 343.8 ps. Against the tree's own
estimate, every register arrived 16.2 ps earlier on average, but the 280
write registers of the three ingress units moved by less than 6 ps. The
latest of them sit behind slope 1's write clock gate, whose trunk net
clknet_0__015443_ (150 um, nine leaf buffers) extracted at 23.6 fF against
an estimate of 18.7 fF. The median clock net extracts at 0.77 of its
estimate. The slower trunk slew (52.4 ps at the leaf input) made the leaf
buffer clkbuf_leaf_1__015443_ (BUFx8, 17 registers) take 60.9 ps. The
released block's skew in R47 was 39.4 ps, 0.6 ps inside its plan. Its
latest registers, g_slope[1].u_ingress.g_slot[3].value_q, sit behind one of
slope 1's slot clock gates. Their trunk was not compared with its estimate.

The functional pass of the ECO stage now balances the tree on the routed
extraction before it repairs timing (commit 41d3b34). While the skew at SS
exceeds 34 ps, it swaps one clock buffer above the latest registers to the
next faster threshold voltage (R to L to SL), trying first the buffer whose
registers are most wholly late. A swap stays only if it cuts the lateness
beyond the aim and moves no register below the earliest. The cell keeps its
footprint and pins, so it stays in place and its wires are not routed again.
The aim is 34 ps because the layout's extraction has read the skew 1.8 ps
(square) and 3.4 ps (released) below sign-off's. In run R49 each layout
needed one swap (build/flow*/reports/eco_func_clock.rpt)::

   pallene_rvs:    clkbuf_0__015462_      BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_L  27 of 28 registers late, skew 36.0 -> 32.2 ps
   pallene_rvs_sq: clkbuf_leaf_1__015443_ BUFx8_ASAP7_75t_R   -> BUFx8_ASAP7_75t_L    17 of 17 registers late, skew 40.2 -> 33.5 ps

The layout stages before the ECO are unchanged, and the ECO placed the same
771 and 1,061 hold buffers as in R47.

2. Hand-off constraints at FF
=============================

make test-handoff failed in run R47 at FF at both grades::

   check_sdc: worst setup slack 134.240 ps, 136.248 from the source constraints
   check_sdc: FAIL worst setup slack differs from the source constraints'

The source constraints time each port against a reference register near
the tree's mean arrival, and the timer gives each port path back the
pessimism of the clock path that its register shares with the reference
(common path pessimism removal). The written constraints turn each budget
into a plain delay at the port, which carries no such credit. The TREADY
path from u_core_reset.second_q to s_axis_c_tready, new in release 1.4.1,
had 141.230 ps of slack in the source constraints with a credit of 6.990 ps
(the tree shared up to clkbuf_1_0__f_clk_core), so it fell to 134.240 ps,
below the block's worst path. The port register paths lost up to 17.8 ps in
the same way, but none had been within its credit of the worst slack.

Each written delay now moves by the reference's arrival as before and then
gives back the smallest credit among the timer's paths of its port (commit
fb6b88b). The constraints stay never looser than the source and equal it
at the paths with that credit. The figures file of each view lists the
credits, which are 6.990 ps for the three TREADY outputs at FF.

.. table:: Table 1. Written func constraints against the source, released block

   ================================  ========================  ========================
   Item                              Run R47                   Run R49
   ================================  ========================  ========================
   worst setup at FF, 1.25 GHz       134.240 against 136.248   136.374 against 136.375
   worst setup at FF, 1.125 GHz      2.0 ps below the source   167.374 against 167.375
   largest port loss, every view     24.7 ps (SS), 17.8 (FF)   0.001 ps
   bad views run                     none                      all, each failing
   ================================  ========================  ========================

The written delays are rounded to 0.001 ps, which gives the 0.001 ps above.
In the derivative's SS views one port stays below the source: apb_pslverr
by 0.90 ps (setup) and 4.70 ps (hold). Its two registers, the APB error and
ready flops, share different lengths of the APB tree with the reference, and
the port's delay takes the smaller credit.

3. Runs
=======

Run R49 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=5`` in a clean
checkout of commit fb6b88b with an empty build folder. A first call with the
default of 7 jobs for each sign-off run was stopped after the layouts: the
kernel's out-of-memory killer ended the 1.125 GHz run's main process (7.4
GB) while both grades ran beside the final netlist's proof and the
mutant benches compiled. The second call reused the layouts of the first,
which the content stamps left standing, and used at most 31.5 GB. make
exited 0 after 124.5 minutes. Run R50 is the sign-off command's release
runs of the three configurations on R49's build, each in a folder of its
own.

.. table:: Table 2. Runs R47 and R49

   ===============================  ==========================  ==========================
   Item                             Run R47                     Run R49
   ===============================  ==========================  ==========================
   sign-off, three configurations   SIGNOFF PASS, 28 each       SIGNOFF PASS, 28 each
   release bars                     SIGNOFF PASS, 29 each       SIGNOFF PASS, 29 each (R50)
   make signoff                     exit 2 after 128 minutes    exit 0 after 124.5 minutes
   skew at SS, released / square    39.4 / 42.0 ps              35.0 / 36.1 ps
   port registers from the mean     22.3 / 26.3 ps              18.0 / 21.4 ps
   insertion at SS                  300 / 318 ps                300.4 / 317.5 ps
   setup at SS, 1.25 / 1.125 / sq   +17.0 / +51.5 / +47.7 ps    +17.0 / +50.1 / +47.3 ps
   hold SS / FF, released           +13.0 / +9.1 ps             +13.0 / +9.1 ps
   hold SS / FF, square             +16.4 / +8.6 ps             +16.4 / +8.6 ps
   scan_en in shift, released       +4,542.5 / +31.5 / +24.2    +4,541.1 / +30.1 / +24.6
   scan_en in shift, square         +3,860.4 / +36.6 / +27.5    +3,860.4 / +36.1 / +28.2
   ===============================  ==========================  ==========================

scan_en's figures are its setup at SS and hold at SS and FF in ps, at the
13,916 pins that it reaches. The worst macro input slacks, power, static
drop, SLVT share, utilization, fanout, stage spread, scan, spares,
equivalence and pins are those of R47 (release 1.4.1 record, Tables 1 and
3). Every project step of both layouts passed, the clock plans among them::

   [pass] skew: 35.0 ps (at most 40 ps, clock_skew_ns)
   [pass] skew: 36.1 ps (at most 40 ps, clock_skew_ns)

The hand-off views of both layouts were written and read back, their bad
views failed, and the hand-off tables of the integration notes and the
Hand-off Views of both footprints were written again from R49's views (make
handoff-tables RUN_NAME=R49).

4. Not run or not met
=====================

Run R50's release bars kept mutants at 100% of all and 90.0% of control,
with survivors 98 and 101 as in release 1.4.1. ``.ci/run`` on a clean clone of
the release commit 74d20da, with an empty HOME and nothing else running,
passed in 892 s (14.9 minutes).

- The layout's extraction reads the clock skew 1.8 to 3.4 ps below
  sign-off's. The ECO's aim of 34 ps covers that difference, which was
  measured on two layouts only.
- The written SDC gives each port the smallest credit of its paths. A port
  whose paths share different lengths of the tree with the reference can
  only lose slack against the source (apb_pslverr in the derivative, 4.70
  ps of hold at SS). The check allows that within the reference's
  early-to-late spread.
- Shift power was not estimated again.
- The open items of release 1.4.1 that this release does not touch stand as
  listed in the README.
