==================================================
Pallene-RVS First Placement and Routing (R03, R04)
==================================================

1. Placement (R03)
==================

The L = 4 netlist was placed on the floorplan of the specification (section
9) with scan flops swapped in, chains stitched by location and the timing of
the SS corner in func mode, with OCV derates, the 10% SRAM derate and the
setup uncertainty. The run took under a minute on 8 threads.

The first placements missed the clock in the lane select stage by 60 ps.
Placement repair after detailed placement brought that stage to +25 ps, and
the worst path then lay in lane 2's reduce stage, all logic
(``pred_digit_q[36]`` to ``red_weighted_q[109]``, +23.0 ps).

.. table:: Table 1. First placement at SS, func mode

   ===========================  =================
   Figure                       R03
   ===========================  =================
   placed cells                 66,615
   flops (scan)                 13,451 (13,415)
   cell area                    10,508 um2
   utilization, taps included   55.2%
   setup WNS / TNS              +23.0 ps / 0
   worst input / output path    +149 ps / +138 ps
   trial global route           no overflow
   ===========================  =================

2. Clock tree and routing (R04)
===============================

Both trees were built by script with clock wires estimated on M5, the SRAM
clock pins taken off the tree and hung about 60 ps ahead of their channel
registers, and the constraints read again behind the tree so that port
budgets count from the mean arrival. Hold was repaired at SS and FF.

The first clock tree run needed 4,248 hold buffers, because hold repair also
padded endpoints that already met the margin. With repair limited to the ends
that miss it, the count fell to about 2,000 at the same 5 ps margin.

.. table:: Table 2. Clock tree and routed layout at SS and FF

   ==========================  ================  ================
   Figure                      clock tree        routed
   ==========================  ================  ================
   cells                       72,275            71,916
   setup WNS at SS             +1.6 ps           +17.7 ps
   setup TNS at SS             0                 0
   hold WNS at SS / FF         +11.2 / +5.1 ps   +15.5 / +5.3 ps
   hold buffers                4,248             1,604
   clk_core skew at SS         176.5 ps          43.8 ps
   global route overflow       --                0
   router DRC / antenna        --                0 / 0
   ==========================  ================  ================

The clock tree's skew figure at that stage counts the SRAM clock pins, which
are clocked early on purpose. The router left spacing faults between the two
banks of each column at their facing pins until the banks were set 0.48 um
apart.

3. Not checked
==============

Both runs were judged by the layout's own timing. Sign-off's extraction and
checks came with R05.
