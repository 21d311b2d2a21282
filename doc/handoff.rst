==========================
Pallene-RVS Hand-off Views
==========================

1. Views
========

The block is handed to chip integration as the views below. ``make handoff``
writes them into build/handoff from the release layout (final.def,
final.gds and final.v of the functional ECO on the base), and reads each back before the
target passes (section 6). The layout files are taken as they stand, and the
target never rebuilds them. The timing models and the constraints are written
for the func and shift modes, each at SS (0.63 V, 100 C) and FF (0.77 V, 0 C).
The sizes and figures below are those of run R21 (section 7), whose views
were written from the layout of release 1.2 and read back.

.. table:: Table 1. Hand-off views

   ==========================  ====================================================  ========
   File                        Content                                               Size
   ==========================  ====================================================  ========
   pallene_rvs.gds             routed layout, SRAM macros as empty cells             120 MB
   pallene_rvs.lef             abstract, 238.140 x 159.570 um, 420 signal pins,      70 kB
                               VDD and VSS on M8 and M9
   pallene_rvs.v               netlist of the logic and the seven SRAM macros        9.6 MB
   pallene_rvs.spef            parasitics extracted from the routed DEF              69 MB
   pallene_rvs_func_ss.lib     timing model, func mode, SS                           1.1 MB
   pallene_rvs_func_ff.lib     timing model, func mode, FF                           1.1 MB
   pallene_rvs_shift_ss.lib    timing model, shift mode, SS                          1.1 MB
   pallene_rvs_shift_ff.lib    timing model, shift mode, FF                          1.1 MB
   pallene_rvs_func_ss.sdc     func constraints, budgets resolved at SS              138 kB
   pallene_rvs_func_ff.sdc     func constraints, budgets resolved at FF              138 kB
   pallene_rvs_shift_ss.sdc    shift constraints, budgets resolved at SS             137 kB
   pallene_rvs_shift_ff.sdc    shift constraints, budgets resolved at FF             137 kB
   ==========================  ====================================================  ========

Each view is made as given below. Every session runs with 4 threads.

.. table:: Table 2. How each view is made

   ============  ===========================================================================
   View          Made by
   ============  ===========================================================================
   GDS           copy of the layout flow's final.gds, which streams the routed DEF with the
                 cell layouts of the three flavours
   LEF           write_abstract_lef -bloat_occupied_layers on the routed DEF
   netlist       write_verilog of the routed DEF, taps and fill left out
   SPEF          extract_parasitics with the kit's extraction rules on the routed DEF
   Liberty       write_timing_model in one session a mode and corner, with only that
                 corner's libraries loaded, on the SPEF and the view constraints of the mode
   SDC           write_sdc of the source constraints timed on the SPEF at the corner, with
                 each port budget turned into a plain delay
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

The func models hold scan_en and test_mode at 0. The shift models hold both at 1
and the reset pins at 1, with both clocks at 100 MHz. At the pins the shift
models give the same figures as the functional ones to within 0.1 ps, because the
scan flops keep their data checks with scan_en at 1.

4.2 Derates
-----------

The setup, hold, minimum period and pulse width checks of the models carry the
block's derates: 0.95 early and 1.05 late on every cell and net, and 0.90 and
1.10 on the SRAM macros. The clock-to-output arcs and the clock tree arcs carry
none. No arc holds the clock uncertainty. The chip therefore derates the model's
delay arcs with its own cell delay derate (0.95 and 1.05), must leave the
model's check arcs without a cell check derate, and adds its own uncertainty.
The block's paths are then derated exactly once. Every output is driven from a
flop, so the SRAM derate only enters the check arcs.

4.3 Figures
-----------

Every arc includes the block's own clock tree, so the figures are referred to the
clock at the block's pin. They are taken from the models of run R21 with an
ideal input edge and 10 fF on each output. The clock-to-output ranges are given
below, early to late.

