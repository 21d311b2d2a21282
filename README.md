# Pallene-RVS

Pallene-RVS is the three-slope range-velocity solver of a coherent lidar SoC.
For each pixel it takes the FFT peaks of three chirp slopes on three 64-bit
AXI4-Stream ports, tests every pairing of a slope-A peak with a slope-B peak
against the slope-C peaks in four hypothesis lanes, keeps the two best
pairings and sends their range and velocity out on a 64-bit AXI4-Stream port.
Configuration is written over APB. It is one flat ASAP7 hard macro,
`pallene_rvs`, with six 64x256 peak banks and one 128x64 result queue, closed
at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![Routed layout of run R24](runs/pallene_rvs_routed.png)

Routed layout of run R24 (commit 29df8d2): the three bank columns on the
west half, the queue in the north-east corner, the lanes to the east.

## Status

Release 1.2.1 is the base layout of run R18 (commit 204e2c4), with the egress
TIE flag and the ID 0x52560002 built from its spare cells by a metal-only ECO.
Run R24, a clean checkout of commit 29df8d2 with an empty build folder and
the locked limits beside it, rebuilt the base to R18's checksums, built the
ECO and ran `make signoff`: **SIGNOFF PASS** (29 checks passed, the lock, the
frozen base and the equivalence with the new RTL among them), with every
project step passing. Run R26 then ran the sign-off command's release bars on
R24's build: **SIGNOFF PASS** (30 passed, the record check among them).
signoff/pending is empty. `make ci` took 15.8 minutes with an empty HOME on a
clean clone of commit 0cbf586 (the release commit), and passed.

Release 1.2.1 changes only M1 to M7 and V1 to V6 of the base. The frozen RTL
and flow rebuild the base byte for byte, the change is a patch in eco/ that
make applies to a copy of the sources, and a layout stage builds it from 33
spare gates and one spare flop, so 71 of the 72 spare flops are left. The LEF
and the pins are those of the base. Release 1.2 (commit af84241) built the
same change from 64 spare flops and was not signed off; release 1.1 is commit
dfc2030 and release 1.0 commit b9e69c5. Checking out a release commit and
running `make signoff` rebuilds it. The history is in
[runs/runs.rst](runs/runs.rst), and this release's record in
[runs/release_1_2_1.rst](runs/release_1_2_1.rst).

Open items and weaknesses:

