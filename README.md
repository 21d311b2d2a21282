# Pallene-RVS

Release 1.0: the layout of run R10 (commit 04732d0), signed off with the
sign-off command's release bars in run R11.

Pallene-RVS is the three-slope range-velocity solver of a coherent lidar SoC.
For each pixel it takes the FFT peaks of three chirp slopes on three 64-bit
AXI4-Stream ports, tests every pairing of a slope-A peak with a slope-B peak
against the slope-C peaks in four hypothesis lanes, keeps the two best
pairings and sends their range and velocity out on a 64-bit AXI4-Stream port.
Configuration is written over APB. It is one flat ASAP7 hard macro,
`pallene_rvs`, with six 64x256 peak banks and one 128x64 result queue, closed
at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![Routed layout of run R10](runs/pallene_rvs_routed.png)

Routed layout of run R10 (commit 04732d0): the three bank columns on the
west half, the queue in the north-east corner, the lanes to the east.

## Status

The block is **signed off**. Run R10, a clean checkout of commit 04732d0
rebuilt from an empty build folder with `make signoff`, gave **SIGNOFF PASS**
(27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record
not applicable), and every project check passed after it: the equivalence
proof of the final netlist, utilization, floorplan and scan targets, SLVT
share, flop fanout, stage balance, read-to-score latency, the scan shift
through all 17 chains, the four-state run and the runs from random start
states. Run R11 then ran `signoff run signoff/pallene_rvs.toml --release` on
the same checkout and build, and it passed too (28 checks passed, record
among them), with nothing open: signoff/pending is empty. The figures below
come from R10 and R11, and their records are
[runs/closure.rst](runs/closure.rst) and [runs/release.rst](runs/release.rst).
The hand-off views were built and read back from the R10 layout.

Closed since run R08: the flop fanout after routing (copies of the lane accept
bit), hold at FF (+3.5 ps to +7.5 ps, by an ECO stage on the routed
database), the frozen outline as a sign-off goal, the commit load after a
core reset that an overlapping APB reset had cancelled (design review DR-17),
reset tests at the minimum lengths, at every cycle of each crossing and from
random start states, hand-off views for both modes, and a failing case of
the equivalence proof that the checker decides.

Open items and weaknesses:

- Six lane and broadcast flops drive 15 sinks after routing, one under the
  limit of 16 (configuration and operand copies, each sized to 14 logic
  sinks plus a scan input).
- Hold at FF is +7.5 ps, 1.5 ps above the 6 ps that the block keeps for
  chip-level timing.
- The 16 core scan chains are balanced within one flop (810 or 811 flops),
  but the APB chain has 462. Balancing it with the core chains would mix
  clock domains in one chain, so the chains are balanced within each domain.
- 70,726 placed cells. The specification's planned size is about 71,000
  (section 3.1), taken from the L = 4 synthesis. The first plan's estimate
  was about 50,000 placed cells; four lanes, the smallest count that serves
  64 Mpixels/s, hold most of the difference.
- Power, static drop and timing through the SRAMs rest on typical-only SRAM
  models and on the specification's estimates of 3.5 mW per bank and 2 mW for
  the queue, so they are estimates. The GDS holds the SRAMs as empty cells,
  since the kit ships no SRAM layout.
- The sign-off command's own equivalence check rests 674 of 42,165 compare
  points (multiply registers) on 20,000 random cycles. The project's proof
  of the final netlist with the equivalence checker is complete.
- The layout flow's extraction and the hand-off SPEF differ from sign-off's
  by a few ps on the same layout (hand-off: setup 2.8 ps lower, hold at FF
  1.0 ps higher), and the cause was not found (run record Closure Runs,
  section 7).
- The block is one flat level, so flat timing across a hierarchy has nothing
  to judge, and chip-level hold is covered only by the 6 ps margin.
- One mutant survives: bank C1's read enable stuck at 1 is not seen at any
  output. This rests on reasoning, not on a test.

## Targets and results

The table gives each target of the specification against the figure measured
by the release run R11 on the build of run R10 (commit 04732d0).

| Target | Specification | Measured (R10, R11) |
|---|---|---|
| Sign-off command | SIGNOFF PASS, release bars | SIGNOFF PASS (R10, 27 passed; R11 with --release, 28 passed) |
| Core clock, setup at SS 0.63 V 100 C | 889 ps | +28.6 ps worst slack, both modes |
| Hold at SS and FF, both modes | not negative (block keeps 6 ps) | +10.8 ps (SS), +7.5 ps (FF) |
| APB clock and shift mode | 5 ns; 10 ns | met at SS, TT and FF (shift setup +700 ps) |
| Port budgets | 578 ps ingress, 400 ps egress, 2.5 ns APB | met; port register skew 10.9 ps at SS |
| Clock tree | slew at most 60 ps | 31.6 ps slew, 37.9 ps skew, 293 ps latency |
| Throughput | at most 17.5 cycles/pixel, at least 64 Mpixels/s | 16 cycles/pixel, 70.3 Mpixels/s |
| Outline and starting utilization | 3:2 at 54%, frozen | 238.140 x 159.570 um (38,000 um2), 53.57% |
| Signal layers | M1 to M7, M8 and M9 for power | none above M7 |
| Static IR drop per rail | at most 3% | 1.80% VDD, 2.72% VSS (estimate) |
| SLVT share | at most 35% | 14.01% |
| Bank read to lane score | at most 14 cycles, fixed | 9 cycles for every pixel |
| Lane and broadcast flop fanout after routing | at most 16 sinks | 15 sinks at worst |
| Lane stage balance after routing | within 133 ps of the slowest | 86.6 ps spread (score fastest, predict slowest) |
| Scan | 16 core chains and one APB chain | 16 x 810/811 and 1 x 462, a pattern shifted through all 17 |
| DRC, LVS, routing | clean | 0 markers, LVS pass, 0 router violations |
| Equivalence of the final netlist | proved | EQUIVALENT |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.75% / 99.17%; 96.7% and 100% |
| Power at TT on the workload | estimate 48 mW | 81.9 mW, 45.1 mW in SRAMs (estimate) |
| Placed cells | planned about 71,000 (first estimate about 50,000); at most 100,000 | 70,726 |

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

`build/` is a build area and is never committed.

## Contents

| Folder | Content |
|---|---|
| doc/ | Specification, interface, integration notes, design review, hand-off views |
| rtl/ | SystemVerilog of the block, one module per file |
| model/, tb/, tests/ | Reference model, top-level testbench, SRAM and clock-gate models, test inputs, own testbenches for latency and scan |
| constraints/ | SDC for the modes `func` and `shift`, and for the timing views |
| flow/ | Layout scripts by stage and the Makefile's settings |
| scripts/ | The project's own checks of the targets that sign-off does not measure |
| signoff/ | Sign-off configuration, the specification's locked limits and the list of open items |
| tools/ | Everything that names the team's tools: make include, synthesis script, equivalence jobs, versions |
| runs/ | Table of runs, run records, layout pictures and sign-off figures |
