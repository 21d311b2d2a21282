==========================
Pallene-RVS Hand-off Views
==========================

1. Views
========

The block is handed to chip integration as the seven views below. They are
written by ``make handoff`` from the routed DEF, and each is read back before
the target passes (section 5). The timing views cover the functional mode only.

.. table:: Table 1. Hand-off views

   =======================  ===============================================  ========
   File                     Content                                          Size
   =======================  ===============================================  ========
   pallene_rvs.gds          routed layout, SRAM macros as empty cells        118 MB
   pallene_rvs.lef          abstract, 238.140 x 159.570 um, 422 pins         69 kB
   pallene_rvs_ss.lib       timing model at SS (0.63 V, 100 C)               1.1 MB
   pallene_rvs_ff.lib       timing model at FF (0.77 V, 0 C)                 1.1 MB
   pallene_rvs.v            netlist of the logic and the seven SRAM macros   9.2 MB
   pallene_rvs.spef         parasitics extracted from the routed DEF         66 MB
   pallene_rvs.sdc          functional constraints, resolved                 0.2 MB
   =======================  ===============================================  ========

2. Abstract
===========

The abstract holds the 420 signal pins at their routed shapes (M4 on the west
and east edges, M5 on the south edge) and the supply pins VDD and VSS on the
block's M8 and M9 straps. M1 to M9 and the threshold-voltage layers are each
closed by one obstruction over the whole block, so the chip routes no wire
across it and joins its grid to the straps at the supply pins only.

3. Timing models
================

Each model is written in a session that has only its own corner's libraries
loaded, on the extracted parasitics and with propagated clocks. The models
follow the functional mode, with scan_en and test_mode at 0, and use the
functional constraints without the input driving cell. Their delays carry no
on-chip-variation derate (section 6).

The clock pins are clk_core and clk_apb. Every arc includes the block's own
clock tree, so figures are referred to the clock at the block's pin. The
figures below are taken from the models with an ideal input edge and 10 fF on
each output. A negative setup means that the input may arrive after the clock
edge at the pin.

.. table:: Table 2. Clock-to-output, late and early, in ps

   ===============  ========  =============  =============
   Output           Clock     SS             FF
   ===============  ========  =============  =============
   m_axis_tvalid    clk_core  495.8 / 451.9  257.7 / 243.0
   m_axis_tdata[0]  clk_core  456.4 / 423.4  235.8 / 223.2
   s_axis_a_tready  clk_core  435.5 / 402.2  223.7 / 211.8
   apb_prdata[0]    clk_apb   394.5 / 371.4  200.0 / 190.7
   apb_pready       clk_apb   363.9 / 341.5  186.9 / 178.0
   ===============  ========  =============  =============

.. table:: Table 3. Setup and hold at the pin, in ps

   =================  ========  =============  =============
   Input              Clock     SS             FF
   =================  ========  =============  =============
   m_axis_tready      clk_core  52.1 / 139.8   6.2 / 91.5
   s_axis_a_tvalid    clk_core  -82.1 / 167.8  -60.8 / 106.0
   s_axis_b_tdata[0]  clk_core  -95.6 / 181.5  -62.4 / 111.3
   apb_psel           clk_apb   166.3 / 58.8   67.9 / 43.9
   apb_pwdata[4]      clk_apb   40.3 / 99.9    8.2 / 69.4
   =================  ========  =============  =============

The minimum period of clk_core is 859.8 ps at SS and 505.5 ps at FF. Hold at
the inputs is large because the block's tree delays its registers' clock by
about 280 ps at SS, so the chip must balance its own tree to the latency that
the models give.

Note that 31 inputs have no arc. Of these, 29 are bits that the design does
not read (apb_pwdata 14, apb_paddr[1:0], apb_pstrb[3] and the top 4 tdata
bits of each slope), and scan_en and test_mode are held at 0 in functional
mode. Shift-mode timing is not part of the models.

4. Parasitics and constraints
=============================

The kit has one set of extraction rules, so one SPEF serves both corners. It
is extracted from the routed DEF with the platform's layer and via
resistances, and with M8 and M9 at 8.4e-3 and 8.9e-3 ohm a square. Nets that
the SPEF leaves out are single-pin outputs of adder cells.

The SDC is the functional-mode constraints as timed on the layout at SS, with
every port budget written out. The budgets are referred to the clock pin of a
register near each clock tree's mean arrival, which the SDC names. The SDC
therefore belongs to this netlist and must be written again with the views.

5. Checks
=========

Each view is read back as listed below, and ``make test-handoff`` shows each
check failing on a bad view.

.. table:: Table 4. Read-back checks

   =======  ==========================================================  ============================
   View     Check                                                       Bad view that must fail
   =======  ==========================================================  ============================
   LEF      outline equals the die, each pin's shapes equal the DEF's,  LEF without m_axis_tvalid
            supplies on M8 and M9
   netlist  links against the cell and macro LEFs, ports equal the      netlist with an unknown cell
            LEF's signal pins, no open input
   Liberty  ports equal the LEF's, clocks are clk_core and clk_apb,     SS model labelled FF
            clock-to-output at all 120 timed outputs within 1% of the
            layout's, FF at most 90% of SS
   SDC      worst setup and hold slack equal the source constraints'    SDC with clk_core at 900 ps
   =======  ==========================================================  ============================

The GDS is the layout flow's own and is not read back here.

6. Integration
==============

The chip must do the following with the views.

1. Supply the layout of the seven SRAM macros in its GDS merge. The macros are
   empty cells in the block's GDS, because the kit ships no layout for them.
2. Time the block in the functional mode only. Shift-mode timing is not in the
   views.
3. Apply its own on-chip-variation derate to the Liberty models, which carry
   none, including 10% on the paths through the SRAM macros.
4. Take the SDC together with its netlist. The SDC names register clock pins as
   the references of the port budgets and is written again with each netlist.
