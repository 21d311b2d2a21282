===============================================
Pallene-RVS Square Derivative Integration Notes
===============================================

1. Block
========

The square derivative ``pallene_rvs_sq`` is the Pallene-RVS block laid out
again in a square outline of 194.940 x 194.940 um for a second SoC. It is
built from the released block's synthesized netlist, with the same function,
ports, registers, clocks, modes and port budgets, and holds seven SRAM macros
and 76,768 placed cells in run R49. It is signed off with clk_core at 1.125 GHz
(889 ps) at SS (0.63 V, 100 C) alone, so it has no 1.25 GHz grade and no
func_1250 views. Its hand-off views carry the name ``pallene_rvs_sq``, so
that the derivative and the released ``pallene_rvs`` can sit in one library.

The derivative is described in the Pallene-RVS Specification, section 18, its
ports and registers in the Pallene-RVS Interface, and its views in the
Pallene-RVS Square Derivative Hand-off Views. The notes below give what the
chip needs around the derivative. Where the derivative is the same as the
released block, they refer to the Pallene-RVS Integration Notes.

The figures typed in these notes come from run R49, the whole sign-off run
of release 1.4.2 (commit fb6b88b). The tables of sections 4.2 and 9 are
written from that run's views by ``make LAYOUT=pallene_rvs_sq
handoff-tables``.

2. Outline and pins
===================

2.1 Outline
-----------

The block is a square with its origin at the lower left corner, and its die
area equals the released block's within 0.01%. The outline is given below.

.. table:: Table 1. Outline

   ======================  ====================================
   Item                    Value
   ======================  ====================================
   die                     194.940 x 194.940 um
   die area                38,001.6 um2
   core box                (1.08, 1.08) to (193.86, 193.86) um
   core area               37,164.1 um2
   rows                    714 of 0.27 um, 3,570 sites of
                           0.054 um
   signal layers           M1 to M7
   supply strap layers     M8 and M9
   ======================  ====================================

As for the released block, the abstract closes M1 to M9 over the whole area,
so the chip routes no wire across the block (Pallene-RVS Integration Notes,
section 2.1). The SRAM macros stand against the north edge (section 7).

2.2 Pins
--------

Every pin keeps the edge, layer, shape and place in the edge order that it
has in the released block (Pallene-RVS Integration Notes, section 2.2), and
no pin lies on the north edge. Its position along the edge is the released
position scaled by the ratio of the edge lengths, 0.8186 on the south edge
and 1.2216 on the west and east edges, and snapped to the pin layer's track
(Pallene-RVS Specification, section 18.2). The groups are given below with
their positions along the edge (y on the west and east edges, x on the south
edge), as the derivative's frozen pin table gives them.

.. table:: Table 2. Pins by edge

   =====  =====  ======================================  ====  ==================
   Edge   Layer  Pins                                    Bits  Position (um)
   =====  =====  ======================================  ====  ==================
   west   M4     s_axis_c_* (tdata, tkeep, tlast,        76    2.460 to 63.708
                 tready, tuser, tvalid)
   west   M4     s_axis_b_*                              76    66.300 to 128.652
   west   M4     s_axis_a_*                              76    131.244 to 147.660
   east   M4     m_axis_tready, m_axis_tlast,            67    160.476 to 178.524
                 m_axis_tvalid, m_axis_tdata
   south  M5     apb_paddr, apb_pwdata, apb_pstrb        48    1.644 to 123.132
   south  M5     apb_prdata, apb_pready, apb_penable,    37    111.900 to 122.076
                 apb_psel, apb_pwrite, apb_pslverr
   south  M5     rst_apb_n, test_mode, rst_core_n        3     110.556 to 110.796
   south  M5     scan_out[16:0]                          17    84.732 to 114.492
   south  M5     clk_apb                                 1     98.412
   south  M5     clk_core                                1     95.868
   south  M5     scan_en                                 1     7.884
   south  M5     scan_in[16:0], spread along the edge    17    3.276 to 193.500
   =====  =====  ======================================  ====  ==================

There are 228 pins on the west edge, 67 on the east edge and 125 on the south
edge, as in the released block. The pin check found every one of the 420
signal pins of run R49's hand-off LEF equal to the frozen table. The clock
pins lie 21.3 um (clk_core) and 21.8 um (clk_apb) west of their released
positions. The footprint is not pin compatible with the released block, so
the chip places the derivative by its own abstract.

