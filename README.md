# Pallene-RVS

Release 1.1: the layout of run R15 (commit 04040e4), signed off with the
sign-off command's release bars in run R16. Release 1.0 is commit b9e69c5
(the layout of run R10); checking it out and running `make signoff`
rebuilds it.

Pallene-RVS is the three-slope range-velocity solver of a coherent lidar SoC.
For each pixel it takes the FFT peaks of three chirp slopes on three 64-bit
AXI4-Stream ports, tests every pairing of a slope-A peak with a slope-B peak
against the slope-C peaks in four hypothesis lanes, keeps the two best
pairings and sends their range and velocity out on a 64-bit AXI4-Stream port.
Configuration is written over APB. It is one flat ASAP7 hard macro,
`pallene_rvs`, with six 64x256 peak banks and one 128x64 result queue, closed
at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![Routed layout of run R15](runs/pallene_rvs_routed.png)

Routed layout of run R15 (commit 04040e4): the three bank columns on the
west half, the queue in the north-east corner, the lanes to the east.

## Status

The block is **signed off** as release 1.1. Run R15, a clean checkout of
commit 04040e4 rebuilt from an empty build folder with `make signoff`, gave
**SIGNOFF PASS** (28 checks passed, the lock among them; frozen, antenna,
rebuilt, levels, faults and record not applicable, record because the run
wrote runs/signoff.csv), and every project check passed after it: the
equivalence proof of the final netlist, utilization, floorplan and scan
targets, SLVT share, flop fanout, stage balance, read-to-score latency, the
clock-gate testbench, the scan shift through all 17 chains, the four-state
run and the runs from random start states. Run R16 then ran
`signoff run signoff/pallene_rvs.toml --release` on the same checkout and
build, and it passed, with nothing open: signoff/pending is empty. The
figures below come from R15 and R16, and their records are
[runs/release_1_1.rst](runs/release_1_1.rst) and
[runs/power.rst](runs/power.rst). The hand-off views were built and read
back from the R15 layout.

Release 1.1 recovers power: 44.4 mW at TT on the sustained workload against
81.9 mW in release 1.0, below the 65.0 mW target. Each SRAM macro's clock is
gated by its access enable (saving 20.0 mW), the lane and broadcast
configuration copies load only after a commit (1.9 mW), and the lane stage
operands load only for a pairing that exists (15.5 mW), each measured on a
routed layout (runs R12 to R14). A testbench of its own counts every new
clock gate's edges against the specification's counts, and fails on a gate
held open.

Open items and weaknesses:

- The sign-off command's mutant check counts the clock-gate testbench in a
  whole run (100% of all and 100% of control mutants in R15), but at a
  release only the locked testbench counts, and there the control score is
  90.0% (18 of 20) against release 1.0's 100%. The two survivors are lane 2's
  multiply gate enable held at 1 and a lost reset of lane 1's predict valid
  bit. Neither changes an output of the locked testbench: the first only
  clocks registers whose values are never read, and the second is cleared
  by the stage before within two cycles of any reset of the specification's
  length. The clock-gate testbench catches both, and the sign-off command's
  own proof stops undecided at eight cycles. The score of all mutants is
  96.7% at a release, as in release 1.0, with the same survivor (bank C1's
  read enable held at 1), which the clock-gate testbench now catches too.
  The edge counts cannot move into the locked testbench, because the
  sign-off command's design check refuses a testbench that binds probes into
  the design's cells. In a trial with each of the three mutants planted, the
  block's outputs were traced in every cycle of all twelve runs, with two
  one-cycle resets in test mode added to the resets run, and they equalled
  the good design's, so these runs cannot catch them at the ports.
- 52% of the power saving rests on the SRAM models' charge at the clock pin
  on every clock edge. Real macros that draw their power mainly on accesses
  would save less from their clock gates. Sign-off counts each macro twice,
  by its model (2.6 mW in all) and by the specification's estimate (23.0
  mW), so the integration notes give the split. Power, static drop and
  timing through the SRAMs rest on typical-only models, so they are
  estimates. The GDS holds the SRAMs as empty cells, since the kit ships no
  SRAM layout.
