=============================
Pallene-RVS Integration Notes
=============================

1. Block
========

Pallene-RVS is delivered as one flat ASAP7 hard macro, ``pallene_rvs``. It
holds about 75,000 cells and seven SRAM macros on a die of 238.140 x 159.570 um,
3:2 wide, and is signed off with clk_core at 1.125 GHz (889 ps) and at
1.25 GHz (800 ps) at SS (0.63 V, 100 C), one layout for both grades. The
function, the floorplan and the targets are given in the Pallene-RVS
Specification, the ports and registers in the Pallene-RVS Interface, and the
views in the Pallene-RVS Hand-off Views. The notes below give what the chip
needs around the block.

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle of 238.140 x 159.570 um with its origin at the lower
left corner, and its core box runs from (1.08, 1.08) to (237.06, 158.49) um. Its
abstract closes M1 to M9 over the whole area, so the chip routes no wire across
the block. Signals inside the block use M1 to M7 only, and M8 and M9 carry its
supply straps.

2.2 Pins
--------

The pins are placed by edge, following the data flow from west to east, and no
pin lies on the north edge. Each signal pin is a rectangle 0.024 um wide that
reaches 0.084 um into the block. The groups are listed below with their
positions along the edge (y on the west and east edges, x on the south edge),
taken from the routed layout of run R15.

.. table:: Table 1. Pins by edge

   =====  =====  ======================================  ====  ==================
   Edge   Layer  Pins                                    Bits  Position (um)
   =====  =====  ======================================  ====  ==================
   west   M4     s_axis_c_* (tdata, tkeep, tlast,        76    2.028 - 52.140
                 tready, tuser, tvalid)
   west   M4     s_axis_b_*                              76    54.252 - 105.324
   west   M4     s_axis_a_*                              76    107.436 - 120.876
   east   M4     m_axis_tready, m_axis_tlast,            67    131.340 - 146.124
                 m_axis_tvalid, m_axis_tdata
   south  M5     apb_paddr, apb_pwdata, apb_pstrb        48    2.028 - 150.348
   south  M5     apb_prdata, apb_pready, apb_penable,    37    136.716 - 149.004
                 apb_psel, apb_pwrite, apb_pslverr
   south  M5     rst_apb_n, test_mode, rst_core_n        3     135.084 - 135.372
   south  M5     scan_out[16:0]                          17    103.500 - 139.308
   south  M5     clk_apb                                 1     120.204
   south  M5     clk_core                                1     117.132
   south  M5     scan_en                                 1     9.612
   south  M5     scan_in[16:0], spread along the edge    17    3.660 - 236.076
   =====  =====  ======================================  ====  ==================

There are 228 pins on the west edge, 67 on the east edge and 125 on the south
edge. The clock pins lie near the x position of the register centroid. Every port
register sits within 10 um of its pin, and every output is driven from a flop,
TREADY and PREADY through an AND gate with the second stage of the domain's
reset synchronizer, and PSLVERR through an AND gate with PREADY's flop. No path runs from an input to an output without a register.

3. Supplies
===========

3.1 Supply pins
---------------

The supply pins are the block's M8 and M9 straps, 1.6 um wide, which the chip's
grid joins from above. They are given below.

.. table:: Table 2. Supply pins

   ====  =====  ==========  ====================================  ======
   Pin   Layer  Direction   Strap centres (um)                    Straps
   ====  =====  ==========  ====================================  ======
   VDD   M9     vertical    x = 9.28 + 12.5 k, to 234.28          19
   VDD   M8     horizontal  y = 9.28 + 12.5 k, to 146.78          12
   VSS   M9     vertical    x = 6.08 + 12.5 k, to 231.08          19
   VSS   M8     horizontal  y = 6.08 + 12.5 k, to 156.08          13
   ====  =====  ==========  ====================================  ======

The block has one supply, 0.7 V nominal. Its power at TT on the sustained
workload of the testbench is 44.4 mW in run R15, split as given below. The
figures rest on SRAM models for the typical corner only, so all are
estimates.