3. Supplies
===========

3.1 Supply pins
---------------

The supply pins are the block's M8 and M9 straps, 1.6 um wide, which the
chip's grid joins from above. The grid keeps the layers, widths, pitches and
offsets of the released block over the square core, and its straps are given
below.

.. table:: Table 3. Supply pins

   ====  =====  ==========  ====================================  ======
   Pin   Layer  Direction   Strap centres (um)                    Straps
   ====  =====  ==========  ====================================  ======
   VDD   M9     vertical    x = 9.28 + 12.5 k, to 184.28          15
   VDD   M8     horizontal  y = 9.28 + 12.5 k, to 184.28          15
   VSS   M9     vertical    x = 6.08 + 12.5 k, to 193.58          16
   VSS   M8     horizontal  y = 6.08 + 12.5 k, to 193.58          16
   ====  =====  ==========  ====================================  ======

The block has one supply, 0.7 V nominal. Its power at TT on the sustained
workload of the testbench is 45.4 mW in run R49, within the specification's
limit of 65 mW. It is split as given below. The figures rest on SRAM models
for the typical corner only, so all are estimates.

.. table:: Table 4. Power at TT, run R49

   ======================================  =======  ==========================================
   Part                                    mW       Basis
   ======================================  =======  ==========================================
   standard cells                          19.783   Liberty views and the workload's activity
   SRAM macros, their Liberty models       2.634    the models' charge at the clock pin on each
                                                    edge, with leakage (0.902)
   SRAM macros, specification's estimates  23.000   3.5 mW per bank, 2 mW for the queue
   total, as sign-off counts it            45.417
   ======================================  =======  ==========================================

Sign-off counts each macro twice, by its model and by the specification's
estimate, as for the released block. A chip that budgets the macros from its
own SRAM data must treat the two macro rows as the Pallene-RVS Integration
Notes, section 3.1, describe.

3.2 Modelled bump feed
----------------------

The static drop is analysed with feed points that model the chip's bumps, as
given below. The released bump lattice is tiled over the whole outline and
centred on it (Pallene-RVS Specification, section 18.3). The points are
written from the routed M9 straps before each whole sign-off run.

.. table:: Table 5. Modelled bumps

   ====================  =====================================================
   Item                  Value
   ====================  =====================================================
   bump                  16 um square, 50 um pitch per rail
   VDD array             16 bumps, 4 by 4, the first centred on the VDD strap
                         nearest x = 10 um, at y = 10 um
   VSS array             16 bumps, 4 by 4, offset 25 um in x and y from the
                         VDD array
   feed points           5 a bump, 4 um apart along each M9 strap of the bump's
                         net beneath it, 0.5 um inside the strap's ends
   ====================  =====================================================

The released block's phase, with the first VDD bump at 25 um, would leave VSS
only 9 bumps in the square. The block holds its static drop within the
specification's 3% per rail (21 mV at 0.7 V), measured from these bumps, and
the figures of the release layout are given in section 9. In run R49 the
worst drop lay on VDD at the queue macro in the north-east corner, 26 um east
and 23 um north of the nearest VDD bump. This is the block's share of the
chip's drop, and the chip's package, bumps and grid above the block must be
budgeted on top of it. A chip whose bumps differ from the model must run the
analysis again with its own.

4. Clocks
=========

4.1 Clocks and modes
--------------------

The clocks and modes are those of the released block at the 1.125 GHz grade
(Pallene-RVS Integration Notes, section 4.1, Table 5). In func mode clk_core
runs at 1.125 GHz (889 ps) and clk_apb at 200 MHz (5 ns). In shift mode both
run at 100 MHz (10 ns). No view and no sign-off run times the derivative at
1.25 GHz, so the chip must not clock it faster than 889 ps.

4.2 Latency
-----------

Each clock drives one tree from its pin, and the chip must balance its own
tree to the register mean, as for the released block. The SRAM macros' clock
gates open only when their macro is read or written, and during scan shift.

.. generated by scripts/handoff_tables.py: integration-latency

The latency below is the clock's arrival from the block's pin for an ideal edge
and without derate, as the hand-off views of run R49 give it, equal at 1.125
GHz. Registers gives the earliest and the latest arrival at the registers, and
the mean and spread are those of their arrivals midway between early and late.
All sinks includes the SRAM macros' clock pins, and the timing models' clock
tree arcs lie within 0.07 ps of that range.

