# Pallene-RVS

Release 1.4.2.

Pallene-RVS is the three-slope range-velocity solver of a coherent lidar SoC.
For each pixel it takes the FFT peaks of three chirp slopes on three 64-bit
AXI4-Stream ports, tests every pairing of a slope-A peak with a slope-B peak
against the slope-C peaks in four hypothesis lanes, keeps the two best
pairings and sends their range and velocity out on a 64-bit AXI4-Stream port.
Configuration is written over APB. It is an ASAP7 hard macro with six 64x256
peak banks and one 128x64 result queue, in two footprints of one netlist:
`pallene_rvs`, 238.14 x 159.57 um, signed off at 1.125 GHz (889 ps) and
1.25 GHz (800 ps) at SS, 0.63 V, 100 C, and the square derivative
`pallene_rvs_sq`, 194.94 x 194.94 um, signed off at 1.125 GHz.

| `pallene_rvs` (released block) | `pallene_rvs_sq` (square derivative) |
|---|---|
| ![Routed layout of pallene_rvs, run R49](runs/pallene_rvs_routed.png) | ![Routed layout of pallene_rvs_sq, run R49](runs/pallene_rvs_sq_routed.png) |
| Three bank columns on the west half, queue in the north-east corner, lanes to the east | Three bank columns at the north edge, queue in the north-east corner, lanes south of the banks |

The pictures were drawn from the layouts of run R49.

## Status

The block is signed off. Run R49 ran `make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=5` in a clean checkout of commit fb6b88b, and make exited 0
after 124.5 minutes:

- `pallene_rvs` (1.125 GHz): **SIGNOFF PASS**, 28 passed.
- `pallene_rvs_1250` (1.25 GHz, same layout): **SIGNOFF PASS**, 28 passed.
- `pallene_rvs_sq` (1.125 GHz): **SIGNOFF PASS**, 28 passed.

Every project step of both layouts passed in the same run: the final
netlists proved EQUIVALENT to the RTL, utilization (53.77%, 53.74%), SLVT
(20.83%, 22.54%), fanout (15 sinks at worst in both), stage balance
(38.8 ps, 35.6 ps), the clock plans (skew 35.0 ps and 36.1 ps against
40 ps), scan shift with all 512 SRAM words held and its planted fault
failing, spares by region, latency and clock gates, the four-state and
random starts, the 1,000 core-first starts, the eight planted RTL faults,
the pins against release 1.2.1's LEF and against the square's frozen table
with a moved pin failing, and the hand-off views of both footprints read
back, with 19 and 23 bad views failing. signoff/pending is empty.

Run R50, the sign-off command's release bars (`--release`), then ran on
R49's build, each configuration in a folder of its own: **SIGNOFF PASS** for
`pallene_rvs`, `pallene_rvs_1250` and `pallene_rvs_sq` (29 passed each;
mutants 100% of all and 90.0% of control, survivors 98 and 101).

Changes in release 1.4.2 (record:
[runs/release_1_4_2.rst](runs/release_1_4_2.rst)):

- The ECO stage balances the clock tree on the routed extraction. While the
  skew at SS exceeds 34 ps, it swaps a clock buffer above the latest
  registers to a faster threshold voltage, in place. Each layout needed one
  swap. The square's skew was 42.0 ps in release 1.4.1, over its plan.
- Under the source constraints the timer credits each port path with the
  clock pessimism that its register shares with the reference register. The
  hand-off SDC now gives each port's plain delay back the smallest such
  credit among the port's paths, so the written functional constraints at
  FF no longer fall 2.0 ps below the source on the TREADY path from the
  core reset synchronizer.

Changes in release 1.4.1:

- No port takes a transfer at the edge at which its domain's reset acts.
  TREADY and PREADY are gated by the second stage of the reset
  synchronizer, and an APB access held open across an APB reset ends after
  it with PSLVERR = 1 and no effect. `+test=reset_edge` failed in every
  trial before the mend.