.. table:: Table 3. Power at TT, run R15

   ======================================  =======  ==========================================
   Part                                    mW       Basis
   ======================================  =======  ==========================================
   standard cells                          18.762   Liberty views and the workload's activity
   SRAM macros, their Liberty models       2.634    the models' charge at the clock pin on each
                                                    edge, with leakage (0.902)
   SRAM macros, specification's estimates  23.000   3.5 mW per bank, 2 mW for the queue
   total, as sign-off counts it            44.396
   ======================================  =======  ==========================================

Sign-off counts each macro twice, by its model and by the specification's
estimate, so the total above holds both. A chip that budgets the macros from
its own SRAM data must replace both rows by that figure, and one that keeps
the specification's estimates must drop the models' row. The macros are
clocked only when they are read or written, in 5.6% of the cycles for each
bank and 22.2% for the queue at this workload. Of the 37.5 mW saved since
release 1.0, 19.5 mW rests on the models' charge on every clock edge, which
the macros' clock gates now avoid; a real macro that draws its power mainly
on accesses would save less (Pallene-RVS Power Record, section 5).

3.2 Modelled bump feed
----------------------

The block's static drop is analysed with feed points that model the chip's
bumps, as given below. The points are written from the routed M9 straps before
each whole sign-off run.

.. table:: Table 4. Modelled bumps

   ====================  =====================================================
   Item                  Value
   ====================  =====================================================
   bump                  16 um square, 50 um pitch per rail
   VDD array             15 bumps, the first centred on the VDD strap nearest
                         x = 25 um, at y = 25 um
   VSS array             12 bumps, offset 25 um in x and y from the VDD array
   feed points           5 a bump, 4 um apart along each M9 strap of the bump's
                         net beneath it, 0.5 um inside the strap's ends
   ====================  =====================================================

The block holds its static drop within 3% per rail (21 mV at 0.7 V), measured
from these bumps. This is the block's share of the chip's drop, and the chip's
package, bumps and grid above the block must be budgeted on top of it. A chip
whose bumps differ from the model must run the analysis again with its own.

4. Clocks
=========

4.1 Clocks and modes
--------------------

The block has two clocks, which are asynchronous to each other. Every crossing
between them is synchronized inside the block. The block is timed in two modes,
as given below.

.. table:: Table 5. Clocks and modes

   ========  ======================  ===============  ======================
   Clock     func                    shift            Registers
   ========  ======================  ===============  ======================
   clk_core  1.25 GHz (800 ps) or    100 MHz (10 ns)  everything but the APB
             1.125 GHz (889 ps)                       register file
   clk_apb   200 MHz (5 ns)          100 MHz (10 ns)  APB register file
   ========  ======================  ===============  ======================

In func mode scan_en and test_mode are 0. In shift mode test_mode is 1, both
resets are held inactive, and scan_en is timed on the tester's budget of
Table 8 against both clocks, since it must settle at every scan flop, clock
gate and SRAM select between the last shift edge and the capture edge.
test_mode is a static pin. It is held by case analysis in both modes, so no
path from it is timed, and it must be set before the first test clock edge and
held through the test.

4.2 Latency
-----------

Each clock drives one tree from its pin. The chip must balance its own tree to
the register mean, so that the block's registers are clocked with the chip's.
The SRAM macros' clock gates open only when their macro is read or written, and
during scan shift.

.. generated by scripts/handoff_tables.py: integration-latency

The latency below is the clock's arrival from the block's pin for an ideal edge
and without derate, as the hand-off views of run R49 give it, equal at both
grades. Registers gives the earliest and the latest arrival at the registers,
and the mean and spread are those of their arrivals midway between early and
late. All sinks includes the SRAM macros' clock pins, and the timing models'
clock tree arcs lie within 0.17 ps of that range.