.. table:: Table 6. Clock latency from the pin, in ps

   ========  ======  =============  =============  ===============  =============
   Clock     Corner  Registers      Register mean  Register spread  All sinks
   ========  ======  =============  =============  ===============  =============
   clk_core  SS      278.4 - 330.5  302.1          36.1             236.0 - 330.5
   clk_core  FF      152.1 - 194.5  169.8          35.2             127.1 - 194.5
   clk_apb   SS      159.2 - 176.7  168.4          6.7              159.2 - 176.7
   clk_apb   FF      87.7 - 101.4   95.1           9.4              87.7 - 101.4
   ========  ======  =============  =============  ===============  =============

Each SRAM macro is clocked through its own clock gate beside its clock pin, and
the pin is reached 30.2 to 58.7 ps ahead of the register mean at SS. The clock
pin arrivals of the macros in func mode are given below, early to late and
without derate.

.. table:: Table 7. SRAM clock pin latency in func mode, in ps

   ===================================  ===============  ===============
   SRAM macro                           SS               FF
   ===================================  ===============  ===============
   g_slope[0].g_bank[0].u_bank.u_macro  252.98 - 265.84  136.51 - 142.72
   g_slope[0].g_bank[1].u_bank.u_macro  237.55 - 250.42  127.11 - 133.19
   g_slope[1].g_bank[0].u_bank.u_macro  260.63 - 274.94  145.38 - 152.33
   g_slope[1].g_bank[1].u_bank.u_macro  249.67 - 262.95  136.57 - 142.58
   g_slope[2].g_bank[0].u_bank.u_macro  247.08 - 261.71  137.50 - 144.32
   g_slope[2].g_bank[1].u_bank.u_macro  235.99 - 250.69  131.02 - 137.82
   u_egress.u_queue.u_macro             264.73 - 279.05  145.36 - 152.15
   ===================================  ===============  ===============

The clock arrival at the port registers, as the port budgets count it, is given
in the Pallene-RVS Square Derivative Hand-off Views, section 5.

.. end of generated block: integration-latency

The tree keeps the plan of the Pallene-RVS Specification, section 18.5. It is
given below as sign-off measures it, with the constraints' driver at the
clock pin and the derates, so its arrivals lie above the ideal latency of
Table 6.

.. table:: Table 8. Clock tree against the plan, run R49

   ======================================  =================  ========  ============
   Item                                    Specification's    SS        FF
                                           plan at SS
   ======================================  =================  ========  ============
   clk_core skew among the registers       40 ps              36.1 ps   not reported
   clk_core mean arrival at the registers  330 ps             318 ps    177 ps
   clk_core port registers from the mean   30 ps              21.4 ps   not reported
   clk_apb mean arrival at the registers   not planned        178 ps    99 ps
   ======================================  =================  ========  ============

The skew is held by the ECO stage, which swaps clock buffers above the
latest registers to a faster threshold voltage after routing (Pallene-RVS
Specification, section 10). In run R49 it swapped one leaf buffer of the
ingress write registers, and the skew fell from 42.0 ps in release 1.4.1 to
36.1 ps. The mean arrival of clk_core lies 12 ps inside the plan, which
allowed 10 ps more than the released block's 320 ps for the clock pin's move
and the square's height. The port registers' offsets at each corner, as the
port budgets count them, are given in the Pallene-RVS Square Derivative
Hand-off Views, section 5.

4.3 Port budgets
----------------

The port budgets, the input driver and the output load are those of the
released block at 1.125 GHz (Pallene-RVS Integration Notes, section 4.3,
Table 8). They give 578 ps to the ingress inputs and 400 ps to the egress
outputs, counted from the clock at the block's registers near the mean
arrival. The reset pins are bounded only by a maximum delay of 889 ps to
their first flops, with no hold check. The hand-off SDC gives the budgets as
plain delays at the pins, one file for each mode and corner. The figures for
each corner, and the clock-to-output of m_axis_tvalid and m_axis_tdata, are
given in the Pallene-RVS Square Derivative Hand-off Views, sections 4.3 and 5.

5. Resets
=========

The reset pins, their synchronizers, the times they must be held low and the
sequence are those of the released block (Pallene-RVS Integration Notes,
section 5, Table 9).