- Three lane flops (configuration weight copies) drive exactly 16 sinks
  after routing, the limit itself, and seven more drive 15.
- Hold at FF is +7.4 ps, 1.4 ps above the 6 ps that the block keeps for
  chip-level timing.
- The 16 core scan chains are balanced within one flop, but the APB chain
  has 462 flops. Balancing it with the core chains would mix clock domains
  in one chain, so the chains are balanced within each domain.
- 72,960 placed cells against the specification's planned size of about
  71,000 (section 3.1). The first plan's estimate was about 50,000; four
  lanes, the smallest count that serves 64 Mpixels/s, hold most of the
  difference, and the new clock gates and their tree added about 2,200.
- The SRAM macros are clocked during scan shift, so their contents are
  undefined after scan.
- The sign-off command's own equivalence check rests 673 of 42,178 compare
  points (multiply registers) on 20,000 random cycles. The project's proof
  of the final netlist with the equivalence checker is complete.
- The layout flow's extraction and the hand-off SPEF differ from sign-off's
  by a few ps on the same layout, and the cause was not found (run record
  Closure Runs, section 7).
- The block is one flat level, so flat timing across a hierarchy has nothing
  to judge, and chip-level hold is covered only by the 6 ps margin.
- `make ci` took about 41 minutes on a clean clone of commit 62d2341,
  against an aim of 20. Most of the growth was the five planted faults of the
  clock-gate testbench, each a Verilator build of several minutes, run one
  after another in check-selftest. Its cases now run four at a time with one
  thread each (SELFTEST_JOBS), and the clock-gate testbench builds in 3 to 5
  minutes on one thread, so check-selftest took 8.6 minutes against 30.4
  before on the same machine. `make ci` has not been timed since.

## Targets and results

The table gives each target of the specification against the figure measured
in release 1.1 by the whole run R15 and the release run R16 (commit 04040e4),
with release 1.0's figure (runs R10 and R11, commit 04732d0) beside it.

| Target | Specification | Release 1.1 (R15, R16) | Release 1.0 (R10, R11) |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS, release bars | SIGNOFF PASS (R15, 28 passed; R16 with --release) | SIGNOFF PASS |
| Power at TT on the workload | at most 65.0 mW (release 1.1); first estimate 48 mW | **44.4 mW** (2.6 mW SRAM models, 23.0 mW SRAM estimates; estimate) | 81.9 mW |
| Core clock, setup at SS 0.63 V 100 C | 889 ps, at least +20 ps | +27.0 ps worst slack, both modes | +28.6 ps |
| Hold at SS and FF, both modes | at least +6 ps | +12.6 ps (SS), +7.4 ps (FF) | +10.8 ps, +7.5 ps |
| APB clock and shift mode | 5 ns; 10 ns | met at SS, TT and FF (shift setup +703 ps) | met |
| Port budgets | 578 ps ingress, 400 ps egress, 2.5 ns APB | met; port register skew 10.7 ps at SS | met, 10.9 ps |
| Clock tree | slew at most 60 ps | 32.5 ps slew, 38.1 ps skew, 317 ps latency | 31.6, 37.9, 293 ps |
| Throughput | at most 17.5 cycles/pixel, at least 64 Mpixels/s | 16 cycles/pixel, 70.3 Mpixels/s | same |
| Outline and starting utilization | 3:2 at 54%, frozen | 238.140 x 159.570 um (38,000 um2), 53.99% | same outline, 53.57% |
| Signal layers | M1 to M7, M8 and M9 for power | none above M7 | same |
| Static IR drop per rail | at most 3% | 0.99% VDD, 1.48% VSS (estimate) | 1.80%, 2.72% |
| SLVT share | at most 35% | 11.93% | 14.01% |
| Bank read to lane score | at most 14 cycles, fixed | 9 cycles for every pixel | same |
| Lane and broadcast flop fanout after routing | at most 16 sinks | 16 sinks at worst | 15 |
| Lane stage balance after routing | within 133 ps of the slowest | 61.5 ps spread (score fastest, reduce slowest) | 86.6 ps |
| Scan | 16 core chains and one APB chain | 10 x 811, 6 x 810 and 1 x 462, a pattern shifted through all 17 | 16 x 810/811, 1 x 462 |
| DRC, LVS, routing | clean | 0 markers, LVS pass, 0 router violations | same |
| Equivalence of the final netlist | proved | EQUIVALENT | EQUIVALENT |
| Coverage | 90% lines and branches | 99.76% / 99.17% | 99.75% / 99.17% |
| Mutants, all and control | 85% and 70%; release 1.1 at least 1.0's | 100% and 100% with the clock-gate testbench (R15); 96.7% and **90.0%** by the locked testbench at a release (R16, open item) | 96.7% and 100% |
| Placed cells | planned about 71,000 (first estimate about 50,000); at most 100,000 | 72,960 | 70,726 |