.. table:: Table 6. Clock latency from the pin, in ps

   ========  ======  =============  =============  ===============  =============
   Clock     Corner  Registers      Register mean  Register spread  All sinks
   ========  ======  =============  =============  ===============  =============
   clk_core  SS      257.6 - 312.2  284.9          35.0             206.4 - 312.2
   clk_core  FF      141.2 - 182.0  163.7          31.4             114.7 - 182.0
   clk_apb   SS      161.7 - 183.4  171.4          11.2             161.7 - 183.4
   clk_apb   FF      89.4 - 105.4   99.2           10.3             89.4 - 105.4
   ========  ======  =============  =============  ===============  =============

Each SRAM macro is clocked through its own clock gate beside its clock pin, and
the pin is reached 38.6 to 72.6 ps ahead of the register mean at SS. The clock
pin arrivals of the macros in func mode are given below, early to late and
without derate.

.. table:: Table 7. SRAM clock pin latency in func mode, in ps

   ===================================  ===============  ===============
   SRAM macro                           SS               FF
   ===================================  ===============  ===============
   g_slope[0].g_bank[0].u_bank.u_macro  228.01 - 239.61  129.31 - 134.65
   g_slope[0].g_bank[1].u_bank.u_macro  235.14 - 249.76  130.18 - 136.72
   g_slope[1].g_bank[0].u_bank.u_macro  213.66 - 225.10  118.12 - 123.23
   g_slope[1].g_bank[1].u_bank.u_macro  237.76 - 252.40  131.97 - 138.82
   g_slope[2].g_bank[0].u_bank.u_macro  206.44 - 218.27  114.67 - 119.86
   g_slope[2].g_bank[1].u_bank.u_macro  238.88 - 253.70  133.86 - 140.80
   u_egress.u_queue.u_macro             233.08 - 244.86  132.25 - 137.83
   ===================================  ===============  ===============

The clock arrival at the port registers, as the port budgets count it, is given
in the Pallene-RVS Hand-off Views, section 5.

.. end of generated block: integration-latency

4.3 Port budgets
----------------

The block is built to the external delays below. They count from the clock at
the block's registers near the mean arrival, and apply to every port of the
group, in and out.

.. table:: Table 8. Port budgets, input and output delay

   ==============================  ========  ============  ============
   Ports                           Clock     func          shift
   ==============================  ========  ============  ============
   s_axis_a/b/c_*                  clk_core  65%: 520 ps   4.0 ns (40%)
                                             or 578 ps
   m_axis_*                        clk_core  45%: 360 ps   4.0 ns
                                             or 400 ps
   apb_*                           clk_apb   2.5 ns (50%)  4.0 ns
   scan_in[15:0], scan_out[15:0]   clk_core  400 ps        4.0 ns
   scan_in[16], scan_out[16]       clk_apb   2.5 ns        4.0 ns
   scan_en                         both      held at 0     4.0 ns
   ==============================  ========  ============  ============

Every input is assumed to be driven by a BUFx2_ASAP7_75t_R, and every output to
drive 10 fF. The budgets are given at 1.25 GHz first and at 1.125 GHz second.
The reset pins are asynchronous and bounded only by a maximum delay of one
core period of the grade to their first flops, with no hold check. m_axis_tready enables the
egress output registers in the same cycle through their enable gates and a
buffer tree, so it must arrive within its input delay. m_axis_tvalid and
bit 62 of m_axis_tdata each pass one gate between their flops and the port
buffer, and reach the pin up to about 543 ps after the clock at the block's
pin at SS in the hand-off views of run R37 (Pallene-RVS Hand-off Views,
section 4.3). The ingress TREADY outputs each pass one AND gate, whose other
input is the core reset synchronizer's second stage.

In shift mode scan_en is timed at 13,916 scan flop, clock gate and SRAM
select pins. In sign-off run R49 its worst setup slack is +4,541.1 ps at SS
and its worst hold slack +24.6 ps at FF, on its 4.0 ns budget.

