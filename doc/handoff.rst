==========================
Pallene-RVS Hand-off Views
==========================

1. Views
========

The block is handed to chip integration as the views below. ``make handoff``
writes them into build/handoff from the routed layout (final.def, final.gds
and final.v of the layout flow), and reads each back before the target passes
(section 6). The layout files are taken as they stand, and the target never
rebuilds them. One layout serves both speed grades, 1.25 GHz and 1.125 GHz.
The timing models and the constraints are written for func mode at each grade
(func_1250 and func_1125) and for shift mode, each at SS (0.63 V, 100 C) and
FF (0.77 V, 0 C). The sizes and figures below are those of the views written
from the layout of run R29 and read back (section 7).

.. table:: Table 1. Hand-off views

   ============================  =====================================================  ========
   File                          Content                                                Size
   ============================  =====================================================  ========
   pallene_rvs.gds               routed layout, SRAM macros as empty cells              122 MB
   pallene_rvs.lef               abstract, 238.140 x 159.570 um, 420 signal pins,       70 kB
                                 VDD and VSS on M8 and M9
   pallene_rvs.v                 netlist of the logic and the seven SRAM macros         9.8 MB
   pallene_rvs.spef              parasitics extracted from the routed DEF               114 MB
   pallene_rvs_func_1250_ss.lib  timing model, func mode at 1.25 GHz, SS                1.1 MB
   pallene_rvs_func_1250_ff.lib  timing model, func mode at 1.25 GHz, FF                1.1 MB
   pallene_rvs_func_1125_ss.lib  timing model, func mode at 1.125 GHz, SS               1.1 MB
   pallene_rvs_func_1125_ff.lib  timing model, func mode at 1.125 GHz, FF               1.1 MB
   pallene_rvs_shift_ss.lib      timing model, shift mode, SS                           1.1 MB
   pallene_rvs_shift_ff.lib      timing model, shift mode, FF                           1.1 MB
   pallene_rvs_func_1250_ss.sdc  func constraints at 1.25 GHz, budgets resolved at SS   138 kB
   pallene_rvs_func_1250_ff.sdc  func constraints at 1.25 GHz, budgets resolved at FF   138 kB
   pallene_rvs_func_1125_ss.sdc  func constraints at 1.125 GHz, budgets resolved at SS  138 kB
   pallene_rvs_func_1125_ff.sdc  func constraints at 1.125 GHz, budgets resolved at FF  138 kB
   pallene_rvs_shift_ss.sdc      shift constraints, budgets resolved at SS              137 kB
   pallene_rvs_shift_ff.sdc      shift constraints, budgets resolved at FF              137 kB
   ============================  =====================================================  ========

Each view is made as given below. Every session runs with 4 threads.

