# Pallene-RVS

Release 1.3.

Pallene-RVS is the three-slope range-velocity solver of a coherent lidar SoC.
For each pixel it takes the FFT peaks of three chirp slopes on three 64-bit
AXI4-Stream ports, tests every pairing of a slope-A peak with a slope-B peak
against the slope-C peaks in four hypothesis lanes, keeps the two best
pairings and sends their range and velocity out on a 64-bit AXI4-Stream port.
Configuration is written over APB. It is one flat ASAP7 hard macro,
`pallene_rvs`, with six 64x256 peak banks and one 128x64 result queue, signed
off at 1.125 GHz (889 ps) and 1.25 GHz (800 ps) at SS, 0.63 V, 100 C.

![Routed layout of run R32](runs/pallene_rvs_routed.png)

Routed layout of run R32 (commit 48aa02b): the three bank columns on the
west half, the queue in the north-east corner, the lanes to the east.

## Status

Release 1.3 is one layout signed off at two speed grades, 1.125 GHz (889 ps)
and 1.25 GHz (800 ps) at SS, with release 1.2.1's function (the egress TIE
flag, ID 0x52560002), outline and pins. Run R32, a clean checkout of commit
48aa02b with an empty build folder and the locked limits beside it, ran
`make signoff SIGNOFF_ARGS=--record`: **SIGNOFF PASS** for both
configurations (`pallene_rvs`, 28 passed; `pallene_rvs_1250`, 28 passed), and
every project step passed (equivalence of the final netlist, layout checks,
latency, clock gates, scan shift, random starts, the six planted RTL faults,
the 16 hand-off views read back with 19 bad views failing, and the pins
against a LEF built from release 1.2.1's commit 0cbf586). make exited 0 after
119 minutes. signoff/pending is empty. Run R33 then ran the release bars
(`--release`) on R32's build: **SIGNOFF PASS** at both grades (29 passed
each, the record check and mutants at 96.7% of all and 90.0% of control
among them).

The TIE flag is now part of the sources, so the flow builds the whole block
from its RTL. Release 1.2.1 (commit 0cbf586) and earlier are rebuilt from
their own commits with `make signoff`. The history is in
[runs/runs.rst](runs/runs.rst), and this release's record in
[runs/release_1_3.rst](runs/release_1_3.rst).

Open items and weaknesses:

- Setup at 1.25 GHz is +7.9 ps, 2.1 ps below the grade's aim of +10 ps (the
  target of 0 is met). The ingress pin paths bind: the 5% derate on the clock
  tree, which shares only its root buffer with the port's reference register,
  costs about 31 ps at SS and 33 ps of hold at FF, which hold buffers then
  take from the 229 ps that the 520 ps budget leaves (release record,
  section 4).
- The clock skew among registers is 40.5 ps at SS, 0.5 ps over the plan's
  target of 40 ps (specification, section 17.3); no limit binds it.
- Mutants at a release: 96.7% of all and 90.0% of control (R33), on target.
  The three survivors change only clocking and are caught by the clock-gate
  testbench, which the sign-off command's design check refuses to count.
- Power, static drop and timing through the SRAMs rest on typical-only models
  and are estimates. The GDS holds the SRAMs as empty cells.
- The SRAM macros are clocked and may be written in scan shift, so their
  contents are undefined after scan. The APB scan chain (462 flops) is not
  balanced with the 16 core chains, which would mix clock domains.
- The layout stages' own extraction reads about 7 to 9 ps of setup below
  sign-off's (tools/README.rst, section 1).
- `make ci` took 21.6 minutes on a clean clone of commit 2da5ab2 with an empty
  HOME while a layout and a sign-off run shared the machine, over the aim of
  20; the early runs of both grades now run side by side (commit 48aa02b),
  which was not timed on a quiet machine.
- The block is one flat level, so chip-level hold is covered only by the
  6 ps margin.

## Targets and results

The table gives each target as run R32 measured it (commit 48aa02b) at both
grades, beside release 1.2.1 (run R24, commit 29df8d2, at 1.125 GHz).