The hand-off SDC gives these budgets as plain delays at the pins, one file for
each grade, mode and corner. At SS the ingress inputs, for example, carry as
their maximum input delay at 1.25 GHz the 520 ps budget on the reference
register's late clock arrival, less the clock path pessimism that the timer
gives back to the port's paths. The figures for each corner are given in the
Pallene-RVS Hand-off Views, section 5.

5. Resets
=========

Each reset pin is asynchronous and active low, and is synchronized inside the
block by two flops on its own domain's clock. The chip must apply the resets as
given below.

.. table:: Table 9. Reset requirements

   ==========  ========  ================================  ===========================
   Pin         Domain    Held low for at least             Clocks running while low
   ==========  ========  ================================  ===========================
   rst_core_n  clk_core  8 clk_core cycles (7.1 ns)        clk_core
   rst_apb_n   clk_apb   8 clk_apb cycles (40 ns)          clk_apb and clk_core
   ==========  ========  ================================  ===========================

The sequence runs as follows.

1. The chip asserts either reset at any time. From the third rising edge of the
   domain's clock after the pin falls (the fourth if the synchronizer's first
   stage resolves late), that edge included, the domain's ports accept nothing.
   s_axis_x_tready and apb_pready are already 0 at that edge, and an APB access
   held open across the reset ends after it with PSLVERR = 1 and no effect.
   After it, m_axis_tvalid is 0 in the core domain, and apb_pslverr and
   apb_prdata are 0 in the APB domain.
2. The pin is held low for at least the time in Table 9, with the clocks named
   there running.
3. The chip releases the pin. The internal reset follows within 3 rising edges of
   the domain's clock.
4. Traffic may start once TREADY or PREADY is 1 again. After a core reset the
   solver is disabled until software commits a configuration. Software reads
   STATUS.CORE_ENABLE to decide whether to commit again.

The two resets may be asserted and released in any order. The egress sink must
accept TVALID falling without a transfer when rst_core_n is asserted. The
outcome of each reset alone is given in the Pallene-RVS Specification, section
4.2. With test_mode at 1 the synchronizers are bypassed and each pin drives its
internal reset directly, so the tester controls the resets during scan.

6. Scan and test
================

The block has full scan with 17 chains and 13,794 scan flops, the 72 spare
flops among them, on scan_in and scan_out bits of the same index. The chains
of the release layout (run R49) are given below.

.. table:: Table 10. Scan chains

   =======  ========  =====  ================
   Chains   Clock     Flops  scan_out
   =======  ========  =====  ================
   0 - 3    clk_core  834    scan_in
   4 - 15   clk_core  833    scan_in inverted
   16       clk_apb   462    scan_in
   =======  ========  =====  ================

The scan flop has an inverted output only, so each flop inverts the chain. A
chain of even length passes scan_in to scan_out unchanged, and one of odd length
inverts it. Each chain holds the flops of one clock only, so no chain needs a
lockup latch.

The chains are stitched by location after the first global placement. The
clk_core flops are cut by height into 16 bands of equal count, chain 0 the
southernmost, and the clk_apb flops form one band. Each band is walked in
columns 4 um wide from west to east, up one column and down the next. The core
chains are balanced within one flop. The APB chain is shorter, because balancing
it with the core chains would mix clock domains in a chain. The 36 synchronizer
flops are not scanned, and the SRAM macros are not part of any chain.

Shift is entered with scan_en = 1 and test_mode = 1 and runs at 100 MHz on both
clocks. Every clock gate takes scan_en as its test enable, so every flop is
clocked during shift. The SRAM macros' own gates open too, so their clock
pins see every shift edge and are timed in shift, but from release 1.3.1 each
SRAM wrapper holds its macro deselected and unwritten while scan_en is 1
(Pallene-RVS Specification, section 4.1). The macros therefore keep their
contents through shift, and their read data outputs keep their last values.
In capture (test_mode = 1, scan_en = 0) a macro works as in function, so a
capture cycle may read or write any macro whose enable the shifted state
decodes as set. scan_en reaches the flops through a buffer tree inside the
block.

