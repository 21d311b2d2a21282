====================================================
Pallene-RVS Whole Sign-off Runs (R05, R06, R07, R08)
====================================================

1. First whole run (R05)
========================

The first whole sign-off run on the routed GDS (layout of commit 9c29915, RTL
of commit 92629ef) failed four checks. Timing, DRC, LVS, power and the
function checks passed.

::

   fail unread_input: 29 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_pstrb[3], ...
   fail unlisted/func: 1016 crossings with no [[crossing]] entry
   error drop/VSS: power.sources: ['M9', 56.08, 158.0] lies on no wire of VSS
   error run: runs/signoff.csv has no row for pallene_rvs

The unread inputs are the spare bits of the interface specification. They are
listed under [[allow]] with that reason. The crossings are the synchronized
levels (commit request and acknowledge, sticky flags, the core enable), the
transfer set qualified by the synchronized request, and the reset pins. Each
is listed with its scheme. The VSS feed point lay 0.04 um beyond the end of an
M9 strap, because the points were written from an earlier grid. The points
are now written from the routed DEF before every whole run and kept 0.5 um
inside the straps' ends.

2. Second whole run (R06)
=========================

Commit 8634484 passed 26 checks and failed two, with every project check
passing.

::

   fail reset/rst_core_n: rst_apb_n reaches u_apb_regs.g_visible[0].u_gate.u_cell.ENA, which is no flip-flop ... and 709 more
   fail drop/VDD: 3.5984 % (at most 3), 25.2 mV at u_egress.u_queue.u_macro (227.816, 147.12)
   fail drop/VSS: 3.1587 % (at most 3), 22.1 mV at clkbuf_leaf_9_clk_core (14.094, 126.36)

Synthesis built the test bypass mux of the reset synchronizer with its
consensus term, (test_mode | second) & (~test_mode | ~rst_n) & (second |
~rst_n), so with test_mode held at 0 the raw pin still reached every clock
gate's enable. The bypass is now an OR of the pin, gated by test_mode, with a
synchronizer that is held clear in test mode (commit 2f58c15). Its function in
both modes is unchanged and the testbench passes.

The drop rose from 2.99% in R05 to 3.60% when each bump was fed at four
points within its middle 12 um, and the layout had changed too. Feeding the
whole 16 um square again and halving the M8 and M9 strap pitch to 12.5 um
addresses it.

3. Grid trial (R07)
===================

A layout with M8 and M9 straps at 12.5 um was run through routing, grid, DRC,
drop, slack and electrical checks only. The drop passed on both rails, and
DRC, grid and routing stayed clean. Ten pins missed the SS slew limit by
2.3 ps::

   fail slew/func/SS: 10 pins over; worst rebuffer6263/A 0.3223 ns (at most 0.32)

Slew is now repaired on global routes with a 10% margin, and hold to a 10 ps
margin, to leave room for what detailed routing adds.

.. table:: Table 1. Whole runs before and after

   =============================  ==========  ==========  ==========
   Figure                         R05         R06         R07
   =============================  ==========  ==========  ==========
   placed cells                   70,929      69,269      --
   utilization                    56.3%       55.9%       --
   setup slack, worst corner      +32.0 ps    +29.8 ps    +34.2 ps
   hold slack, worst corner       +4.9 ps     +2.7 ps     +3.4 ps
   power at TT (workload)         81.6 mW     81.4 mW     --
   static drop VDD / VSS          2.99% / --  3.60/3.16%  pass
   router and DRC markers         0 / 0       0 / 0       0 / 0
   failed checks                  4           3           1
   =============================  ==========  ==========  ==========

4. Clean checkout (R08)
=======================

A clean checkout of commit 20ef7a5 was rebuilt to GDS and signed off with
``make signoff`` (19 minutes on this machine, 9.7 GB at most, while the CI run
shared it). The sign-off command passed::

   SIGNOFF PASS pallene_rvs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote runs/signoff.csv with ``--record``, so record was not judged.
Setup slack was +30.9 ps at SS and hold +3.5 ps at FF; the static drop was
1.82% on VDD and 2.78% on VSS, both at the queue macro; power at TT was
82.0 mW. Of the project's own checks, utilization, floorplan and scan
targets, SLVT share (11.48%), stage balance (61.0 ps spread), the
read-to-score latency (9 cycles) and the scan shift through all 17 chains
passed, and the flop fanout check failed::

   sinks  repeaters  flop
      20          2  g_lane[0].u_lane.score_accept_q$_DFF_P_
      20          1  g_lane[2].u_lane.score_accept_q$_DFF_P_
   FAIL flop fanout: worst 20 sinks at g_lane[0].u_lane.score_accept_q$_DFF_P_, 2 of 8878 flops over 16

The accept bit of each lane feeds every compare of the selector's running
best two, and repair after global routing buffered the net; R06's layout had
held it at 15. The make target stopped at that failure, so the remaining
checks were run with ``make -k checks`` on the same build. It now runs them
all. The miss is listed in signoff/pending. The hand-off views were written
from this layout and passed their read-back checks.