.. table:: Table 2. How each view is made

   ============  ===========================================================================
   View          Made by
   ============  ===========================================================================
   GDS           copy of the layout flow's final.gds, which streams the routed DEF with the
                 cell layouts of the three flavours
   LEF           write_abstract_lef -bloat_occupied_layers on the routed DEF
   netlist       write_verilog of the routed DEF, taps and fill left out
   SPEF          extract_parasitics in OpenROAD with the kit's extraction rules and the
                 cut resistances on the routed DEF
   Liberty       write_timing_model in one session a mode and corner, with only that
                 corner's libraries loaded, on the SPEF and the view constraints of the mode
                 (for func mode with SDC_GRADE set to the mode's grade)
   SDC           write_sdc of the source constraints timed on the SPEF at the corner, with
                 each port budget turned into a plain delay (for func mode with SDC_GRADE
                 set to the mode's grade)
   ============  ===========================================================================

2. GDS
======

The kit ships no layout for the SRAM macros, so the GDS holds them as empty
cells. The chip's GDS merge must supply the two cells below, under exactly these
names. Every other cell that the block places has its layout in the GDS.

.. table:: Table 3. Cells that the chip must merge

   ================  =========  ==========================
   Cell              Instances  Use
   ================  =========  ==========================
   fakeram7_64x256   6          peak banks, two per slope
   fakeram7_128x64   1          result queue
   ================  =========  ==========================

3. Abstract
===========

The abstract holds the 420 signal pins at their routed shapes (M4 on the west
and east edges, M5 on the south edge) and the supply pins VDD and VSS on the
block's M8 and M9 straps. M1 to M9 and the threshold-voltage layers are each
closed by one obstruction over the whole block, so the chip routes no wire
across it and joins its grid to the straps at the supply pins only.

4. Timing models
================

4.1 Sessions and constraints
----------------------------

Each model is written in a session of its own, which loads only its corner's
libraries (the SRAM macros' typical view serves both corners). A session with
both corners loaded would give the fast model the slow clock-to-output and hide
hold misses at the chip. The session reads the SPEF, propagates the clocks and
applies the view constraints of its mode, which are the source constraints
without the set_driving_cell lines. The model writer would otherwise count the
input driver into every arc, the clock pins included.

The func models hold scan_en and test_mode at 0. The functional constraints take
the grade from SDC_GRADE, which sets the clk_core period and the stream budgets
(800 ps with 520 ps at ingress and 360 ps at egress at 1.25 GHz, 889 ps with 578
and 400 ps at 1.125 GHz). Every step of a func mode, from writing its views to
reading them back, runs with SDC_GRADE set to the mode's own grade, whatever
grade the environment gives. No arc of a model depends on the clock period or
the port budgets, so the func_1250 and func_1125 models are equal but for their
library names. The two grades differ in their constraints.

The shift models hold scan_en, test_mode and the reset pins at 1, with both
clocks at 100 MHz. At the pins the shift models give the same figures as the
functional ones to within 0.1 ps, because the scan flops keep their data checks
with scan_en at 1.

4.2 Derates
-----------

The setup, hold, minimum period and pulse width checks of the models carry the
block's derates: 0.95 early and 1.05 late on every cell and net, and 0.90 and
1.10 on the SRAM macros. The clock-to-output arcs and the clock tree arcs carry
none. No arc holds the clock uncertainty. The chip therefore derates the model's
delay arcs with its own cell delay derate (0.95 and 1.05), must leave the
model's check arcs without a cell check derate, and adds its own uncertainty.
The block's paths are then derated exactly once. Every output path starts at a
flop and passes no SRAM macro, so the SRAM derate only enters the check arcs.

4.3 Figures
-----------

Every arc includes the block's own clock tree, so the figures are referred to the
clock at the block's pin. They are taken from the func_1250 models written from
the layout of run R29, with an ideal input edge and 10 fF on each output, and
hold for the func_1125 models as well. The clock-to-output ranges are given
below, early to late.

.. table:: Table 4. Clock-to-output, in ps

   ===============  ========  =============  =============
   Outputs          Clock     SS             FF
   ===============  ========  =============  =============
   s_axis_x_tready  clk_core  370.0 - 438.7  209.4 - 232.7
   m_axis_tvalid    clk_core  467.2 - 526.2  252.2 - 273.7
   m_axis_tdata     clk_core  404.3 - 526.6  229.2 - 278.7
   m_axis_tlast     clk_core  469.4 - 505.6  253.4 - 267.0
   apb_prdata       clk_apb   360.1 - 430.4  195.3 - 224.3
   apb_pready       clk_apb   418.7 - 437.9  215.2 - 224.9
   apb_pslverr      clk_apb   370.2 - 397.9  199.5 - 210.4
   scan_out         both      418.6 - 527.0  239.2 - 300.3
   all 120          both      360.1 - 527.0  195.3 - 300.3
   ===============  ========  =============  =============

Setup and hold at the pins are given below as ranges over each group. A negative
setup means that the input may arrive after the clock edge at the pin, and a
negative hold that it may change before that edge.

.. table:: Table 5. Setup and hold at the pins, in ps

   =============  ========  ===============  =============  ==============  =============
   Inputs         Clock     Setup SS         Hold SS        Setup FF        Hold FF
   =============  ========  ===============  =============  ==============  =============
   s_axis_x_*     clk_core  -135.6 to -78.1  172.0 - 228.6  -83.5 to -65.5  118.2 - 134.8
   m_axis_tready  clk_core  -39.6            195.6          -36.8           122.4
   apb_*          clk_apb   -7.1 to 556.4    29.4 - 160.3   -16.4 to 237.5  34.9 - 99.4
   scan_in        both      -142.0 to 2.2    95.6 - 227.3   -88.5 to -22.7  71.8 - 131.2
   =============  ========  ===============  =============  ==============  =============

Of the 294 data inputs, 265 have checks. The 29 without are bits that the design
does not read (apb_pwdata 14, apb_paddr[1:0], apb_pstrb[3] and the top 4 tdata
bits of each slope). The reset pins, scan_en and test_mode are left out of the
comparison in section 6, since the reset pins are timed by a maximum delay only
and the test pins are held by case analysis.

The clock tree arcs of the models give the earliest and latest clock arrival at
any sink, the SRAM macros included. The mean over the registers alone is the
latency that the chip balances to. All are taken without derate, and are given
below.

.. table:: Table 6. Clock latency at the pins, in ps

   ========  ======  =============  =============  ===============
   Clock     Corner  All sinks      Register mean  Register spread
   ========  ======  =============  =============  ===============
   clk_core  SS      215.1 - 324.6  288.1          40.3
   clk_core  FF      123.6 - 185.9  163.1          34.2
   clk_apb   SS      213.2 - 236.6  224.9          13.5
   clk_apb   FF      121.4 - 138.4  128.4          11.2
   ========  ======  =============  =============  ===============

Each SRAM macro is clocked through its own clock gate, and its clock pin is
reached ahead of the registers' mean arrival. The clock pin arrivals of the
macros in func mode are given below, early to late and without derate.

.. table:: Table 7. SRAM clock pin latency in func mode, in ps

   ===================================  ===============  ===============
   SRAM macro                           SS               FF
   ===================================  ===============  ===============
   g_slope[0].g_bank[0].u_bank.u_macro  226.47 - 240.97  127.49 - 133.98
   g_slope[0].g_bank[1].u_bank.u_macro  231.15 - 249.03  128.67 - 136.40
   g_slope[1].g_bank[0].u_bank.u_macro  235.15 - 253.52  132.09 - 140.17
   g_slope[1].g_bank[1].u_bank.u_macro  239.32 - 256.71  133.97 - 141.69
   g_slope[2].g_bank[0].u_bank.u_macro  222.94 - 236.91  126.23 - 132.72
   g_slope[2].g_bank[1].u_bank.u_macro  220.20 - 233.78  123.60 - 129.73
   u_egress.u_queue.u_macro             215.06 - 227.77  127.71 - 133.60
   ===================================  ===============  ===============

The minimum period of clk_core in the models of both grades is 791.7 ps at SS
and 478.1 ps at FF, with the derates and without the uncertainty. At SS it lies
8.3 ps below the period of the 1.25 GHz grade.

5. Parasitics and constraints
=============================

The kit has one set of extraction rules, so one SPEF serves both corners and
both grades. It is extracted from the routed DEF in OpenROAD, with the kit's
rules and each cut's resistance set in the technology (17.2 ohm on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9), as the layout flow and
the sign-off command set them. For the layout of run R29 it equals the sign-off
command's SPEF of the same layout byte for byte, but for its date. Nets that the
SPEF leaves out are single-pin outputs of adder cells.

The source constraints give each port budget against a register near the mean
clock arrival of its tree. For the hand-off, each budget is written as a plain
delay at the port: the reference register's clock arrival at the corner is added
to an input delay and taken off an output delay. The late arrival serves an
input's maximum and an output's minimum, the early one the other two. The
arrival includes the source constraints' BUFx2_ASAP7_75t_R driver at the clock
pin and the derates, and the SDC keeps that driver. The reference registers
depend on the clock tree alone, so both grades share them. They are given below
with their arrivals.

.. table:: Table 8. Reference registers of the port budgets

   ========  ======  ===================================  =================
   Clock     Corner  Register                             Early - late (ps)
   ========  ======  ===================================  =================
   clk_apb   SS      u_apb_regs.g_visible[10].value_q[8]  220.27 - 260.33
   clk_core  SS      g_lane[2].u_lane.copy_c_bin_q[27]    280.01 - 331.83
   clk_apb   FF      u_apb_regs.transfer_q[123]           125.01 - 146.29
   clk_core  FF      g_lane[2].u_lane.copy_c_bin_q[6]     157.62 - 184.67
   ========  ======  ===================================  =================

For example, the ingress inputs carry 851.826 ps (520 + 331.826) as their
maximum input delay at SS in the 1.25 GHz constraints, and 909.826 ps
(578 + 331.826) in the 1.125 GHz ones. Plain delays lose the reconvergence
credit between the reference and the capturing register, so a port path's slack
can only fall, by 28.6 ps at most at SS and 17.1 ps at FF in every mode. The
worst slacks of the block are unchanged. They are given below for the written
constraints on the hand-off SPEF, with the clock uncertainty.

.. table:: Table 9. Worst slack of the written constraints, in ps

   =========  ======  ===========  ==========
   Mode       Corner  Setup        Hold
   =========  ======  ===========  ==========
   func_1250  SS      +6.92        +10.85
   func_1250  FF      +134.42      +9.91
   func_1125  SS      +37.92       +10.85
   func_1125  FF      +165.42      +9.91
   shift      SS      +607.63      +10.85
   shift      FF      +712.29      +9.91
   =========  ======  ===========  ==========

6. Checks
=========

Each view is read back as listed below, the Liberty and SDC checks in each of
the three modes at both corners, and ``make test-handoff`` shows each check
failing on a bad view, with its own message. The bad models and constraints are
made from the func_1250 views at SS, and the model labelled fast is checked
against the func_1250 views at FF.

.. table:: Table 10. Read-back checks

   =======  ============================================================  ============================================
   View     Check                                                         Bad views that must fail
   =======  ============================================================  ============================================
   GDS      one top cell, inside the die, every placed cell placed as     GDS with INVx1_ASAP7_75t_R emptied, GDS
            often as in the DEF, only the SRAM macros empty               with a peak bank left out, GDS with a
                                                                          shape beyond the die
   LEF      outline equals the die, each pin's shapes equal the DEF's,    LEF without m_axis_tvalid, LEF without
            VDD and VSS present, each on M8 and M9                        VSS, LEF with VDD on M9 alone
   netlist  links against the cell and macro LEFs, ports equal the        netlist with an unknown cell, netlist with
            LEF's signal pins, no open input, every instance and its      one inverter resized
            cell equal final.v's, taps and fill left out
   Liberty  ports equal the LEF's, clocks are clk_core and clk_apb,       SS model labelled FF, model with hold on the
            clock-to-output at all 120 outputs within 1% of the layout's  falling edge, model with 1 ns more clock
            without derate, setup and hold at every input within 1% of    tree, session with an FF library, session
            the layout's with derate, clock tree arcs within 1% of the    without derates, model written with the
            layout's latency, the session's libraries of one corner, its  input driving cell
            constraints without a driving cell and with the source's
            derates, FF clock-to-output at most 90% of SS's
   SDC      no reference pin and no measured expression left, worst       SDC with clk_core at 900 ps, SDC with a
            setup and hold slack equal the source constraints', every     budget left on its reference register, SDC
            port's slack no higher than the source's and no lower than    that measures the tree again, SDC with one
            it by more than the reference's early-to-late spread          input delay at 0, SDC with one input delay
                                                                          at 2 ns
   =======  ============================================================  ============================================

The figures that a check compares against are taken in the session that wrote
the view. Within 1% means within 1% or 1 ps, whichever is larger. For the
layout of run R29 the models of every mode met the layout within 0.80 ps
(clock-to-output) and 0.14 ps (setup and hold) at SS, and within 0.53 ps and
0.09 ps at FF.

7. Runs
=======

The views of both grades were built by ``make handoff`` from the layout of run
R29, one layout for both grades, and read back by their checks. ``make
test-handoff`` then ran on them. The hand-off runs are given below.

.. table:: Table 11. Hand-off runs

   ====  ==========================  ======================================================
   Run   Layout                      Result
   ====  ==========================  ======================================================
   R15   commit 04040e4, signed off  all 12 views built, the GDS, LEF, netlist, 4 Liberty
         (final.def, final.gds and   and 4 SDC checks passed, all 19 bad views failed,
         final.v of the checkout)    each with its own message
   R21   commit af84241, the ECO     all 12 views built and read back, all 19 bad views
         layout of release 1.2, not  failed
         signed off (slew open)
   R25   commit 2485eee, the ECO     all 12 views built, the GDS, LEF, netlist, 4 Liberty
         layout of release 1.2.1     and 4 SDC checks passed, all 19 bad views failed,
         (run R24)                   each with its own message
   R29   the layout of run R29, one  all 16 views built, the GDS, LEF, netlist, 6 Liberty
         layout for both grades      and 6 SDC checks passed, all 19 bad views failed,
                                     each with its own message
   ====  ==========================  ======================================================

For the layout of run R29, timed on the hand-off SPEF, the source constraints
and the written SDC both give a worst setup slack of +6.92 ps at SS at 1.25 GHz
and a worst hold slack of +9.91 ps at FF. The sign-off command's slack check
of the same layout at 1.25 GHz gives +6.86 ps and +9.92 ps.

In run R25, at the one grade of that time (889 ps), the hand-off SPEF gave a
worst setup slack of +33.60 ps at SS and a worst hold slack of +9.26 ps at FF,
against sign-off's +33.55 ps and +9.29 ps on the same layout. Up to release
1.2 the views read setup at SS about 5 ps below sign-off (+28.8 ps against
+33.8 ps in run R21). One path timed on both extractions, stage by stage
(``make handoff-path``, at 1.25 GHz unless PATH_GRADE names 1125), showed two
causes. The hand-off SPEF had no via resistance, because the script set it with
set_layer_rc, which the extractor does not read, and it was extracted by the
layout tool, whose extractor wrote 9% more capacitance over all nets than
OpenROAD's with the same rules and cut resistances. Both were mended
(commit 2485eee). On the path from g_lane[3].u_lane.pred_key_q[89] to
red_key_q[23], the worst of the hand-off SPEF in run R25, the two SPEFs gave
the same slack, +33.60 ps, at every stage.