- After its reset the core loads only a commit request that rose after it
  had seen the request low, so a request left at 1 from power-up is never
  loaded and a commit open at a core reset is dropped.
  `make random-start-core-first` failed on 13 of 1,000 random starts before
  the mend.
- The 10% SRAM derate now reaches the macros' setup and hold checks
  (55 ps), and scan_en is timed in shift mode on its 4.0 ns budget. The
  functional constraints' switch for free test pins, which no step set, is
  gone.
- The released layout no longer equals release 1.3.1's, so make signoff no
  longer runs `make release-compare` and `make release-xor`. They stay in
  scripts/release_compare.mk and run at commit d25a366 (release 1.4).

Open items and weaknesses:

- Control mutants at a release stand at 90.0% of control (target 90.0%,
  aim 100%), 100% of all. Survivor 98 (lane 1's predict-active bit without
  its reset) reloads from a reset stage in every cycle, so no core reset
  within the specification's minimum of 8 cycles can show it. Survivor 101
  (lane 2's multiply gate enable with its pairing term held at 1) changes
  only gated clock edges. A testbench probe that counts them at the clock
  gate wrappers caught it, but the sign-off command's design check refuses
  a bench that reaches inside the design (`bench/inside`), so the probe was
  not kept. Both are caught by the clock-gate bench, which does not count
  at a release, and 101 by the planted RTL fault `lane_multiply_gate_open`.
- test_mode is a static pin, held by case analysis in both modes, and is
  timed in no mode.
- The core reset synchronizer's second stage now sits at the west edge,
  beside the TREADY gates, about 210 um from its first stage, which leaves
  about 460 ps instead of 630 ps for a metastable first stage to settle at
  SS (design review DR-35). No bound holds the two stages together.
- The internal reset acts at the third edge after the pin falls, or at the
  fourth if the first stage resolves late. The simulations have no
  metastability, so only the third is tested.
- A testbench run started with options it was not written for (the
  directed run with random initial values) printed errors without end
  after `BENCH FAIL` and `$finish`, until it was stopped. The runs that
  the project makes end.
- Power, static drop, timing through the SRAMs and the shift power rest on
  typical-only models and are estimates. The macros' Liberty views charge
  their clock pin on every edge, so the shift power estimate cannot show the
  access energy that the SRAM hold removes; it was not estimated for the
  derivative and was not run again for releases 1.4.1 and 1.4.2. The GDS
  holds the SRAMs as empty cells.
- In capture (test_mode 1, scan_en 0) the macros work as in function. The
  APB scan chain (462 flops) is not balanced with the 16 core chains, which
  would mix clock domains.
- The scan check and the shift power simulation run in Verilator; the
  team's simulator was not tried on the gate netlist.
- The layout stages' own extraction reads about 7 to 9 ps of setup below
  sign-off's (tools/README.rst, section 1), and the clock skew 1.8 to 3.4 ps
  below it. The ECO stage's skew aim of 34 ps rests on that difference,
  measured on two layouts.
- A hand-off SDC port whose paths share different lengths of the tree with
  the reference register can only lose slack against the source
  constraints. In the derivative's SS views apb_pslverr loses 0.90 ps of
  setup and 4.70 ps of hold.
- Each block is one flat level, so chip-level hold is covered only by the
  6 ps margin.

## Targets and results

The table gives each target as run R49 measured it (commit fb6b88b), with
the release bars (run R50) named where they ran.

| Target | Specification | `pallene_rvs` at 1.25 GHz | `pallene_rvs` at 1.125 GHz | `pallene_rvs_sq` at 1.125 GHz |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS, release bars | **SIGNOFF PASS** (28 passed); release bars **passed** (29 passed) | **SIGNOFF PASS** (28 passed); release bars **passed** (29 passed) | **SIGNOFF PASS** (28 passed); release bars **passed** (29 passed) |
| Setup at SS, func | at least 0 (aim +10 at 1.25 GHz) | **+17.0 ps** | +50.1 ps | +47.3 ps |
| Setup at SS, shift | at least 0 | +599.1 ps | +599.1 ps | +601.8 ps |
| Hold at SS and FF, both modes | at least +6 ps | +13.0 ps (SS), +9.1 ps (FF) | same | +16.4 ps (SS), +8.6 ps (FF) |
| SRAM inputs (55 ps hold and setup requirement) | at least 0 | setup +132.5 ps (SS), hold +80.3 ps (SS), +14.1 ps (FF) | setup +221.5 ps (SS), hold as at 1.25 GHz | setup +173.0 ps (SS), hold +75.0 ps (SS), +12.1 ps (FF) |
| scan_en in shift (4.0 ns budget) | at least 0 | setup +4,541.1 ps (SS), hold +30.1 ps (SS), +24.6 ps (FF) | same | setup +3,860.4 ps (SS), hold +36.1 ps (SS), +28.2 ps (FF) |
| Slew, capacitance, fanout limits | none over | none over (worst slew 261 ps of 320) | same | none over (worst slew 266 ps of 320) |
| Clock tree at SS | skew 40 ps; insertion 320 ps (released) or 330 ps (square); port registers within 30 ps of the mean | skew 35.0 ps, insertion 300 ps, port registers within 18.0 ps | same tree | skew 36.1 ps, insertion 318 ps, port registers within 21.4 ps |
| Throughput | at most 16 cycles/pixel; 64 Mpixels/s | 16 cycles, 78.1 Mpixels/s | 16 cycles, 70.3 Mpixels/s | 16 cycles, 70.3 Mpixels/s |
| Power at TT on the workload | at most 65.0 mW | 47.7 mW (estimate) | 45.4 mW (estimate) | 45.4 mW (estimate) |
| Static IR drop per rail | at most 3% | 1.03% VDD, 1.56% VSS (estimate) | 1.00% VDD, 1.50% VSS | 1.65% VDD, 0.98% VSS (estimate) |
| SLVT share | at most 35% | 20.83% | same layout | 22.54% |
| Bank read to lane score | 9 cycles, fixed | 9 cycles for every pixel | same | same RTL |
| Egress latency, TREADY at 1 | fixed, measured | rank 0 44, rank 1 45 cycles from the bank read | same | same RTL |
| Lane and broadcast flop fanout | at most 16 sinks after routing | 15 sinks at worst | same | 15 sinks at worst |
| Lane stage balance | within 15% of the period of the slowest stage | 38.8 ps (limit 120 ps) | same | 35.6 ps (limit 133 ps) |
| Scan | 17 chains, shift through all, every SRAM word unchanged | 17 chains, 13,794 flops, all 512 words of the 7 macros unchanged | same | 17 chains, 13,794 flops, all 512 words unchanged |
| DRC, LVS, routing | clean | 0 markers, LVS pass (0 of 81,704 nets open), 0 router violations | same | 0 markers, LVS pass (0 of 81,491 nets open), 0 router violations |
| Coverage | at least 99.76% lines, 99.18% branches | 99.76%, 99.19% | same | same bench |
| Mutants at a release | at least 100% of all, 90.0% of control | 100% of all (30 of 30), 90.0% of control (18 of 20) | same | same |
| Equivalence | final netlist proved against the RTL | EQUIVALENT | same netlist | EQUIVALENT |
| Spare cells | 1% to 2% of placed cells, by region | 1,224 of 76,982 cells (1.59%), 72 groups in 8 regions | same | 1,224 of 76,768 cells (1.59%), 72 groups in 8 regions |
| Outline | 238.140 x 159.570 um; 194.94 x 194.94 um | same, 53.77% utilization | same | 194.94 x 194.94 um, 53.74% utilization |
| Pins | release 1.2.1's LEF; the square's frozen table | equal, 422 pins (make lef-compare) | same LEF | equal to its frozen table, 420 signal pins |
| Hand-off views | GDS, LEF, netlist, SPEF, Liberty and SDC at SS and FF | 16 views written and read back, written SDC within 0.001 ps of the source at every port, 19 bad views failed; tables from R49 | same views | 12 views renamed `pallene_rvs_sq`, each equal to the signed-off view but for the name, read back, 23 bad views failed; tables from R49 |
| make ci | passes on the release commit within 20 minutes | **passed in 892 s (14.9 min)** on the release commit 74d20da, clean clone, empty HOME, nothing else running; release 1.4.1's took 880 s | | |


## Use

Required tools: `signoff` (the project's sign-off command; only its SIGNOFF
PASS signs the block off), OpenROAD, KLayout, Verilator and the team's
synthesis, layout, simulation and equivalence tools, which
[tools/README.rst](tools/README.rst) names with their versions and the step
each runs. The ASAP7 platform is read where it lies under
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, coverage and mutants by sign-off, both layouts' flows through scan stitching, equivalence of the stitched netlist with the RTL, the early sign-off runs of all three configurations on the placed DEFs, the four-state and random-start simulations, and the project's own checks with their failing cases |
| `make signoff` | Builds both layouts from a clean checkout to GDS, runs the whole sign-off of the three configurations in two batches, and for each layout the proof of the final netlist, the project's own checks, the hand-off views and the pin comparison; for the released layout also the planted RTL faults and the random starts (about 2.1 hours). With 47 GB of memory, give `SIGNOFF_JOBS=5`: the default of 7 jobs for each of the two side-by-side runs ran out of memory once |
| `make LAYOUT=pallene_rvs_sq TARGET` | Any layout, check or hand-off target for the square derivative, in build/flow_sq, build/checks_sq and build/handoff_sq |
| `make signoff-slack` | The sign-off command's slack and electrical checks of both grades, between layouts |
| `make handoff`, `make test-handoff` | The hand-off views (GDS, LEF, netlist, SPEF, and Liberty and SDC for func at each grade and shift, at SS and FF) in build/handoff, read back, and the bad views that must fail; with LAYOUT=pallene_rvs_sq the derivative's 12 views, renamed and checked against the signed-off views |
| `make handoff-tables RUN_NAME=Rnn` | The hand-off timing tables (clock latency, SRAM clock latency, port register offsets, worst paths, egress clock-to-output) from the hand-off views, one timing session per grade, mode and corner, written into the integration notes and the Hand-off Views document (about 15 minutes) |
| `make check-scan`, `make shift-power` | Scan shift of the final netlist with every SRAM word preloaded and checked; shift power at TT and 100 MHz from that simulation's activity (an estimate; the traced build takes over an hour) |
| `make lef-compare` | The hand-off LEF against one built from release 1.2.1's commit (about 11 minutes the first time), or the square's against its frozen pin table |
| `make random-start-core-first` | The random start with the core reset alone first and the APB reset after the core's wait, from 1,000 seeds (about 5 minutes) |
| `make path-classes`, `make signoff-classes` | Setup endpoints by path class, placed and signed off |

The sign-off runs of the 1.125 GHz configuration report max_delays_ns =
11.689. That is how the sign-off command reports the figure: the sum of the
distinct set_max_delay values over the modes, 0.889 ns in func (one core
period of the grade), and 0.8 ns (one core period of the faster grade) and
10 ns (scan_en's launch on the other clock) in shift, not the bound of any
one path. `make release-compare` and `make release-xor`, which compare the
released layout with release 1.3.1's, run at commit d25a366 (release 1.4).

`build/` is a build area and is never committed.

## Contents

| Folder | Content |
|---|---|
| doc/ | Specification, interface, integration notes and hand-off views of both footprints, design review |
| rtl/ | SystemVerilog of the block, one module per file |
| model/, tb/, tests/ | Reference model, top-level testbench, SRAM and clock-gate models, test inputs, own testbenches |
| constraints/ | SDC for the modes `func` (each grade by `SDC_GRADE`) and `shift`, and for the timing views |
| flow/ | Layout scripts by stage, the frozen pin table, the ECO stage and the hand-off views |
| scripts/ | The project's own checks of the targets that sign-off does not measure, and report generators |
| signoff/ | Sign-off configurations, the specification's locked limits and the list of open items |
| tools/ | Everything that names the team's tools: make include, synthesis scripts, equivalence jobs, versions |
| runs/ | Table of runs, run records, layout pictures and sign-off figures |