6. Scan and test
================

The derivative has the released block's 17 chains and 13,794 scan flops, the
72 spare flops among them, on scan_in and scan_out bits of the same index.
The chains are stitched by location on the derivative's own placement, by the
method of the Pallene-RVS Integration Notes, section 6. The chains of run
R49's layout are given below.

.. table:: Table 9. Scan chains

   =======  ========  =====  ================
   Chains   Clock     Flops  scan_out
   =======  ========  =====  ================
   0 to 3   clk_core  834    scan_in
   4 to 15  clk_core  833    scan_in inverted
   16       clk_apb   462    scan_in
   =======  ========  =====  ================

Shift, capture and the SRAM macros' behaviour in scan are those of the
released block. The scan testbench passed on the final netlist of run R49's
layout (``make LAYOUT=pallene_rvs_sq check-scan``). Every chain shifted its
length and all seven macros kept every word. The copy of that netlist with
one bank's chip and write enables tied to 1 failed it
(``make LAYOUT=pallene_rvs_sq selftest-scan_macro_unheld``). Shift power has
not been estimated for the derivative's layout.

7. SRAM macros
==============

The kit ships no layout for the SRAM macros, so the block's GDS holds them as
empty cells. The chip's GDS merge must supply the cells below under exactly
these names.

.. table:: Table 10. SRAM cells to merge

   ================  =========  ==========================
   Cell              Instances  Use
   ================  =========  ==========================
   fakeram7_64x256   6          peak banks, two per slope
   fakeram7_128x64   1          result queue
   ================  =========  ==========================

The banks stand in three columns of two at the released columns' x
positions, bank 0 of each slope against the north edge and bank 1 beneath
it, and the queue stands in the north-east corner. Their placement is given
below, with the lower left corner of each macro.

.. table:: Table 11. SRAM macro placement

   ===================================  ================  ==================  ===========  ==========
   Instance                             Cell              Corner (um)         Orientation  Pins face
   ===================================  ================  ==================  ===========  ==========
   g_slope[0].g_bank[0].u_bank.u_macro  fakeram7_64x256   (17.280, 147.024)   MY           east
   g_slope[0].g_bank[1].u_bank.u_macro  fakeram7_64x256   (17.280, 99.744)    MY           east
   g_slope[1].g_bank[0].u_bank.u_macro  fakeram7_64x256   (62.532, 147.024)   MY           east
   g_slope[1].g_bank[1].u_bank.u_macro  fakeram7_64x256   (62.532, 99.744)    MY           east
   g_slope[2].g_bank[0].u_bank.u_macro  fakeram7_64x256   (107.784, 147.024)  MY           east
   g_slope[2].g_bank[1].u_bank.u_macro  fakeram7_64x256   (107.784, 99.744)   MY           east
   u_egress.u_queue.u_macro             fakeram7_128x64   (177.120, 172.224)  R0           west
   ===================================  ================  ==================  ===========  ==========

8. Hand-off views
=================

The views are built from the derivative's layout by
``make LAYOUT=pallene_rvs_sq handoff``, read back by their checks, and
described in the Pallene-RVS Square Derivative Hand-off Views. The 12 views
are listed below with the name that each gives the block.

.. table:: Table 12. Hand-off views

   ========  ==========================================================  =============================
   View      Content                                                     Block name
   ========  ==========================================================  =============================
   GDS       layout with the SRAM macros as empty cells                  top cell pallene_rvs_sq
   LEF       abstract with pins, obstructions and the M8 and M9 supply   macro pallene_rvs_sq
             pins
   Liberty   timing models for func at 1.125 GHz and shift, each at SS   cell pallene_rvs_sq, library
             and FF                                                      pallene_rvs_sq_MODE_CORNER
   netlist   Verilog of the final block, scan chains included            module pallene_rvs_sq
   SPEF      parasitics extracted from the final layout                  design pallene_rvs_sq
   SDC       constraints for func at 1.125 GHz and shift, each at SS     design pallene_rvs_sq
             and FF, with the port budgets as plain delays
   ========  ==========================================================  =============================

MODE_CORNER stands for the view's mode and corner, such as func_1125_ss. The
layout is built and timed under the top module ``pallene_rvs``, and only the
block's own name changes in the views. The instance, net and pin names
inside the block are those of the layout. The derates of the models, and the
derates and uncertainty that the chip must add, are those of the released
block (Pallene-RVS Integration Notes, section 8).