## Use

Required tools: `signoff` (the project's sign-off command), OpenROAD,
KLayout, Verilator and the team's synthesis, layout, simulation and
equivalence tools, which are named with their versions and the step each runs
in [tools/README.rst](tools/README.rst). The ASAP7 platform is read where it
lies under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, coverage and mutants by sign-off, the flow through scan stitching, equivalence of the stitched netlist with the RTL, the early sign-off run on the placed DEF, the four-state and random-start simulations, and the project's own checks with their failing cases |
| `make place`, `make route`, `make eco`, `make gds` | The layout flow to each stage, every stage saving its database in build/flow/results; the ECO stage repairs the routed layout on extracted parasitics |
| `make signoff` | Rebuilds from a clean checkout to GDS, ECO stage included, runs the whole sign-off, the proof of the final netlist and the project's own checks |
| `make handoff` | Writes the hand-off views (GDS, LEF, netlist, SPEF, and Liberty and SDC for func and shift at SS and FF) into build/handoff and reads them back |
| `make eco-patch ECO_RTL=DIR ECO_BASE=NETLIST ECO_BASE_DEF=DEF` | A functional ECO in spare-cell kinds: synthesizes the RTL in DIR as usual and onto the spare masters of flow/settings.tcl, finds the endpoints of the routed base whose function changed, and writes the patch of gates and reconnections (build/eco/patch/patch.json), its report and the patched netlist; `make eco-equiv` proves the patched netlist equal to the RTL in DIR, and `make check-eco-cases` shows the patch script failing on a spare netlist with a foreign gate and on a patch without one reconnection |
| `make check-clock-gates` | The clock-gate testbench on the RTL: every gate's clock edges against the specification's counts, and one-cycle resets in mid-traffic |
| `python3 scripts/power_record.py RUN --netlist NETLIST --out FILE` | Power record tables (by part, unit, macro duty, register group, lane stage) from a sign-off run's power check |

`build/` is a build area and is never committed.

## Contents

| Folder | Content |
|---|---|
| doc/ | Specification, interface, integration notes, design review, hand-off views |
| rtl/ | SystemVerilog of the block, one module per file |
| model/, tb/, tests/ | Reference model, top-level testbench, SRAM and clock-gate models, test inputs, own testbenches for latency, scan and the clock gates |
| constraints/ | SDC for the modes `func` and `shift`, and for the timing views |
| flow/ | Layout scripts by stage and the Makefile's settings |
| scripts/ | The project's own checks of the targets that sign-off does not measure, and the power record generator |
| signoff/ | Sign-off configuration, the specification's locked limits and the list of open items |
| tools/ | Everything that names the team's tools: make include, synthesis script, equivalence jobs, versions |
| runs/ | Table of runs, run records, layout pictures and sign-off figures |
