# Pallene-RVS

Release 1.3.1.

Pallene-RVS is the three-slope range-velocity solver of a coherent lidar SoC.
For each pixel it takes the FFT peaks of three chirp slopes on three 64-bit
AXI4-Stream ports, tests every pairing of a slope-A peak with a slope-B peak
against the slope-C peaks in four hypothesis lanes, keeps the two best
pairings and sends their range and velocity out on a 64-bit AXI4-Stream port.
Configuration is written over APB. It is one flat ASAP7 hard macro,
`pallene_rvs`, with six 64x256 peak banks and one 128x64 result queue, signed
off at 1.125 GHz (889 ps) and 1.25 GHz (800 ps) at SS, 0.63 V, 100 C.

![Routed layout of run R37](runs/pallene_rvs_routed.png)

Routed layout of run R37 (commit 3776180): the three bank columns on the
west half, the queue in the north-east corner, the lanes to the east.

## Status

Release 1.3.1 below is the signed-off release. Release 1.4, which adds the
square-outline derivative `pallene_rvs_sq` (194.94 x 194.94 um, the same
netlist at 1.125 GHz; specification, section 18), is not yet signed off. Its
layout of commit 5a0852b passed every check of a whole sign-off run (R42)
but the record, because the derivative had no recorded figures yet: setup
+54.0 ps (func, SS), +594.3 ps (shift), hold +13.8 ps (SS) and +9.6 ps (FF),
skew 30.5 ps, static drop 1.60%, power 45.7 mW at TT (an estimate). Its
project checks passed on that layout, and its 12 hand-off views read back.
Run R43, the clean `make signoff SIGNOFF_ARGS=--record` of commit 2f45032,
gave SIGNOFF PASS for all three configurations (`pallene_rvs`,
`pallene_rvs_1250` and `pallene_rvs_sq`, 28 passed each), and the released
layout rebuilt to release 1.3.1's checksums with its GDS XOR clean; its
remaining project steps and the release bars were still running when this
was written ([runs/release_1_4.rst](runs/release_1_4.rst)).

![Routed layout of the square derivative, run R42](runs/pallene_rvs_sq_routed.png)