9. Margins at sign-off
======================

.. generated by scripts/handoff_tables.py: integration-margins

The layout leaves the margins below at sign-off in run R49, at 1.125 GHz.

.. table:: Table 13. Margins at sign-off

   =================  =========  ==============
   Item               1.125 GHz  Target
   =================  =========  ==============
   setup at SS, func  +47.3 ps   at least 0
   setup at FF, func  +169.0 ps  at least 0
   hold at SS         +16.4 ps   at least +6 ps
   hold at FF         +8.6 ps    at least +6 ps
   static drop, VDD   1.65%      at most 3%
   static drop, VSS   0.98%      at most 3%
   =================  =========  ==============

The worst path of each mode and corner at sign-off is given below, the port
paths included, with the clock uncertainty and the source constraints.

.. table:: Table 14. Worst paths at sign-off, slack in ps

   =====  ======  =====  =========  =====================================  =======================================
   Mode   Corner  Check  1.125 GHz  Startpoint                             Endpoint
   =====  ======  =====  =========  =====================================  =======================================
   func   SS      setup  +47.3      s_axis_b_tdata[29]                     g_slope[1].u_ingress.input_data_q[29]/D
   func   SS      hold   +16.4      g_lane[0].u_lane.copy_c_mag_q[66]/QN   g_slope[2].u_ingress.skid_data_q[3]/SI
   func   FF      setup  +169.0     s_axis_b_tkeep[2]                      g_slope[1].u_ingress.input_keep_q[2]/D
   func   FF      hold   +8.6       g_lane[0].u_lane.red_weighted_q[3]/QN  g_lane[0].u_lane.pred_mismatch_q[10]/SI
   shift  SS      setup  +601.8     u_apb_regs.transfer_q[162]/QN          u_config_sync.shadow_q[162]/D
   shift  SS      hold   +16.4      g_lane[0].u_lane.copy_c_mag_q[66]/QN   g_slope[2].u_ingress.skid_data_q[3]/SI
   shift  FF      setup  +708.9     u_apb_regs.transfer_q[162]/QN          u_config_sync.shadow_q[162]/D
   shift  FF      hold   +8.6       g_lane[0].u_lane.red_weighted_q[3]/QN  g_lane[0].u_lane.pred_mismatch_q[10]/SI
   =====  ======  =====  =========  =====================================  =======================================

The hold figures are the same in func and shift mode. At 1.125 GHz the static
drop stays within the block's share by 1.35 points on VDD and 2.02 points on
VSS.

.. end of generated block: integration-margins

Hold inside a block has been seen 4 to 6 ps worse in flat chip-level timing
than in the block alone, so the derivative leaves at least +6 ps of hold at
each corner, as the released block does. The drop, like the timing through
the SRAM macros, rests on their typical-only models and is an estimate.

10. Results
===========

The derivative is signed off in run R49 (release 1.4.2), whose results are
given below.

.. table:: Table 15. Results of run R49

   =====================================  ===========================================
   Item                                   Run R49
   =====================================  ===========================================
   sign-off command                       SIGNOFF PASS, 28 passed
   placed cells                           76,768
   setup at SS, func (889 ps)             +47.3 ps
   setup at SS, shift                     +601.8 ps
   hold at SS                             +16.4 ps
   hold at FF                             +8.6 ps
   clock skew at SS                       36.1 ps
   static drop, worst rail (VDD)          1.65%
   power at TT                            45.4 mW
   DRC violations                         0
   final netlist against the RTL,         EQUIVALENT
   equivalence checker
   hand-off views                         12, each read back by its checks, 23 bad
                                          views failing
   =====================================  ===========================================

11. Open items
==============

The following items are open after run R49.

1. The open items of the Pallene-RVS Integration Notes, section 11, hold for
   the derivative as well. They cover the unbalanced APB chain, the SRAM
   macros' typical-only views, the empty SRAM cells in the GDS and the SRAM
   accesses in capture.
2. Shift power has not been estimated for the derivative's layout (section
   6).
3. test_mode is a static pin and is timed in no mode. scan_en is timed in
   shift mode only, with its worst setup slack +3,860.4 ps at SS and worst
   hold slack +28.2 ps at FF in R49.
