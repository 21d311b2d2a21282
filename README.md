# Pallene-RVS

Release 1.4.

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
| ![Routed layout of pallene_rvs, run R37](runs/pallene_rvs_routed.png) | ![Routed layout of pallene_rvs_sq, run R42](runs/pallene_rvs_sq_routed.png) |
| Three bank columns on the west half, queue in the north-east corner, lanes to the east | Three bank columns at the north edge, queue in the north-east corner, lanes south of the banks |

The pictures were drawn from the layouts of runs R37 and R42, which run
R43 rebuilt byte for byte (final DEF, netlist and SPEF).

## Status

Release 1.4 adds the square derivative `pallene_rvs_sq` of the released
block (specification, section 18). Run R43, a clean checkout of commit
2f45032 with an empty build folder and the locked limits beside it, ran
`make signoff SIGNOFF_ARGS=--record`, which builds both layouts from one
synthesis and signs off all three configurations:

- `pallene_rvs` (1.125 GHz): **SIGNOFF PASS**, 28 passed.
- `pallene_rvs_1250` (1.25 GHz, same layout): **SIGNOFF PASS**, 28 passed.
- `pallene_rvs_sq` (1.125 GHz): **SIGNOFF PASS**, 28 passed.

Every project step of both layouts passed in the same run: the final
netlists proved EQUIVALENT to the RTL, utilization (54.37%, 54.34%), SLVT
(20.38%, 21.34%), fanout (14 sinks at worst in both), stage balance
(38.2 ps, 47.6 ps), scan shift with all 512 SRAM words held and its planted
fault failing, the clock trees against their plans, spares by region
(1.55%, 1.56%), latency and clock gates, four-state and random starts, the
eight planted RTL faults, the released layout's checksums and GDS XOR with
their planted faults failing, both hand-offs (16 and 12 views) read back
with their bad views failing (19 and 23), and the pins against release
1.2.1's LEF and against the square's frozen table, each with a moved pin
failing. make exited 0 after 223 minutes.

The released layout rebuilt on the new scripts equals release 1.3.1's
(commit 3776180) byte for byte: its final DEF, netlist and SPEF match the
checksums in runs/release_1_3_1.sha256, and its GDS compares clean by XOR
(44 layers, every text) against release 1.3.1's GDS rebuilt from its commit.

Run R44 then ran the release bars (`--release`) of all three
configurations on R43's build: **SIGNOFF PASS** for `pallene_rvs`,
`pallene_rvs_1250` and `pallene_rvs_sq` (29 passed each, the record check
among them; mutants 100% of all and 90.0% of control, survivors 98 and 101).
signoff/pending is empty. `.ci/run` on a clean clone of the release
commit 9040d6a, with an empty HOME and nothing else running, passed in
968 s (16.1 minutes), within the aim of 20.

Changes in release 1.4 (record: [runs/release_1_4.rst](runs/release_1_4.rst)):

- The square derivative: the same netlist and top module laid out in a
  194.94 x 194.94 um slot, with three bank columns at the north edge and the
  lanes south of them, chosen from two placed and routed candidates (runs
  R40, R41). Its pins keep the released edges and order, and its hand-off
  views carry the name `pallene_rvs_sq` (12 views: GDS, LEF, netlist, SPEF,
  and Liberty and SDC for func at 1.125 GHz and shift at SS and FF), each
  checked equal to the signed-off view apart from the name.
- One set of flow scripts builds both outlines, selected by `LAYOUT`, each
  in its own folder and with its own bump feed points.
- CI starts synthesis and both placed layouts first, and places the square
  and runs its early sign-off. The late synthesis netlist of release
  1.3.1's CI run came from make's scheduling, not from synthesis.