.. table:: Table 4. Clock-to-output, in ps

   ===================  ========  =============  =============
   Outputs              Clock     SS             FF
   ===================  ========  =============  =============
   s_axis_x_tready      clk_core  372.8 - 434.6  203.1 - 227.8
   m_axis_tvalid        clk_core  458.6 - 497.6  236.0 - 251.1
   m_axis_tdata         clk_core  423.7 - 535.8  223.9 - 269.8
   m_axis_tlast         clk_core  427.6 - 460.6  225.5 - 237.8
   apb_prdata           clk_apb   335.6 - 416.2  177.2 - 211.9
   apb_pready           clk_apb   337.1 - 360.5  176.1 - 184.9
   apb_pslverr          clk_apb   349.9 - 377.1  183.9 - 195.0
   scan_out             both      411.9 - 542.4  212.4 - 299.1
   all 120              both      335.6 - 542.4  176.1 - 299.1
   ===================  ========  =============  =============

Setup and hold at the pins in run R21 are given below as ranges over each group.
A negative setup means that the input may arrive after the clock edge at the
pin, and a negative hold that it may change before that edge.

.. table:: Table 5. Setup and hold at the pins, in ps

   ===============  ========  ===============  =============  ==============  =============
   Inputs           Clock     Setup SS         Hold SS        Setup FF        Hold FF
   ===============  ========  ===============  =============  ==============  =============
   s_axis_x_*       clk_core  -116.7 to -64.2  155.0 - 203.1  -74.5 to -52.7  105.0 - 121.6
   m_axis_tready    clk_core  -7.3             198.6          -22.4           113.2
   apb_*            clk_apb   25.2 - 534.7     28.9 - 126.0   -1.4 to 241.7   33.3 - 79.8
   scan_in          both      -136.5 to 16.9   71.1 - 228.4   -77.4 to -12.3  58.1 - 121.0
   ===============  ========  ===============  =============  ==============  =============

Of the 298 data inputs, 265 have checks. The 33 without are bits that the design
does not read (apb_pwdata 14, apb_paddr[1:0], apb_pstrb[3] and the top 4 tdata
bits of each slope). The reset pins, scan_en and test_mode are left out of the
comparison in section 6, since the reset pins are timed by a maximum delay only
and the test pins are held by case analysis.

The clock tree arcs of the models give the earliest and latest clock arrival at
any sink, the SRAM macros included. The mean over the registers alone is the
latency that the chip balances to. All are taken without derate, and are given
below for run R21.

.. table:: Table 6. Clock latency at the pins, in ps

   ========  ======  ===============  =============  ============
   Clock     Corner  All sinks        Register mean  Register
                                                     spread
   ========  ======  ===============  =============  ============
   clk_core  SS      206.1 - 311.9    280.4          36.7
   clk_core  FF      114.3 - 169.8    155.2          20.5
   clk_apb   SS      183.0 - 201.8    194.2          9.6
   clk_apb   FF      103.1 - 115.1    110.1          6.6
   ========  ======  ===============  =============  ============

Each SRAM macro is clocked through its own clock gate, and its clock pin is
reached ahead of the registers' mean arrival. The clock pin arrivals of the
macros in func mode are given below, early to late and without derate.

.. table:: Table 7. SRAM clock pin latency in func mode, in ps

   ===================================  ===============  ===============
   SRAM macro                           SS               FF
   ===================================  ===============  ===============
   g_slope[0].g_bank[0].u_bank.u_macro  206.08 - 217.72  114.25 - 119.33
   g_slope[0].g_bank[1].u_bank.u_macro  228.99 - 242.31  123.42 - 129.60
   g_slope[1].g_bank[0].u_bank.u_macro  234.77 - 249.79  127.79 - 134.58
   g_slope[1].g_bank[1].u_bank.u_macro  226.89 - 241.48  122.21 - 128.74
   g_slope[2].g_bank[0].u_bank.u_macro  225.81 - 240.57  124.21 - 130.96
   g_slope[2].g_bank[1].u_bank.u_macro  229.99 - 244.87  125.44 - 132.05
   u_egress.u_queue.u_macro             213.10 - 224.78  120.62 - 125.95
   ===================================  ===============  ===============