| Target | Specification | 1.25 GHz (R32) | 1.125 GHz (R32) | Release 1.2.1 (R24) |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS, release bars | **SIGNOFF PASS** (28 passed); release bars **passed** (R33, 29 passed) | **SIGNOFF PASS** (28 passed); release bars **passed** (R33, 29 passed) | SIGNOFF PASS, release bars passed |
| Setup at SS, func | at least 0 (aim +10 at 1.25 GHz) | **+7.9 ps** | +38.9 ps | +33.6 ps |
| Setup at SS, shift | at least 0 | +607.6 ps | +607.6 ps | +705.5 ps |
| Hold at SS and FF, both modes | at least +6 ps | +10.9 ps (SS), +9.9 ps (FF) | same | +19.6, +9.3 ps |
| Slew, capacitance, fanout limits | none over | none over (worst slew 263 ps of 320) | none over | none over |
| Throughput | at most 16 cycles/pixel; 78.0 / 64 Mpixels/s | 16 cycles, 78.1 Mpixels/s | 16 cycles, 70.3 Mpixels/s | 16 cycles, 70.3 |
| Power at TT on the workload | at most 65.0 mW | 48.1 mW (estimate) | 45.8 mW (estimate) | 44.9 mW |
| Static IR drop per rail | at most 3% | 1.04% VDD, 1.59% VSS (estimate) | 1.01%, 1.53% | 0.99%, 1.48% |
| SLVT share | at most 35% | 25.15% | same layout | 11.83% |
| Bank read to lane score | at most 14 cycles, fixed | 9 cycles for every pixel | same | 9 cycles |
| Egress latency, TREADY at 1 | fixed | rank 0 44, rank 1 45 cycles from the bank read | same | measured by a probe |
| Lane and broadcast flop fanout | at most 16 sinks | 15 sinks at worst | same | 16 |
| Lane stage balance | within 15% of the period | 64.5 ps (limit 120 ps) | same | 33.9 ps (limit 133) |
| Scan | 17 chains, shift through all | 17 chains, 13,793 flops shifted | same | 13,504 flops |
| DRC, LVS, routing | clean | 0 markers, LVS pass, 0 router violations | same | same |
| Coverage | at least 99.76% lines, 99.17% branches | 99.76%, 99.18% | same | 99.76%, 99.17% |
| Mutants | at a release at least 96.7% and 90.0% control | 96.7% and 90.0% at release (R33; survivors 6, 98, 101); whole run 100%, 100% | whole run 100%, 100% | 96.7%, 90.0% at release |
| Equivalence | final netlist proved against the RTL | EQUIVALENT | same netlist | EQUIVALENT |
| Spare cells | 1% to 2% of placed cells | 1,152 spares, 72 tie cells (1.6% of 77,243) | same | 1.6% of 74,956 |
| Outline | 238.140 x 159.570 um | same, 53.69% starting utilization | same | same, 53.99% |
| Pins | positions, layers and order of release 1.2.1's LEF | equal, 422 pins (make lef-compare) | same LEF | -- |
| Hand-off views | GDS, LEF, netlist, SPEF, Liberty and SDC at SS and FF | 16 views read back, 19 bad views failed | func views of its own | 12 views |

## Use

Required tools: `signoff` (the project's sign-off command; only its SIGNOFF
PASS signs the block off), OpenROAD, KLayout, Verilator and the team's
synthesis, layout, simulation and equivalence tools, which
[tools/README.rst](tools/README.rst) names with their versions and the step
each runs. The ASAP7 platform is read where it lies under
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, coverage and mutants by sign-off, the flow through scan stitching, equivalence of the stitched netlist with the RTL, the early sign-off run of both grades on the placed DEF, the four-state and random-start simulations, and the project's own checks with their failing cases |
| `make signoff` | Builds the layout from a clean checkout to GDS, runs the whole sign-off of both grades side by side, then the proof of the final netlist, the project's own checks, the planted RTL faults, the hand-off views and the pin comparison with release 1.2.1 |
| `make signoff-slack` | The sign-off command's slack and electrical checks of both grades, between layouts |
| `make handoff`, `make test-handoff` | The hand-off views (GDS, LEF, netlist, SPEF, and Liberty and SDC for func at each grade and shift, at SS and FF) in build/handoff, read back, and the bad views that must fail |
| `make lef-compare` | The hand-off LEF against one built from release 1.2.1's commit (about 11 minutes the first time) |
| `make path-classes`, `make signoff-classes` | Setup endpoints by path class, placed and signed off |

`build/` is a build area and is never committed.

## Contents

| Folder | Content |
|---|---|
| doc/ | Specification, interface, integration notes, design review, hand-off views |
| rtl/ | SystemVerilog of the block, one module per file |
| model/, tb/, tests/ | Reference model, top-level testbench, SRAM and clock-gate models, test inputs, own testbenches |
| constraints/ | SDC for the modes `func` (each grade by `SDC_GRADE`) and `shift`, and for the timing views |
| flow/ | Layout scripts by stage, the frozen pin table, the ECO stage and the hand-off views |
| scripts/ | The project's own checks of the targets that sign-off does not measure, and report generators |
| signoff/ | Sign-off configurations, the specification's locked limits and the list of open items |
| tools/ | Everything that names the team's tools: make include, synthesis scripts, equivalence jobs, versions |
| runs/ | Table of runs, run records, layout pictures and sign-off figures |
