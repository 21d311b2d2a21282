# Pallene-RVS

Release 1.2: the base layout of run R18 (commit 204e2c4), which carries
spare cells and is signed off, with the egress TIE flag built from those
spares by a metal-only ECO, run R20 (commit c856ef8). The ECO layout is
**not signed off**: 82 pins on its nets exceed the slew limit (open items).
Release 1.1 is commit dfc2030 (run R15) and release 1.0 commit b9e69c5 (run
R10); checking either out and running `make signoff` rebuilds it.

Pallene-RVS is the three-slope range-velocity solver of a coherent lidar SoC.
For each pixel it takes the FFT peaks of three chirp slopes on three 64-bit
AXI4-Stream ports, tests every pairing of a slope-A peak with a slope-B peak
against the slope-C peaks in four hypothesis lanes, keeps the two best
pairings and sends their range and velocity out on a 64-bit AXI4-Stream port.
Configuration is written over APB. It is one flat ASAP7 hard macro,
`pallene_rvs`, with six 64x256 peak banks and one 128x64 result queue, closed
at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![Routed layout of run R20](runs/pallene_rvs_routed.png)

Routed layout of run R20 (commit c856ef8), the base with the ECO: the three
bank columns on the west half, the queue in the north-east corner, the lanes
to the east.

## Status

Release 1.2 is **not signed off**. Its base layout is: run R18, a clean
checkout of commit 204e2c4 rebuilt from an empty build folder with
`make signoff`, gave **SIGNOFF PASS** (28 passed, the lock among them), the
proof of its final netlist against release 1.1's RTL with the spares
unconnected (EQUIVALENT), and every project check. The change of function
was then built from the base's spare cells by a metal-only ECO on R18's
routed database. Run R20 (a clean checkout of commit c856ef8) rebuilt the
base, found its DEF and netlist equal to R18's by checksum, built the ECO
and ran the whole sign-off on it: **SIGNOFF OPEN**, 28 checks passed (lock,
equivalence with the new RTL and the frozen check among them) and one open,
the slew limit on 82 pins, which signoff/pending lists. The project's checks
after it are given below; the run `signoff run signoff/pallene_rvs.toml
--release` was not run on R20, since an open item fails a release by rule. Its records are
[runs/release_1_2.rst](runs/release_1_2.rst) and
[runs/runs.rst](runs/runs.rst), and the specification's section 16 gives the
change.