In run R21 the minimum period of clk_core is 860.2 ps at SS and 502.9 ps at FF,
with the derates and without the uncertainty.

5. Parasitics and constraints
=============================

The kit has one set of extraction rules, so one SPEF serves both corners. It is
extracted from the routed DEF with the platform's layer and via resistances, and
with M8 and M9 at 8.4e-3 and 8.9e-3 ohm a square. Nets that the SPEF leaves out
are single-pin outputs of adder cells.

The source constraints give each port budget against a register near the mean
clock arrival of its tree. For the hand-off, each budget is written as a plain
delay at the port: the reference register's clock arrival at the corner is added
to an input delay and taken off an output delay. The late arrival serves an
input's maximum and an output's minimum, the early one the other two. The
arrival includes the source constraints' BUFx2_ASAP7_75t_R driver at the clock
pin and the derates, and the SDC keeps that driver. The reference registers and
their arrivals in run R21 are given below.

.. table:: Table 8. Reference registers of the port budgets

   ========  ======  ============================================  =================
   Clock     Corner  Register                                      Early - late (ps)
   ========  ======  ============================================  =================
   clk_core  SS      g_slope[1].u_ingress.skid_data_q[51]          274.75 - 322.54
   clk_apb   SS      u_apb_regs.g_visible[9].value_q[3]            191.05 - 222.61
   clk_core  FF      g_lane[2].u_lane.pred_key_q[358]              149.22 - 177.77
   clk_apb   FF      u_apb_regs.transfer_q[205]                    106.86 - 124.55
   ========  ======  ============================================  =================

For example, the ingress inputs carry 900.541 ps (578 + 322.541) as their
maximum input delay at SS. Plain delays lose the reconvergence credit between
the reference and the capturing register, so a port path's slack can only fall,
in run R21 by 35.2 ps at most at SS and 24.2 ps at FF. The worst slacks of the
block are unchanged.

6. Checks
=========

Each view is read back as listed below, and ``make test-handoff`` shows each
check failing on a bad view, with its own message.

.. table:: Table 9. Read-back checks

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
the view. Within 1% means within 1% or 1 ps, whichever is larger. In run R21
the models met the layout within 0.70 ps (clock-to-output) and 0.13 ps (setup
and hold).

7. Runs
=======

The views of release 1.2 were built by ``make handoff`` in run R21, a
checkout of commit af84241 with an empty build folder, from the ECO layout
that the checkout rebuilt (the layout of run R20, which is not signed off),
and read back by their checks. ``make test-handoff`` then ran in the same
checkout. The LEF was also written from the rebuilt base layout, and the two
LEF files are equal byte for byte. Both runs are given below.

.. table:: Table 10. Hand-off runs

   ====  ==========================  ======================================================
   Run   Layout                      Result
   ====  ==========================  ======================================================
   R15   commit 04040e4, signed off  all 12 views built, the GDS, LEF, netlist, 4 Liberty
         (final.def, final.gds and   and 4 SDC checks passed, all 19 bad views failed,
         final.v of the checkout)    each with its own message
   R21   commit af84241, the ECO     all 12 views built, the GDS, LEF, netlist, 4 Liberty
         layout of release 1.2, not  and 4 SDC checks passed, all 19 bad views failed,
         signed off (slew open)      each with its own message
   ====  ==========================  ======================================================

In run R21, timed on the hand-off SPEF in func mode, the source constraints and
the written SDC both give a worst setup slack of +28.8 ps at SS and a worst hold
slack of +8.9 ps at FF. Sign-off read +33.8 ps and +9.4 ps on its own
extraction of the same layout (run R21, slack and electrical checks only), so
the views are pessimistic there. In run R15 the views read +28.3 ps and
+8.3 ps against sign-off's +27.0 ps and +7.4 ps.