Release 1.3.1 is a maintenance release of release 1.3's block, with the same
outline, pins and function (ID 0x52560002), signed off at two speed grades,
1.125 GHz (889 ps) and 1.25 GHz (800 ps) at SS. Run R37, a clean checkout of
commit 3776180 with an empty build folder and the locked limits beside it, ran
`make signoff SIGNOFF_ARGS=--record`: **SIGNOFF PASS** for both
configurations (`pallene_rvs`, 28 passed; `pallene_rvs_1250`, 28 passed), and
every project step passed (equivalence of the final netlist, layout checks,
latency, clock gates, scan shift with every SRAM word held and its planted
fault, random starts, the eight planted RTL faults, the 16 hand-off views read
back with the bad views failing, and the pins against release 1.2.1's LEF). Run R38 then ran the
release bars (`--release`) on R37's build: **SIGNOFF PASS** at both grades
(29 passed each, the record check and mutants among them: 100% of all and
90.0% of control, survivors 98 and 101). signoff/pending is empty.

Changes from release 1.3 (record: [runs/release_1_3_1.rst](runs/release_1_3_1.rst)):

- Every SRAM wrapper holds its macro deselected and unwritten while scan_en
  is 1, so scan shift keeps every macro word (specification, section 4.1).
  The scan check preloads every word of all seven macros, shifts every chain
  and checks every word; a netlist copy with one bank's enables tied high
  fails it.
- The testbench counts macro accesses in the SRAM models and checks them
  against the specification's counts, which catches release 1.3's surviving
  mutant 6, and compares each lane's operand gate edges where the project's
  clock-gate model is compiled.
- The integration notes' clock latency tables and the Hand-off Views
  document's tables are written from the release run's views by
  `make handoff-tables`, for both grades at SS and FF.
- Two changes at the ingress clock were tried (runs R35, R36); both lowered
  setup at 1.25 GHz and were taken out.

The history is in [runs/runs.rst](runs/runs.rst). Release 1.3 (commit
017833e, runs R32 and R33) and earlier are rebuilt from their own commits with
`make signoff`.

Open items and weaknesses:

- Control mutants at a release stand at 90.0% (R38), against the aim of
  100%; the target of 96.7% of all is met (100%). Two survivors remain.
  98 (lane 1's predict-active bit without its reset): the bit reloads from a
  reset stage in every cycle, so any core reset of two cycles or more clears
  it, and the specification's minimum is 8 cycles; no run within the
  specification can see it at the ports or in the models. 101 (lane 2's
  multiply gate enable with its pairing term held at 1): only the gated clock
  edges change. The testbench's lane gate edge check sees it wherever the
  project's clock-gate model is compiled (planted fault
  `lane_multiply_gate_open` in `make signoff`), but the sign-off command
  models kit cells from Liberty, so its mutant run does not. The clock-gate
  bench catches both and counts only in a whole run.
- Setup at 1.25 GHz is +17.6 ps at SS and meets the grade's aim of +10 ps.
  The ingress pin paths still bind it; two changes at the ingress clock
  (runs R35, R36) lowered it and were taken out (release record, section 3).
- Power, static drop, timing through the SRAMs and the shift power rest on
  typical-only models and are estimates. The macros' Liberty views charge
  their clock pin on every edge, so the shift power estimate (11.16 mW before
  the SRAM hold, 11.01 mW after) cannot show the access energy that the hold
  removes. The GDS holds the SRAMs as empty cells.
- In capture (test_mode 1, scan_en 0) the macros work as in function, so a
  capture cycle may read or write a macro. The APB scan chain (462 flops) is
  not balanced with the 16 core chains, which would mix clock domains.
- The scan check and the shift power simulation run in Verilator; the team's
  simulator was not tried on the gate netlist.
- The layout stages' own extraction reads about 7 to 9 ps of setup below
  sign-off's (tools/README.rst, section 1).
- `make ci` misses its aim of 20 minutes: on a clean clone of commit
  0d52ebb with an empty HOME and nothing else running, `.ci/run` passed in
  1,654 s (27.6 minutes). On the release commit 6fcb5e4 itself it failed
  after 1,309 s in test-equiv, whose netlist fault case no longer matched a
  gate of the current netlist; 0d52ebb retargets the case and changes
  nothing else. In the passing run the synthesis netlist was written 17
  minutes after the start, and the flow, equivalence and early runs took the
  last 10; why synthesis came so late (queueing behind the other CI targets
  at 3 jobs, or its own time) was not read.
- The block is one flat level, so chip-level hold is covered only by the
  6 ps margin.

## Targets and results

The table gives each target as run R37 measured it (commit 3776180) at both
grades, with the release bars of run R38 on R37's build, beside release 1.3
(runs R32 and R33, commit 48aa02b, 1.25 GHz figure first where the grades
differ).

| Target | Specification | 1.25 GHz (R37) | 1.125 GHz (R37) | Release 1.3 (R32) |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS, release bars | **SIGNOFF PASS** (28 passed); release bars **passed** (R38, 29 passed) | **SIGNOFF PASS** (28 passed); release bars **passed** (R38, 29 passed) | SIGNOFF PASS at both; release bars passed (R33) |
| Setup at SS, func | at least 0 (aim +10 at 1.25 GHz) | **+17.6 ps** | +48.6 ps | +7.9, +38.9 ps |
| Setup at SS, shift | at least 0 | +591.1 ps | +591.1 ps | +607.6 ps |
| Hold at SS and FF, both modes | at least +6 ps | +13.0 ps (SS), +9.8 ps (FF) | same | +10.9, +9.9 ps |
| Slew, capacitance, fanout limits | none over | none over (worst slew 278 ps of 320) | none over | none over |
| Clock tree at SS | skew 40 ps, insertion 320 ps, port registers within 30 ps of the mean (plan, specification section 17.3) | skew 39.7 ps, insertion 298 ps, port registers within 15.7 ps | same tree | 40.5, 306, 25.2 ps |
| Throughput | at most 16 cycles/pixel; 78.0 / 64 Mpixels/s | 16 cycles, 78.1 Mpixels/s | 16 cycles, 70.3 Mpixels/s | same |
| Power at TT on the workload | at most 65.0 mW | 47.8 mW (estimate) | 45.5 mW (estimate) | 48.1, 45.8 mW |
| Static IR drop per rail | at most 3% | 1.13% VDD, 1.58% VSS (estimate) | 1.04%, 1.52% | 1.04%, 1.59%; 1.01%, 1.53% |
| SLVT share | at most 35% | 20.38% | same layout | 25.15% |
| Bank read to lane score | 9 cycles, fixed | 9 cycles for every pixel | same | same |
| Egress latency, TREADY at 1 | fixed, measured | rank 0 44, rank 1 45 cycles from the bank read | same | same |
| Lane and broadcast flop fanout | at most 16 sinks | 14 sinks at worst | same | 15 |
| Lane stage balance | within 120 ps of the slowest stage | 38.2 ps | same | 64.5 ps |
| Scan | 17 chains, shift through all, every SRAM word unchanged | 17 chains, 13,793 flops shifted, all 512 words of the 7 macros unchanged | same | 13,793 flops; macros not held |
| DRC, LVS, routing | clean | 0 markers, LVS pass, 0 router violations | same | same |
| Coverage | at least 99.76% lines, 99.18% branches | 99.76%, 99.18% | same | 99.76%, 99.18% |
| Mutants | at a release at least 96.7% of all, 100% of control as the aim | 100% of all (30 of 30), 90.0% of control (18 of 20) at release (R38); survivors 98 and 101, listed below; whole run 100%, 100% | same: 100% of all, 90.0% of control (R38) | 96.7%, 90.0% (R33) |
| Equivalence | final netlist proved against the RTL | EQUIVALENT | same netlist | EQUIVALENT |
| Spare cells | 1% to 2% of placed cells, by region | 1,152 spares in 72 groups and 72 tie cells (1.55% of 79,034) | same | 1.6% of 77,243 |
| Outline | 238.140 x 159.570 um | same, 54.37% utilization | same | same |
| Pins | positions, layers and order of release 1.2.1's LEF | equal, 422 pins (make lef-compare) | same LEF | equal, 422 pins |
| Hand-off views | GDS, LEF, netlist, SPEF, Liberty and SDC at SS and FF; tables from the release views | 16 views read back, bad views failed; latency, offsets, worst paths and clock-to-output tables from R37 (`make handoff-tables`) | same views | 16 views; tables of older runs |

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
| `make handoff-tables RUN_NAME=Rnn` | The hand-off timing tables (clock latency, SRAM clock latency, port register offsets, worst paths, egress clock-to-output) from the hand-off views, one timing session per grade, mode and corner, written into the integration notes and the Hand-off Views document (about 15 minutes) |
| `make check-scan`, `make shift-power` | Scan shift of the final netlist with every SRAM word preloaded and checked; shift power at TT and 100 MHz from that simulation's activity (an estimate; the traced build takes over an hour) |
| `make lef-compare` | The hand-off LEF against one built from release 1.2.1's commit (about 11 minutes the first time) |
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
| doc/ | Specification, interface, integration notes, design review, hand-off views |
| rtl/ | SystemVerilog of the block, one module per file |
| model/, tb/, tests/ | Reference model, top-level testbench, SRAM and clock-gate models, test inputs, own testbenches |
| constraints/ | SDC for the modes `func` (each grade by `SDC_GRADE`) and `shift`, and for the timing views |
| flow/ | Layout scripts by stage, the frozen pin table, the ECO stage and the hand-off views |
| scripts/ | The project's own checks of the targets that sign-off does not measure, and report generators |
| signoff/ | Sign-off configurations, the specification's locked limits and the list of open items |
| tools/ | Everything that names the team's tools: make include, synthesis scripts, equivalence jobs, versions |
| runs/ | Table of runs, run records, layout pictures and sign-off figures |
