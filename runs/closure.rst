===================================================
Pallene-RVS Closure Runs (R09, R10)
===================================================

1. Result
=========

Run R10 is a clean checkout of commit 04732d0, rebuilt with ``make signoff
SIGNOFF_ARGS=--record`` from an empty build folder. The sign-off command
passed, and every project check passed after it::

   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_cycles_per_pixel=16 synth_cells=63463 die_area_um2=38000 core_area_um2=37146 cell_area_um2=10911 wire_length_um=4.9443e+05 power_mw=81.853 period_ns=0.889 setup_slack_ns=0.028606 hold_slack_ns=0.00751 timed_endpoints=56886 exceptions=16 excepted_endpoints=928 max_delays_ns=0.889 pixel_rate_mpixels_per_s=70.312
   SIGNOFF PASS pallene_rvs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock was not applicable in the clean checkout, which holds no reference copy
of the locked limits to compare with; the working copy's lock check passed on
the same limits. Record was not applicable because the run wrote
runs/signoff.csv.

The table below compares R10 with run R08 by class.

.. table:: Table 1. R08 and R10 by class

   ============================  ==========================  ==========================
   Class                         R08 (commit 20ef7a5)        R10 (commit 04732d0)
   ============================  ==========================  ==========================
   setup, SS, both modes         +30.9 ps                    +28.6 ps
   hold, SS                      +6.6 ps                     +10.8 ps (both modes)
   hold, FF                      +3.5 ps                     +7.5 ps (both modes)
   slew and capacitance          met                         met; worst slew 0.248 ns
                                                             (limit 0.32 ns)
   lane and broadcast fanout     20 sinks at 2 flops (fail)  15 sinks at worst (6 flops)
   static drop VDD / VSS         1.82% / 2.78%               1.80% / 2.72%
   placed cells                  71,197                      70,726
   utilization, start / routed   53.95% / 56.1%              53.57% / 55.9%
   SLVT share                    11.48%                      14.01%
   lane stage spread             61.0 ps                     86.6 ps (limit 133 ps)
   die                           238.140 x 159.570 um        238.140 x 159.570 um
   power at TT (workload)        82.0 mW                     81.9 mW (estimate)
   ============================  ==========================  ==========================

2. Flop fanout
==============

In R08 the accept bit of lanes 0 and 2 (``score_accept_q``) drove 20 sinks
after routing. These lanes lead a pair at the selector's first merge. Their
accept bit enters the compare and also gates each of the 50 score, u and bin
bits where the lane's candidate ranks second, and synthesis had put the bit
straight into 16 AO32 gates. The RTL now holds six copies in those lanes
(commit dc84ef2). Copy 0 feeds the compare and the valid bits, and each other
copy gates one group of up to 10 bits. Every copy is a scan flop in a chain.
In R10 the copies drive 2 to 8 sinks.

No lane or broadcast flop drives 16 sinks in R10. Six drive 15, counted
through repeaters and including the scan-in pin, and are near misses::

   sinks  repeaters  flop
      15          1  g_lane[0].u_lane.config_weight_low_q[23]$_DFF_P_
      15          1  g_lane[0].u_lane.config_weight_low_q[24]$_DFF_P_
      15          1  g_lane[2].u_lane.config_k_b_q[14]$_DFF_P_
      15          2  u_broadcast.g_lane[0].b_bin_2_q[3]$_DFF_P_
      15          2  u_broadcast.g_lane[1].b_bin_2_q[3]$_DFF_P_
      15          1  u_broadcast.g_lane[2].b_bin_2_q[3]$_DFF_P_

Each is a configuration or operand copy that the RTL sized to 14 logic sinks
in the synthesized netlist (section 8 of the specification), plus the next
flop's scan input. The weight copies feed the partial products of one row's
weight product, the K_B copy feeds the radix-4 digit selects of the multiply,
and the B bin copy feeds the unfolding adders of one lane. Routing repair
added repeaters but no sinks. The next step on these would be a further copy
of each register in the RTL, which the freeze allows only if a check fails.

3. Hold
=======

