# Pallene-RVS

Pallene-RVS is the three-slope range-velocity solver of a coherent lidar SoC.
For each pixel it takes the FFT peaks of three chirp slopes on three 64-bit
AXI4-Stream ports, tests every pairing of a slope-A peak with a slope-B peak
against the slope-C peaks in four hypothesis lanes, keeps the two best
pairings and sends their range and velocity out on a 64-bit AXI4-Stream port.
Configuration is written over APB. It is one flat ASAP7 hard macro,
`pallene_rvs`, with six 64x256 peak banks and one 128x64 result queue, closed
at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![Routed layout of run R08](runs/pallene_rvs_routed.png)

Routed layout of run R08 (commit 20ef7a5): the three bank columns on the
west half, the queue in the north-east corner, the lanes to the east.

## Status

The figures below come from run R08: a clean checkout of commit 20ef7a5
rebuilt to GDS with `make signoff`. Commit f7d9748, which came after R08,
adds the scan enable tree to the slew repair on global routes; its layout has
not had a whole sign-off run yet. The sign-off command gave **SIGNOFF PASS**
on that run, with 28 checks passed and frozen, antenna, rebuilt, levels,
faults and record not applicable (ASAP7 has no antenna rules, and the run
wrote runs/signoff.csv for the record check of later runs).

The design is **not signed off**, because one of the project's own checks
fails: after routing, two lane flops (`score_accept_q` of lanes 0 and 2) drive
20 sinks against the limit of 16. It is listed in signoff/pending with its
cause. The RTL and the outline are frozen (specification, section 15); the fix
is a register copy in the lane's score stage, which the freeze allows because
a check fails.

Open items and weaknesses:

- Flop fanout after routing, as above.
- The 16 core scan chains are balanced within one flop (809 or 810 flops),
  but the APB chain has 462. Balancing it with the core chains would mix
  clock domains in one chain, so the chains are balanced within each domain.
- 71,197 placed cells against the plan's estimate of about 50,000. Four lanes,
  the smallest count that serves 64 Mpixels/s, hold most of them (run record
  Lane Count Syntheses). The specification's ceiling is 100,000.
- Power and static drop rest on typical-only SRAM models with the
  specification's estimates of 3.5 mW per bank and 2 mW for the queue, so they
  are estimates. Timing through the SRAMs is also an estimate.
- The hand-off views cover functional mode only, and the GDS holds the SRAMs
  as empty cells, since the kit ships no SRAM layout.
- The block is one flat level, so flat timing across a hierarchy has nothing
  to judge.
- The equivalence flow's failing case (a swapped gate) now ends as
  INCONCLUSIVE rather than NOT-EQUIVALENT, so it shows a refusal, not a proof
  of difference.

## Targets and results

The table gives each target of the specification against the figure measured
by the run named in its last column.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (28 passed) | R08 |
| Core clock, setup at SS 0.63 V 100 C | 889 ps | +30.9 ps worst slack | R08 |
| Hold at SS and FF | not negative | +6.6 ps (SS), +3.5 ps (FF) | R08 |
| APB clock and shift mode | 5 ns; 10 ns | met at SS, TT and FF in both modes (shift setup +661 ps) | R08 |
| Port budgets | 578 ps ingress, 400 ps egress, 2.5 ns APB | met; port register skew 14.6 ps | R08 |
| Clock tree | slew at most 60 ps | 28.3 ps slew, 30.3 ps skew, 287 ps latency | R08 |
| Throughput | at most 17.5 cycles/pixel, at least 64 Mpixels/s | 16 cycles/pixel, 70.3 Mpixels/s | R08 |
| Outline and starting utilization | 3:2 at 54% | 238.140 x 159.570 um, 53.95% | R08 |
| Signal layers | M1 to M7, M8 and M9 for power | none above M7 | R08 |
| Static IR drop per rail | at most 3% | 1.82% VDD, 2.78% VSS | R08 |
| SLVT share | at most 35% | 11.48% | R08 |
| Bank read to lane score | at most 14 cycles, fixed | 9 cycles for every pixel | R08 |
| Lane and broadcast flop fanout after routing | at most 16 sinks | 20 sinks at 2 flops (open) | R08 |
| Lane stage balance after routing | within 133 ps of the slowest | 61.0 ps spread (reduce slowest, score fastest) | R08 |
| Scan | 16 core chains and one APB chain | 16 x 809/810 and 1 x 462, a pattern shifted through all 17 at its exact length | R08 |
| DRC, LVS, routing | clean | 0 markers, LVS pass, 0 router violations | R08 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% / 99.1%; 96.7% and 100% | R08 |
| Power at TT on the workload | estimate 48 mW | 82.0 mW, 45.1 mW in SRAMs (estimate) | R08 |
| Placed cells | about 50,000 (ceiling 100,000) | 71,197 | R08 |

## Use

Required tools: `signoff` (the project's sign-off command), OpenROAD,
KLayout, Verilator and the team's synthesis, layout, simulation and
equivalence tools, which are named with their versions and the step each runs
in [tools/README.rst](tools/README.rst). The ASAP7 platform is read where it
lies under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, coverage and mutants by sign-off, the flow through scan stitching with its checks, equivalence of the stitched netlist with the RTL, the early sign-off run, and the project's own checks with their failing cases |
| `make place`, `make route`, `make gds` | The layout flow to each stage, every stage saving its database in build/flow/results |
| `make signoff` | Rebuilds from a clean checkout to GDS, runs the whole sign-off and the project's own checks |
| `make handoff` | Writes the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) into build/handoff |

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
