======================================
Pallene-RVS Lane Count Syntheses (R02)
======================================

1. Purpose
==========

The lane count L was set from the first syntheses of the whole block at L = 4,
5 and 6, as the specification requires (section 3). The value whose estimated
placed count comes nearest 50,000 cells is taken. The estimate is the
synthesized count plus an allowance of about 2,350 cells for scan hold buffers
and clock tree buffers, with the SRAM clocks placed early so that the SRAM
inputs need no hold buffers.

2. Runs
=======

The RTL of commit 3755f3b was synthesized at SS with ``make synth-lanes``, in
30 to 60 s a run on 8 threads. The cell counts exclude the seven macros. The
worst slack is the synthesis estimate at SS with estimated wires. Each netlist
was proved equal to the RTL by the equivalence checker.

.. table:: Table 1. Synthesis by lane count

   ===  ======  ============  ======  ======  =========  ===========  =================
   L    Cells   Area (um2)    Flops   SLVT    Slack      Estimate     Pixel rate
   ===  ======  ============  ======  ======  =========  ===========  =================
   4    63,911  9,263.2       13,451  5.7%    +0.4 ps    66,261       70.3 Mpixels/s
   5    76,322  11,186.7      16,135  5.4%    +0.8 ps    78,672       86.5 Mpixels/s
   6    88,712  12,822.4      18,314  5.8%    +0.5 ps    91,062       102.3 Mpixels/s
   ===  ======  ============  ======  ======  =========  ===========  =================

3. Decision
===========

L = 4 is the value nearest 50,000 cells, and it is also the smallest lane count
that serves the chip's 64 Mpixels/s. It is the design's lane count.

The estimate of 66,261 cells lies 33% above the plan's 50,000. Four lanes make
up about 44,000 of the synthesized cells (11,000 each), against the plan's
estimate of about 6,500 um2 of cells for the whole block. Each lane holds the
K_B multiply, 24 wrapped distances, the 24-to-1 minimum with its index and eight
weight products, in five stages with the register copies that bound flop
fanout at 16 sinks. Nothing was cut from the function to reach the plan's
figure. The first placed run (R03) confirmed the estimate with 66,615 placed
cells, and the locked ceiling of the specification is 100,000.

4. Not checked
==============

The allowance was not measured separately. The placed count of R03 includes
1,544 buffers from placement repair, and the scan chains' hold buffers come
only with the clock tree.