Before choosing a fix, the hold ends of R08 were counted from its sign-off
timing at FF, which was +3.5 ps. Of the 170 ends under 10 ps, 162 were scan
inputs fed by the previous flop of a chain, 5 were register data inputs (lane
copies of the C peaks and the target solver's score) and 3 were data inputs of
the queue macro. No port register was among them. The scan hops are the
shortest paths of the block, and the flow had repaired them to 10 ps on
global routes, of which detailed routing took up to 6 ps at FF.

The fix is an ECO stage on the routed database (section 4), which repairs hold
to 9 ps on the extracted layout. Sign-off read 1.1 to 1.6 ps less at FF than
the stage's own extraction, and the chip-level timing needs 6 ps. Two faults
of the first attempts were found on the way:

- A hold buffer at a broadcast flop's output delayed every load of the flop,
  and took 46 ps from a multiply path (+5.6 ps left). Hold repair now leaves
  20 ps of setup on every path it touches, and setup is repaired again on
  global routes if hold repair took it below the margin (commit 0ad5655).
- The SDC measures the port budgets from the clock's arrival when it is read.
  The ECO stage read it before the extracted parasitics, and passed port
  hold at FF that sign-off read at +5.0 ps (run R09, ``s_axis_b_tdata[10]``).
  The stage now reads the parasitics first (commit 04732d0).

The worst three paths of R10 in each mode and corner are below, from the
sign-off timing. Slacks are in ps.

.. table:: Table 2. Worst paths of R10

   =====  ======  =====  ======  ===============================================  ==========================
   Mode   Corner  Check  Slack   Start and end                                    What limits it
   =====  ======  =====  ======  ===============================================  ==========================
   func   SS      setup  +28.6   lane 0 mul_high_q[3] to pred_key_q[384]          predict stage logic
   func   SS      setup  +31.0   lane 0 mul_high_q[3] to pred_key_q[377]          predict stage logic
   func   SS      setup  +31.1   lane 0 mul_high_q[3] to pred_key_q[385]          predict stage logic
   func   SS      hold   +10.8   lane 0 copy_c_mag_q[93] to mul_mag_a_q[44] SI    scan hop
   func   SS      hold   +12.0   lane 0 copy_c_mag_q[82] to mul_mag_a_q[47] SI    scan hop
   func   SS      hold   +13.6   lane 0 copy_c_mag_q[70] to mul_mag_a_q[25] SI    scan hop
   func   FF      setup  +169.7  s_axis_c_tdata[24] to input_data_q[24]           ingress input budget
   func   FF      setup  +170.4  s_axis_c_tdata[46] to input_data_q[46]           ingress input budget
   func   FF      setup  +170.6  s_axis_c_tdata[27] to input_data_q[27]           ingress input budget
   func   FF      hold   +7.5    broadcast lane 2 mag_a_2_q[0] to c_mag_q[85] SI  scan hop
   func   FF      hold   +7.6    slope 2 skid_data_q[33] to lane 2                scan hop between units
                                 pred_mismatch_q[59] SI
   func   FF      hold   +8.1    operand_coefficient_q[0] to shadow_q[146] SI     scan hop between units
   shift  SS      setup  +700.0  transfer_q[213] to shadow_q[213]                 transfer set into the
                                                                                  shadows at 100 MHz
   shift  SS      setup  +709.6  transfer_q[17] to shadow_q[17]                   same
   shift  SS      setup  +711.1  transfer_q[25] to shadow_q[25]                   same
   shift  SS      hold   +10.8   as func SS                                       scan hop
   shift  FF      setup  +802.2  transfer_q[213] to shadow_q[213]                 same as shift SS
   shift  FF      hold   +7.5    as func FF                                       scan hop
   =====  ======  =====  ======  ===============================================  ==========================

The hold ends at FF are still the scan hops, now at 7.5 to 8.1 ps, and the
margin over 6 ps is 1.5 ps. The next step would be an ECO margin of 10 ps,
at about 40 more buffers.

4. ECO stage
============

``make eco`` runs flow/eco.tcl twice on the routed database, in func and then
in shift mode. Each pass reads the layout's extracted parasitics for SS and
FF, then the mode's SDC, and counts setup and hold slack, the ends under the
9 ps hold margin and the slew, capacitance and fanout violators. Where one of
them misses, it repairs it, legalizes only the new and changed cells, strips
the wires of every net on them, routes those nets again, fills, and extracts
the result. A pass with nothing to do says so and copies its input. The shift
pass writes the final DEF and netlist, from which the GDS is streamed.

On the layout of R10 the stage found and fixed the following.

.. table:: Table 3. ECO stage on R10

   ===========================  ==============  ==============
   Figure (func pass)           Before          After
   ===========================  ==============  ==============
   setup WNS at SS              +22.2 ps        +22.2 ps
   hold WNS at SS               +8.5 ps         +11.4 ps
   hold WNS at FF               +2.9 ps         +9.1 ps
   hold ends under 9 ps, SS/FF  3 / 40          0 / 0
   slew, cap, fanout violators  0, 0, 0         0, 0, 0
   hold buffers added           --              36
   cells placed again           --              47
   nets routed again            --              86
   router violations            --              0
   ===========================  ==============  ==============

The shift pass reported "nothing to do: setup met, hold above 9 ps at SS and
FF, no slew, capacitance or fanout violator". The passes took 10.6 s and 3.7 s.

5. Other classes
================

Slew and capacitance, in both modes at SS, TT and FF, pass with the scan
enable tree repaired on global routes (commit f7d9748). The worst slew is
0.248 ns at SS against the 0.32 ns limit.

The equivalence checker proved the stitched netlist and the final netlist
after the ECO stage equal to the RTL (EQUIVALENT), with every register that
synthesis kept, the accept copies among them, found by name in the final
netlist. The planted fault in the APB address decode ends NOT-EQUIVALENT with
the changed gate as suspect. The sign-off command's own equivalence check
passed with a note that 674 of 42,165 compare points (multiply registers) rest
on 20,000 random cycles rather than a proof.

The flow's own check of the placed layout was removed, since the sign-off
command's early run on the placed DEF judges the same constraints, and its
whole run the macros and the grid.

The planned size is now about 71,000 placed cells (specification section
3.1), against the first plan's estimate of about 50,000. R10 placed 70,726.

6. Failed closing run (R09)
===========================

R09 was a clean checkout of commit 7f4d066. The sign-off command failed one
check, and the hold figure at FF was under the 6 ps that the block must keep::

   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2/min: 37734 (at least 37999)
   figures: ... setup_slack_ns=0.033997 hold_slack_ns=0.005034 ...

The floorplan still sized the core from the netlist's cell area. The accept
copies and the commit wait after a core reset had changed that area, and the
die came out at 237.276 x 159.030 um in place of the frozen 238.140 x 159.570
um. The floorplan now builds the frozen outline as given. The hold figure was
the port register ``g_slope[1].u_ingress.input_data_q[10]`` at FF, which the
ECO stage had timed at +9 ps from the SDC read before the parasitics
(section 3).

7. Extraction against sign-off
==============================

The layout flow's extraction and sign-off's differ by a few ps on the same
layout, and the cause was not found. On R10 the ECO stage's extraction, with
the platform's via resistances set on the cuts, read setup +22.2 ps at SS and
hold +9.1 ps at FF, where sign-off read +28.6 ps and +7.5 ps. The hand-off
SPEF, extracted without cut resistances, reads +25.8 ps and +8.5 ps. A trial
that gave the hand-off extraction the cut resistances too moved it further
from sign-off (+22.2 ps and +9.1 ps), so it was not kept. The flow's hold is
therefore up to 1.6 ps optimistic at FF, which the ECO margin of 9 ps covers,
and the hand-off models are 1.0 ps optimistic for hold at FF against
sign-off.

8. Not checked
==============

The SRAM timing and power rest on the kit's typical-only macro models and on
the specification's power estimates, so the figures that touch them are
estimates. Hold was not timed in chip-level flat timing, which the 6 ps
margin stands in for.