- The planted equivalence fault is keyed on a kept register's data pin.
- Two project checks are new for both layouts: the clock tree against its
  plan, and the spare groups by region.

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
- Power, static drop, timing through the SRAMs and the shift power rest on
  typical-only models and are estimates. The macros' Liberty views charge
  their clock pin on every edge, so the shift power estimate cannot show the
  access energy that the SRAM hold removes; it was not estimated for the
  derivative. The GDS holds the SRAMs as empty cells.
- In capture (test_mode 1, scan_en 0) the macros work as in function. The
  APB scan chain (462 flops) is not balanced with the 16 core chains, which
  would mix clock domains.
- The scan check and the shift power simulation run in Verilator; the
  team's simulator was not tried on the gate netlist.
- The layout stages' own extraction reads about 7 to 9 ps of setup below
  sign-off's (tools/README.rst, section 1).
- Each block is one flat level, so chip-level hold is covered only by the
  6 ps margin.



## Targets and results

The table gives each target as run R43 measured it (commit 2f45032), with
the release bars named where they ran. The released block's figures equal
release 1.3.1's (runs R37 and R38), since its layout is the same byte for
byte.

| Target | Specification | `pallene_rvs` at 1.25 GHz | `pallene_rvs` at 1.125 GHz | `pallene_rvs_sq` at 1.125 GHz |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS, release bars | **SIGNOFF PASS** (28 passed); release bars **passed** (R44, 29 passed) | **SIGNOFF PASS** (28 passed); release bars **passed** (R44, 29 passed) | **SIGNOFF PASS** (28 passed); release bars **passed** (R44, 29 passed) |
| Setup at SS, func | at least 0 (aim +10 at 1.25 GHz) | **+17.6 ps** | +48.6 ps | +54.0 ps |
| Setup at SS, shift | at least 0 | +591.1 ps | +591.1 ps | +594.3 ps |
| Hold at SS and FF, both modes | at least +6 ps | +13.0 ps (SS), +9.8 ps (FF) | same | +13.8 ps (SS), +9.6 ps (FF) |
| Slew, capacitance, fanout limits | none over | none over (worst slew 278 ps of 320) | same | none over (worst slew 277 ps of 320) |
| Clock tree at SS | skew 40 ps; insertion 320 ps (released) or 330 ps (square); port registers within 30 ps of the mean | skew 39.7 ps, insertion 298 ps, port registers within 15.7 ps | same tree | skew 30.5 ps, insertion 306 ps, port registers within 9.4 ps |
| Throughput | at most 16 cycles/pixel; 64 Mpixels/s | 16 cycles, 78.1 Mpixels/s | 16 cycles, 70.3 Mpixels/s | 16 cycles, 70.3 Mpixels/s |
| Power at TT on the workload | at most 65.0 mW | 47.8 mW (estimate) | 45.5 mW (estimate) | 45.7 mW (estimate) |
| Static IR drop per rail | at most 3% | 1.13% VDD, 1.58% VSS (estimate) | 1.04%, 1.52% | 1.60% VDD, 0.90% VSS |
| SLVT share | at most 35% | 20.38% | same layout | 21.34% |
| Bank read to lane score | 9 cycles, fixed | 9 cycles for every pixel | same | same RTL |
| Egress latency, TREADY at 1 | fixed, measured | rank 0 44, rank 1 45 cycles from the bank read | same | same RTL |
| Lane and broadcast flop fanout | at most 16 sinks after routing | 14 sinks at worst | same | 14 sinks at worst |
| Lane stage balance | within 15% of the period of the slowest stage | 38.2 ps (limit 120 ps) | same | 47.6 ps (limit 133 ps) |
| Scan | 17 chains, shift through all, every SRAM word unchanged | 17 chains, 13,793 flops, all 512 words of the 7 macros unchanged | same | 17 chains, 13,793 flops, all 512 words unchanged |
| DRC, LVS, routing | clean | 0 markers, LVS pass, 0 router violations | same | 0 markers, LVS pass (0 of 82,636 nets open), 0 router violations |
| Coverage | at least 99.76% lines, 99.18% branches | 99.76%, 99.18% | same | same bench |
| Mutants at a release | at least 100% of all, 90.0% of control | 100% of all (30 of 30), 90.0% of control (18 of 20), R44 | same (R44) | same (R44) |
| Equivalence | final netlist proved against the RTL | EQUIVALENT | same netlist | EQUIVALENT |
| Spare cells | 1% to 2% of placed cells, by region | 1,224 of 79,034 cells (1.55%), 72 groups in 8 regions | same | 1,224 of 78,246 cells (1.56%), 72 groups in 8 regions |
| Outline | 238.140 x 159.570 um; 194.94 x 194.94 um | same, 54.37% utilization | same | 194.94 x 194.94 um, 54.34% utilization |
| Pins | release 1.2.1's LEF; the square's frozen table | equal, 422 pins (make lef-compare) | same LEF | equal to its frozen table, 420 signal pins |
| Released layout | final DEF, netlist and SPEF equal to release 1.3.1's; GDS XOR clean | equal (3 checksums), XOR clean on 44 layers | same | |
| Hand-off views | GDS, LEF, netlist, SPEF, Liberty and SDC at SS and FF | 16 views read back, 19 bad views failed; tables from R43 | same views | 12 views renamed `pallene_rvs_sq`, each equal to the signed-off view but for the name, read back, 23 bad views failed; tables from R43 |
| make ci | passes on the release commit within 20 minutes | **passed in 968 s (16.1 min)** on the release commit 9040d6a, clean clone, empty HOME, nothing else running; release 1.3.1's took 27.6 min | | |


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
| `make signoff` | Builds both layouts from a clean checkout to GDS, runs the whole sign-off of the three configurations in two batches, and for each layout the proof of the final netlist, the project's own checks, the hand-off views and the pin comparison; for the released layout also the planted RTL faults, the checksums of release 1.3.1 and the GDS XOR against it (about 3.7 hours) |
| `make LAYOUT=pallene_rvs_sq TARGET` | Any layout, check or hand-off target for the square derivative, in build/flow_sq, build/checks_sq and build/handoff_sq |
| `make signoff-slack` | The sign-off command's slack and electrical checks of both grades, between layouts |
| `make handoff`, `make test-handoff` | The hand-off views (GDS, LEF, netlist, SPEF, and Liberty and SDC for func at each grade and shift, at SS and FF) in build/handoff, read back, and the bad views that must fail; with LAYOUT=pallene_rvs_sq the derivative's 12 views, renamed and checked against the signed-off views |
| `make handoff-tables RUN_NAME=Rnn` | The hand-off timing tables (clock latency, SRAM clock latency, port register offsets, worst paths, egress clock-to-output) from the hand-off views, one timing session per grade, mode and corner, written into the integration notes and the Hand-off Views document (about 15 minutes) |
| `make check-scan`, `make shift-power` | Scan shift of the final netlist with every SRAM word preloaded and checked; shift power at TT and 100 MHz from that simulation's activity (an estimate; the traced build takes over an hour) |
| `make lef-compare` | The hand-off LEF against one built from release 1.2.1's commit (about 11 minutes the first time), or the square's against its frozen pin table |
| `make release-compare`, `make release-xor` | The released layout's final DEF, netlist and SPEF against release 1.3.1's checksums, and its GDS by XOR against release 1.3.1's rebuilt from its commit |
| `make path-classes`, `make signoff-classes` | Setup endpoints by path class, placed and signed off |

The early sign-off run of the 1.125 GHz configuration reports
max_delays_ns = 1.689. That is how the sign-off command reports the figure:
the sum of the distinct set_max_delay values over the modes, 0.889 ns in func
(one core period of the grade) and 0.8 ns in shift (one core period of the
faster grade), not the bound of any one path. An early run on a copy of the
constraints with the shift bound at 889 ps reported 0.889.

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