The project's scan testbench runs on the final netlist: it preloads every
word of all seven macros, shifts every chain, checks each chain's length and
then every macro word (``make check-scan``). A copy of the netlist with one
bank's chip and write enables tied to 1 fails it
(``make selftest-scan_macro_unheld``).

6.1 Shift power
---------------

Shift power at TT with both clocks at 100 MHz is estimated from the scan
testbench's own activity: the shift of every chain on the final netlist is
written as SAIF and read by the timing tool with the TT Liberty views and the
layout's parasitics, and the Liberty energy of the macros' address and data
bits, which the report leaves out, is added from each bit's activity
(``make shift-power``). It is an estimate, and it rests on the macros'
typical-only views. Before is release 1.3's layout rebuilt from its commit
(run R39); after is release 1.3.1's (run R37).

The estimate is 11.16 mW before and 11.01 mW after: flops 3.23 and 3.22 mW,
clock tree and gates 1.09 and 0.99 mW, combinational logic 3.07 and 3.04 mW,
the seven macros 2.79 mW and their address and data pins 0.98 mW in both
(Pallene-RVS Specification, section 4.1, Table 9).

The macros' Liberty views charge their clock pin on every edge whether or not
the macro is selected, so the estimate barely moves; they state no energy for
an access to the array. Release 1.3's shift rewrote nearly every word of all
seven macros, and release 1.3.1's shift selects no macro (Pallene-RVS
Specification, section 4.1).

7. SRAM merge
=============

The kit ships no layout for the SRAM macros, so the block's GDS holds them as
empty cells. The chip's GDS merge must supply the cells below under exactly
these names.

.. table:: Table 11. SRAM cells to merge

   ================  =========  ==========================
   Cell              Instances  Use
   ================  =========  ==========================
   fakeram7_64x256   6          peak banks, two per slope
   fakeram7_128x64   1          result queue
   ================  =========  ==========================

8. Hand-off views
=================

The views of release 1.3.1 are built from its layout by the whole sign-off
run R37, one layout for both grades, read back by their checks, and are
described in the Pallene-RVS Hand-off Views. They are listed below.

.. table:: Table 12. Hand-off views

   ========  ================================================================
   View      Content
   ========  ================================================================
   GDS       layout with the SRAM macros as empty cells
   LEF       abstract with pins, obstructions and the M8 and M9 supply pins
   Liberty   timing models for func and shift, each at SS and FF
   netlist   Verilog of the final block, scan chains included
   SPEF      parasitics extracted from the final layout
   SDC       constraints for func and shift, each at SS and FF, with the port
             budgets as plain delays
   ========  ================================================================

The check arcs of the models (setup, hold, minimum period and pulse width) carry
the block's derates, and its delay arcs (clock-to-output and clock tree) carry
none. The chip must derate the delay arcs with a cell delay derate of 0.95 early
and 1.05 late, leave the check arcs without a cell check derate, and add its own
clock uncertainty. The block's paths are then derated exactly once.

9. Margins at sign-off
======================

.. generated by scripts/handoff_tables.py: integration-margins

The layout leaves the margins below at sign-off in run R49, at both grades.

.. table:: Table 13. Margins at sign-off

   =================  =========  =========  ==================================
   Item               1.25 GHz   1.125 GHz  Target
   =================  =========  =========  ==================================
   setup at SS, func  +17.0 ps   +50.1 ps   at least 0, aim +10 ps at 1.25 GHz
   setup at FF, func  +136.8 ps  +167.8 ps  at least 0
   hold at SS         +13.0 ps   +13.0 ps   at least +6 ps
   hold at FF         +9.1 ps    +9.1 ps    at least +6 ps
   static drop, VDD   1.03%      1.00%      at most 3%
   static drop, VSS   1.56%      1.50%      at most 3%
   =================  =========  =========  ==================================