Run R21 (commit af84241, the same layout inputs as R20, empty build folder)
rebuilt the base and the ECO, matched R18's base checksums, and timed the ECO
layout with the sign-off command's slack and electrical checks to R20's
figures (+33.8 ps setup, +9.4 ps hold at FF, the same 82 slew pins). In R21
the ECO's routed netlist is proved equal to the new RTL in two steps through
the new RTL's reference synthesis (both EQUIVALENT), the patch's netlist
faults fail the testbench on the tie bit and fail the proof, and the hand-off
views were rebuilt from the ECO layout, read back, and their figures written
into doc/handoff.rst. Run R22, the whole `make signoff` of commit 4134806
from a clean checkout, then gave **SIGNOFF OPEN** again (29 passed, the
record check against R20's figures among them, slew open) with every
project step passing, the two-step proof and the netlist faults included.
Each figure in this README names the run it comes from.

Release 1.2 adds the egress TIE flag in bit 62 (1 in both words of a pixel
whose two winners are valid with equal scores) and reads the ID register as
0x52560002. The frozen RTL and flow stay as they were: the change is a patch
in eco/ that make applies to a copy of the sources, and a layout stage
(flow/eco_function.tcl) takes the gates from a synthesis of the patched RTL
onto the spare masters, places each on a free spare near its loads, rewires
the spares and the changed pins, and routes only the nets that changed. No
base cell was added, removed, moved or resized, and the sign-off command's
frozen check held the base layers, placement, clock tree, ports, pins,
outline, M8 and M9. Only M1 to M7 and V1 to V6 changed. The LEF is unchanged.

Open items and weaknesses:

- The ECO's nets to 64 spare flops exceed the slew limit on 82 pins at SS
  (worst 574 ps against 320 ps, R20), listed in signoff/pending. The change needs
  a 63-bit copy of the result word, because rank 1's window test comes after
  rank 0's word is formed, and the spare plan has only 72 flops spread over
  the die. Four forms of the change and one slew repair with spare buffers
  were tried (release record, section 2). Only 8 spare flops are left.
- The project's proof of the ECO's final netlist against the new RTL passes
  only in two steps, through the new RTL's reference synthesis (R21). The
  direct proof ends INCONCLUSIVE under every guide tried (the stages of
  either synthesis, with and without the resets named), and the routed
  netlist proves against the synthesis only on the copy whose spare flops
  carry their registers' names. The planted netlist faults of the patch
  fail the second step as INCONCLUSIVE, not NOT-EQUIVALENT, so they are
  refused but not located.
- At a release the sign-off command counts only the testbench, and the
  control mutant score there is 90.0% (18 of 20) against the target of 100%
  (96.7% of all mutants, on target). The survivors (lane 2's multiply gate
  enable term held at 1, a lost reset of lane 1's predict valid bit, and
  bank C1's read enable held at 1) change no output of the block in any
  cycle of the twelve runs, traced at every port. The clock-gate testbench
  catches all three and counts in a whole run (100% and 100%), but the
  sign-off command's design check refuses a testbench that binds probes into
  the design, so its edge counts could not join the testbench.
- 52% of release 1.1's power saving rests on the SRAM models' charge at the
  clock pin on every edge. Power, static drop and timing through the SRAMs
  rest on typical-only models and are estimates. The GDS holds the SRAMs as
  empty cells.
- Three lane weight-copy flops drive exactly 16 sinks, the limit itself.
  Synthesis ties the bit to two pins of some cells (15 pins), and the next
  flop's scan-in adds one at stitching; recorded, not changed (integration
  notes, section 11).
- The SRAM macros are clocked and may be written in scan shift, so their
  contents are undefined after scan; shift draws about 10.6 mW at TT by
  estimate (specification, section 4.1).
- The APB scan chain (462 flops) is not balanced with the 16 core chains,
  which would mix clock domains.
- The layout flow's extraction and sign-off's differ by up to 3.4 ps of FF
  hold on the base layout, so the routed repair aims 12 ps above zero; the
  cause was not found.
- The block is one flat level, so chip-level hold is covered only by the
  6 ps margin.
- `make ci` takes 17.3 minutes on a clean clone (commit 338020e, another
  simulator build beside it), against the 20-minute aim; it took 31.8
  minutes with its targets one after another (commit af84241). The CI host
  stopped the previous submission for lack of space on /tmp, so CI keeps
  compiler temporaries under /var/tmp; how much space that host has is not
  known, and .ci/run now prints it.
- The hand-off views read setup at SS 5.0 ps and hold at FF 0.5 ps below
  sign-off's own extraction of the same layout (R21); the cause was not found.

## Targets and results

The table gives each target of the specification against release 1.2 as run
R20 measured it (commit c856ef8; R22 at commit 4134806 passed the record
check against these figures), with the base R18 (commit 204e2c4) and
release 1.1 (R15, R16, commit 04040e4) beside it.

| Target | Specification | Release 1.2 (R20, ECO) | Base (R18) | Release 1.1 (R15) |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS, release bars | **SIGNOFF OPEN** (28 passed, slew open) | SIGNOFF PASS (28 passed) | SIGNOFF PASS, release bars passed |
| Frozen base (ECO) | base layers, placement, clock tree, ports, pins, outline, M8 and M9 unchanged | passed (9 of 9), M1 to M7 and V1 to V6 changed | -- | -- |
| Equivalence | final netlist proved | sign-off's check against the new RTL passed (6 of 6); the project's proof: EQUIVALENT in two steps through the new RTL's synthesis (R21) | against release 1.1's RTL: EQUIVALENT | EQUIVALENT |
| Power at TT on the workload | at most 65.0 mW | 44.9 mW (estimate) | 44.9 mW | 44.4 mW |
| Setup at SS, both modes | at least +20 ps | +33.8 ps (func), +705 ps (shift) | +34.1 ps | +27.0 ps |
| Hold at SS and FF, both modes | at least +6 ps | +19.7 ps (SS), +9.4 ps (FF) | +19.6, +9.3 ps | +12.6, +7.4 ps |
| Slew, capacitance, fanout limits | none over | **82 pins over the slew limit** (open) | none | none |
| Throughput | at most 17.5 cycles/pixel, at least 64 Mpixels/s | 16 cycles/pixel, 70.3 Mpixels/s | same | same |
| Static IR drop per rail | at most 3% | 1.00% VDD, 1.48% VSS (estimate) | 1.00%, 1.48% | 0.99%, 1.48% |
| SLVT share | at most 35% | 11.83% | 11.83% | 11.93% |
| Bank read to lane score | at most 14 cycles, fixed | 9 cycles for every pixel | 9 cycles | 9 cycles |
| Lane and broadcast flop fanout | at most 16 sinks | 16 sinks at worst | 16 | 16 |
| Lane stage balance | within 133 ps | 33.8 ps | 33.9 ps | 61.5 ps |
| Scan | 17 chains, shift through all | 17 chains, 13,504 flops, a pattern shifted through all | 17 chains, 13,504 flops | 17 chains, 13,432 flops |
| DRC, LVS, routing | clean | 0 markers, LVS pass, 0 router violations | same | same |
| Coverage | at least release 1.1's | 99.76% lines, 99.17% branches | 99.76%, 99.17% | 99.76%, 99.17% |
| Mutants at a release | at least 96.7% of all and 100% of control | 96.7% and **90.0%** (whole run 100% and 100%) | 96.7%, 90.0% | 96.7%, 90.0% |
| Spare cells | 1% to 2% of placed cells | 1,152 spares and 72 tie cells (1.6% of 74,956), 158 used, 994 left | 1,152, none used | none |
| Placed cells | at most 100,000 | 74,956 | 74,956 | 72,960 |
| Outline | 238.140 x 159.570 um, frozen | same, 53.99% starting utilization | same | same |

## Use

Required tools: `signoff` (the project's sign-off command), OpenROAD,
KLayout, Verilator and the team's synthesis, layout, simulation and
equivalence tools, which are named with their versions and the step each runs
in [tools/README.rst](tools/README.rst). The ASAP7 platform is read where it
lies under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, coverage and mutants by sign-off, the flow through scan stitching, equivalence of the stitched netlist with the RTL, the early sign-off run on the placed DEF, the four-state and random-start simulations, and the project's own checks with their failing cases, three targets at a time |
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
