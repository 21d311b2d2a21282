=============================
Pallene-RVS Integration Notes
=============================

1. Block
========

Pallene-RVS is delivered as one flat ASAP7 hard macro, ``pallene_rvs``. It
holds about 67,000 placed cells and seven SRAM macros on a die of 238.140 x
159.570 um, 3:2 wide, and runs at 1.125 GHz at SS (0.63 V, 100 C). The function,
the floorplan and the targets are given in the Pallene-RVS Specification, and
the ports and registers in the Pallene-RVS Interface. The notes below give what
the chip needs around the block.

2. Pins
=======

The pins are placed by edge, following the data flow from west to east. The
edges and their pins are given below.

.. table:: Table 1. Pins by edge

   =====  ================================================  =====  =====
   Edge   Signals, in order                                 Pins   Layer
   =====  ================================================  =====  =====
   west   s_axis_a_* at the north, then s_axis_b_*, then    228    M4
          s_axis_c_* at the south (76 per slope)
   east   m_axis_*                                          67     M4
   south  clk_core, clk_apb, rst_core_n, rst_apb_n (4),     125    M5
          apb_* (85), scan_en, test_mode, scan_in,
          scan_out (36)
   =====  ================================================  =====  =====

The clock pins lie near the x position of the register centroid. Every port
register sits within 10 um of its pin. Every output is driven from a flop, and
no path runs from an input to an output without a register.

3. Clocks and resets
====================

clk_core (1.125 GHz) and clk_apb (200 MHz) are asynchronous. The block assumes
no phase or frequency relation between them, and every crossing is synchronized
inside it. In shift mode both clocks run at 100 MHz.

Both resets are asynchronous and active low, and each is synchronized inside
the block by its own clock. The chip must meet the requirements below.

1. rst_core_n is held low for at least 8 clk_core cycles with clk_core running.
2. rst_apb_n is held low for at least 8 clk_apb cycles with clk_apb and clk_core
   running.
3. The two resets may be asserted and released in any order.
4. The egress sink accepts TVALID falling without a transfer when rst_core_n is
   asserted.
5. In functional mode test_mode = 0 and scan_en = 0.

The ports of a domain in reset accept nothing, and traffic may start once
TREADY or PREADY is 1 again. After a core reset the solver is disabled until
software commits a configuration, and software reads STATUS.CORE_ENABLE to
decide whether to commit again (Pallene-RVS Specification, section 5). With
test_mode = 1 the reset synchronizers are bypassed and each reset pin drives its
internal reset directly, so the tester controls the resets during scan.

4. Port timing
==============

The block is built to the external delays below. They are referred to the
clock at the block's clock pin and apply to every port of the group, in and
out.

.. table:: Table 2. Port delays

   ==================  ========  ==============  ==================
   Ports               Clock     Input delay     Output delay
   ==================  ========  ==============  ==================
   s_axis_a/b/c_*      clk_core  578 ps (65%)    578 ps (65%)
   m_axis_*            clk_core  400 ps (45%)    400 ps (45%)
   apb_*               clk_apb   2,500 ps        2,500 ps
   ==================  ========  ==============  ==================

In shift mode every port, the scan ports included, is budgeted at 4.0 ns input
and output delay against the 10 ns shift clock (40%). In functional mode
scan_in and scan_out are parked and carry a 400 ps budget.

Every input is assumed to be driven by a BUFx2_ASAP7_75t_R, and every output to
drive 10 fF. The ingress delays leave the chip's peak pickers, which sit across
the DSP cluster, most of the period. m_axis_tready enables the egress output
registers in the same cycle through a buffer tree, so it must arrive within its
400 ps input delay. The ingress TREADY outputs come straight from flops.

5. Scan and test
================

The block has full scan with 17 chains and 13,415 scan flops. Chains 0 to 15
hold the clk_core flops (809 or 810 each) and chain 16 the clk_apb flops (462),
on scan_in and scan_out bits of the same index. The chains are balanced within
one flop inside each clock domain, but the APB chain is shorter than the others
(Pallene-RVS Specification, section 9.3). The chains are stitched after the
first global placement. The 36 synchronizer flops are not scanned, and the SRAM
macros are not part of any chain.

Shift is entered with scan_en = 1 and test_mode = 1 and runs at 100 MHz on both
clocks. Every clock gate takes scan_en as its test enable, so every flop is
clocked during shift. The block is timed in the functional and shift modes.

6. Power
========

The supply pins VDD and VSS are the block's M8 and M9 straps, and M8 and M9 over
the block belong to its grid. Signals use M1 to M7 only. The static drop is
analysed with feed points that model the SoC's bumps. VDD and VSS bumps each
lie on a 50 um pitch, the two rails offset by 25 um, and each bump is a 16 um
square on the M9 straps beneath it. The block's share of the static drop is 3%
per rail, 21 mV at 0.7 V, measured from these bumps.

The power at TT on the sustained workload is 81.6 mW, of which 45.1 mW is in
the SRAM macros (Pallene-RVS Specification, section 12). The SRAM figures rest
on models for the typical corner only, so these are estimates.

7. Hand-off views
=================

The Makefile builds the views below from the final database. They are
described in the Pallene-RVS Hand-off Views.

.. table:: Table 3. Hand-off views

   ========  ==============================================================
   View      Content
   ========  ==============================================================
   GDS       layout with the SRAM macros as empty cells
   LEF       abstract with pins, obstructions and the M8 and M9 supply pins
   Liberty   timing model of the block at SS (0.63 V, 100 C) and FF (0.77
             V, 0 C), functional mode
   netlist   Verilog of the final block, scan chains included
   SPEF      parasitics extracted from the final layout
   SDC       constraints of the functional mode
   ========  ==============================================================

The timing views cover the functional mode only. The kit ships no layout for
the SRAM macros, so the chip's GDS merge must supply them. The Liberty models
carry no derate, and the chip applies its own, including 10% on the paths
through the SRAM macros, whose timing view is typical only. The SDC names
register clock pins as the references of the port budgets, so it belongs to
one netlist and is written again with each.

8. Sign-off
===========

Sign-off needs the installed command ``signoff``, which is a required tool of
the project. Its configuration lies in signoff/, and the limits that it holds
are the specification's. A run of ``make signoff`` rebuilds the block from a
clean checkout to GDS, runs the command in the func and shift modes, and runs
the project's own checks of stage balance, flop fanout, read-to-score latency,
starting utilization, SLVT share and scan shift through every chain. The block
is signed off when the command ends with SIGNOFF PASS and those checks pass.