The worst path of each mode and corner at sign-off is given below, the port
paths included, with the clock uncertainty and the source constraints.

.. table:: Table 14. Worst paths at sign-off, slack in ps

   =====  ======  =====  ========  =========  =======================================  ============================================
   Mode   Corner  Check  1.25 GHz  1.125 GHz  Startpoint                               Endpoint
   =====  ======  =====  ========  =========  =======================================  ============================================
   func   SS      setup  +17.0     --         g_lane[3].u_lane.mul_high_q[3]/QN        g_lane[3].u_lane.pred_key_q[313]/D
   func   SS      setup  --        +50.1      s_axis_b_tdata[58]                       g_slope[1].u_ingress.input_data_q[58]/D
   func   SS      hold   +13.0     +13.0      g_lane[0].u_lane.pred_mismatch_q[62]/QN  g_lane[0].u_lane.config_weight_high_q[30]/SI
   func   FF      setup  +136.8    +167.8     s_axis_c_tdata[40]                       g_slope[2].u_ingress.input_data_q[40]/D
   func   FF      hold   +9.1      +9.1       u_broadcast.mul_a_mag_q[4]/QN            u_broadcast.g_lane[1].mag_a_2_q[4]/D
   shift  SS      setup  +599.1    +599.1     u_apb_regs.transfer_q[76]/QN             u_config_sync.shadow_q[76]/D
   shift  SS      hold   +13.0     +13.0      g_lane[0].u_lane.pred_mismatch_q[62]/QN  g_lane[0].u_lane.config_weight_high_q[30]/SI
   shift  FF      setup  +707.5    +707.5     u_apb_regs.transfer_q[76]/QN             u_config_sync.shadow_q[76]/D
   shift  FF      hold   +9.1      +9.1       u_broadcast.mul_a_mag_q[4]/QN            u_broadcast.g_lane[1].mag_a_2_q[4]/D
   =====  ======  =====  ========  =========  =======================================  ============================================

The hold figures are the same in func and shift mode. At 1.25 GHz the static
drop stays within the block's share by 1.97 points on VDD and 1.44 points on
VSS.

.. end of generated block: integration-margins

Hold inside a block has been seen 4 to 6 ps worse in flat chip-level timing than
in the block alone, so the block leaves at least +6 ps of hold at each corner.
The drop, like the timing through the SRAM macros, rests on their typical-only
models and is an estimate.

10. Release 1.3.1
=================

Release 1.3.1 keeps release 1.3's outline, pins, layers and pin order: the
hand-off LEF equals one built from release 1.2.1's commit in every pin
(``make lef-compare``), so the chip's floorplan needs no change. The layout,
netlist, SPEF, Liberty models and constraints are new (run R37), and the chip
must take all of them. The function at the ports is release 1.3's: the egress
word carries the TIE flag in bit 62, and the ID register reads 0x52560002.
With TREADY held at 1, rank 0's word leaves 44 cycles after the pixel's bank
read and rank 1's 45 cycles after it, for every pixel (the latency testbench
measures both). In scan shift every SRAM macro now keeps its contents
(section 6). The block carries 72 groups of spare cells (Pallene-RVS
Specification, section 9.4), all unused.

11. Open items
==============

The following items are open after run R37.

1. The APB scan chain (462 flops) is not balanced with the core chains, because
   balancing them would mix clock domains in a chain.
2. The SRAM macros have a typical view only, so their timing and power are
   estimates, covered by a 10% derate. The shift power of section 6.1 is an
   estimate from the macros' Liberty views, which charge the clock pin's
   energy on every edge whether or not the macro is selected.
3. The GDS holds the SRAM macros as empty cells, which the chip's GDS merge must
   supply (section 7).
4. In capture (test_mode = 1, scan_en = 0) a macro works as in function, so a
   capture cycle may read or write any macro whose enable the shifted state
   decodes as set (section 6).