- Control mutants at a release: 90.0% (18 of 20) against the target of
  100%, and 96.7% of all mutants, on target (R24). The three survivors of the
  testbench alone (bank C1's read enable and a term of lane 2's multiply gate
  enable held at 1, lane 1's predict-active bit without its reset) change when
  a register is clocked,
  not what a port shows. The clock-gate testbench catches all three and counts
  in a whole run (100% and 100%), but the sign-off command's design check
  refuses a testbench that binds probes into the design.
- Power, static drop and timing through the SRAMs rest on typical-only models
  and are estimates. The GDS holds the SRAMs as empty cells.
- Three lane weight-copy flops drive exactly 16 sinks, the limit itself
  (integration notes, section 11).
- The SRAM macros are clocked and may be written in scan shift, so their
  contents are undefined after scan.
- The APB scan chain (462 flops) is not balanced with the 16 core chains,
  which would mix clock domains.
- The layout stages' own extraction reads about 9 ps of setup below
  sign-off's, because the layout tool's extractor writes 9% more capacitance
  than the one sign-off runs (tools/README.rst, section 1); the hand-off SPEF
  is now taken from the latter.
- The ECO netlist's planted faults are refused by both proofs as
  INCONCLUSIVE, not located as NOT-EQUIVALENT.
- The block is one flat level, so chip-level hold is covered only by the
  6 ps margin.

## Targets and results

The table gives each target against release 1.2.1 as run R24 measured it
(commit 29df8d2), beside release 1.1 (runs R15 and R16, commit 04040e4), the
last release signed off before it.

| Target | Specification | Release 1.2.1 (R24) | Release 1.1 (R15, R16) |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS, release bars | **SIGNOFF PASS** (29 passed); release bars: **passed** (R26, 30 passed) | SIGNOFF PASS, release bars passed |
| Frozen base (ECO) | base layers, placement, clock tree, ports, pins, outline, M8 and M9 unchanged | passed (9 of 9); only M1 to M7 and V1 to V6 changed | -- |
| Equivalence | final netlist proved | sign-off's check passed (6 of 6); the project's proofs of the ECO netlist against the new RTL, direct and in two steps, EQUIVALENT; the base's against release 1.1's RTL, EQUIVALENT | EQUIVALENT |
| Power at TT on the workload | at most 65.0 mW | 44.9 mW (estimate) | 44.4 mW |
| Setup at SS, both modes | at least +20 ps | +33.6 ps (func), +705.5 ps (shift) | +27.0 ps |
| Hold at SS and FF, both modes | at least +6 ps | +19.6 ps (SS), +9.3 ps (FF) | +12.6, +7.4 ps |
| Slew, capacitance, fanout limits | none over | none over (worst slew 253.5 ps of 320 at SS) | none |
| Throughput | at most 17.5 cycles/pixel, at least 64 Mpixels/s | 16 cycles/pixel, 70.3 Mpixels/s | same |
| Static IR drop per rail | at most 3% | 0.99% VDD, 1.48% VSS (estimate) | 0.99%, 1.48% |
| SLVT share | at most 35% | 11.83% | 11.93% |
| Bank read to lane score | at most 14 cycles, fixed | 9 cycles for every pixel | 9 cycles |
| Lane and broadcast flop fanout | at most 16 sinks | 16 sinks at worst | 16 |
| Lane stage balance | within 133 ps | 33.9 ps | 61.5 ps |
| Scan | 17 chains, shift through all | 17 chains, 13,504 flops, a pattern shifted through all | 17 chains, 13,432 flops |
| DRC, LVS, routing | clean | 0 markers, LVS pass, 0 router violations | same |
| Coverage | at least release 1.1's | 99.76% lines, 99.17% branches | 99.76%, 99.17% |
| Mutants at a release | at least 96.7% of all and 100% of control | 96.7% and **90.0%** (whole run 100% and 100%) | 96.7%, 90.0% |
| Spare cells | 1% to 2% of placed cells | 1,152 spares and 72 tie cells (1.6% of 74,956); 33 used, 71 of 72 spare flops left | none |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, read back | all 12 rebuilt from R24's layout and read back, 19 bad views failed (R25); SPEF equal to sign-off's, setup and hold within 0.06 ps of it | all 12, read back |
| Placed cells | at most 100,000 | 74,956 | 72,960 |
| Outline | 238.140 x 159.570 um, frozen | same, 53.99% starting utilization | same |

## Use

Required tools: `signoff` (the project's sign-off command; only its SIGNOFF
PASS signs the block off), OpenROAD, KLayout, Verilator and the team's
synthesis, layout, simulation and equivalence tools, which
[tools/README.rst](tools/README.rst) names with their versions and the step
each runs. The ASAP7 platform is read where it lies under
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, coverage and mutants by sign-off, the flow through scan stitching, equivalence of the stitched netlist with the RTL, the early sign-off run on the placed DEF, the four-state and random-start simulations, and the project's own checks with their failing cases |
| `make signoff` | Rebuilds the base and the ECO from a clean checkout to GDS, checks the base against its checksums, runs the whole sign-off and then the proofs, the mask comparison, the planted faults and the project's own checks |
| `make eco-gds`, `make eco-paths` | The ECO layout on the rebuilt base, and its worst paths through the patch's gates in each mode |
| `make handoff`, `make test-handoff` | The hand-off views (GDS, LEF, netlist, SPEF, and Liberty and SDC for func and shift at SS and FF) in build/handoff, read back, and the bad views that must fail |

`build/` is a build area and is never committed.

## Contents

| Folder | Content |
|---|---|
| doc/ | Specification, interface, integration notes, design review, hand-off views |
| rtl/ | SystemVerilog of the block, one module per file |
| model/, tb/, tests/ | Reference model, top-level testbench, SRAM and clock-gate models, test inputs, own testbenches |
| eco/ | The patch of release 1.2.1's change |
| constraints/ | SDC for the modes `func` and `shift`, and for the timing views |
| flow/ | Layout scripts by stage, the ECO stage and the hand-off views |
| scripts/ | The project's own checks of the targets that sign-off does not measure, and report generators |
| signoff/ | Sign-off configurations, the specification's locked limits and the list of open items |
| tools/ | Everything that names the team's tools: make include, synthesis scripts, equivalence jobs, versions |
| runs/ | Table of runs, run records, layout pictures and sign-off figures |
