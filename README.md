# fde: multi-carrier SC-FDE burst demodulator

`fde` equalizes single-carrier bursts of up to two carriers in the frequency
domain. It takes 12-bit I/Q samples from the channelizer on the west edge,
removes the frequency offset, runs 256-point transforms four samples a cycle
over four SRAM banks, applies per-bin MMSE weights, transforms back, removes
the residual phase from the unique words and sends 8-bit soft symbols east.
It is built for sky130hd at 82.5 MHz, with eight SRAM macros, and is the
base revision. The final revision (LLR scaling) is built from an RTL patch
with its bench and model, in the same outline, pins and power grid.

![routed layout B, before its ECO](runs/fitted_route_gds.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the floorplan and clocking
derivation in [doc/floorplan.rst](doc/floorplan.rst), the review of the
plan in [doc/design_review.rst](doc/design_review.rst) and the note for the
chip team in [doc/integration.rst](doc/integration.rst).

## Targets and results

The block is flat, so its own timing is its flat timing. Every timing figure
rests on the SRAMs' typical-only Liberty views, so each is an estimate. The
RTL figures come from commit c732694 (the RTL freeze) with the bench of
commit 8d5cb8a. Two layouts give the layout figures:

* **A**: one uncapped `make signoff` on a clean clone of commit 50fd7ac
  (runs/flipped_route.rst), whose wire parasitics came from the technology
  LEF. Its sign-off ended `SIGNOFF FAIL` with 20 checks passed, and a
  `signoff run --record` on it (commit 4315207) wrote runs/signoff.csv
  with `SIGNOFF OPEN` and 22 checks passed.
* **B**: `make signoff` on a clean clone of commit 9d476e5, the first run
  with wire parasitics fitted to sign-off's extraction (runs/layer_rc.rst,
  runs/fitted_route.rst). It was resumed past the route stage's setup
  judgement, and its ECO stage was repeated with the script of commit
  eceab0d. Its routed database before the ECO was finished and judged by
  `signoff run` on its own (`SIGNOFF FAIL`, 22 checks passed, every other
  miss pending once the two rows that nothing failed under are removed).
  The ECO's own figures are the flow's, on parasitics extracted with
  sign-off's rules; its detailed route had not finished.

| target | required | measured | where |
|---|---|---|---|
| clk_core setup at ss_100C_1v60, 5% OCV, 3% uncertainty | 12.121 ns, slack >= 0 | A: -3.14 ns on 926 endpoints. B: -0.907 ns on 122 endpoints at sign-off before the ECO; -0.107 ns after the ECO's repair, before its reroute | sign-off; runs/fitted_route.rst |
| hold at ff_n40C_1v95 | slack >= 0 | A: +0.001 ns. B: +0.036 ns at sign-off, +0.056 ns after the ECO's repair | sign-off; runs/fitted_route.rst |
| detailed routing, LVS | no violations, no shorts | A and B: 0 router violations, LVS clean | sign-off; runs/fitted_route.rst |
| DRC (sign-off deck) | clean | A: 2 npc.2 markers, both at an and2_0's left edge. B, without and2_0: clean | sign-off |
| antennas | none over the ratio | A: 4 nets. B: 106 nets after detailed routing (292 on A), for the ECO to repair | sign-off; runs/fitted_route.rst |
| clock slew at tt_025C_1v80 | <= 150 ps | A: 304 ps on 26 clock pins. B: 377 ps on 44 of 6,272, port-1 flops in the outer channels | sign-off |
| slew and capacitance at ss_100C_1v60 | Liberty limits, 0.75 ns | A: 11,909 pins over in slew, 339 in capacitance. B: 64 in slew (antenna diodes of long nets), capacitance met | sign-off |
| throughput, sustained workload (2 carriers, 16-block bursts) | <= 650 cycles a block | 642.8 (base and final) | bench `test=workload` |
| throughput, shortest stated burst (15 blocks) | <= 650 cycles a block | 647.5 (base and final) | bench `test=short_burst`, `scripts/targets.sh` |
| latency, last sample in to first symbol out | <= 700 cycles | 624 (latency run), 663 at most over all runs (specification bound 687); final with LLRs 626 | bench, figure bench_max_latency_cycles; runs/latency_bound.rst |
| first-block delay (specification bound) | <= 2,200 cycles | 1,933 (base), 1,934 (final) | bench `test=first_block`, `scripts/targets.sh` |
| size | about 37,000 cells (first plan); at most 111,000 by the locked limit | base 54,458 cells, 482,789 um2 after synthesis; final 58,748 cells, 507,344 um2 (+5.1% area, +7.9% cells; about 8% planned) | doc/spec.rst, runs/synthesis_abc_choice.rst |
| engine width `LANES` | 2 to 4 | 4 (the cycle targets are four-sample figures; 2 is not built) | doc/spec.rst |
| flops and scan chains | 8 chains, <= 1,000 flops, no mixed domains | 6,272 flops; chains of 90 (clk_reg), 6 x 884 and 878; all flush on the placed database | `tests/scan/run.sh` |
| utilization (specification definition) | 43.5% within one point | A: 44.17%. B: 50.85% after detailed routing, so the outline, derived from A, is too small for a layout that meets timing | `scripts/utilization.tcl`; runs/fitted_route.rst |
| placement density where logic sits | about 55% | band 0.553, 90th percentile of 50 um bins 0.621 (A) | `scripts/density.tcl` |
| outline | near 2:1, long axis west to east; die at most 3,567,195 um2 | core 2,538.74 x 1,360.00 um, die 2,558.98 x 1,381.76 um (3,535,896 um2), derived again at commit a0f56e4 from layout B's routed cell area (layouts A and B: core 1,275.68 um tall, die 3,320,116 um2) | doc/floorplan.rst, sign-off `goals` |
| static IR drop | <= 3% per rail | A: 0.107% (1.92 mV) on VPWR at 123.3 mW. B: 0.107% at 129.4 mW on the workload | sign-off |
| coverage | 90% of lines and branches | 97.6% lines, 95.6% branches | signoff coverage |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | signoff mutants, runs/mutants.rst |

Neither revision is signed off. RTL freeze is declared at commit c732694,
the last change to rtl/. The back end has called for no RTL change.

## Closed and open

Closed:

- Specification, interface specification and review table; bit-exact model
  and generated cases; full RTL at four lanes, frozen; testbench of twelve
  runs, all passing bit for bit on the RTL and the netlist; coverage and
  mutant bars met; the four-state reset check passes; all 20 of the model's
  own checks pass.
- Synthesis with ABC's choice mapper and `memory -nowiden -nordff`. The
  reference write address's top bit is now kept as a flop, so the
  `[[retimed]]` entry that stopped the `rtl` check is gone, and the check
  passes on layout B.
- The floorplan with port 0 at the band (runs/floorplan_flipped.rst,
  review rows F1 to F9).
- Wire parasitics: the flow's layer values are fitted to sign-off's
  extraction (runs/layer_rc.rst). The technology LEF's values had read half
  the wire capacitance, which is why layout A met setup at global route
  and missed it by 3.14 ns at sign-off.
- Detailed routing converges from a clean clone on both layouts. Antenna
  repair on the global routes at a 30% margin left 106 nets for after
  detailed routing, where 292 had been left before.
- The flow's chain runs route, extraction with sign-off's rules, the ECO
  stage, fill and GDS. The ECO repairs setup, hold, slew and capacitance in
  each mode on the extracted parasitics and the antennas that routing left,
  and routes what it changed. On layout B its repair took setup from
  -0.907 to -0.107 ns in under two minutes.
- `make signoff` builds, judges and writes the hand-off views of both
  revisions. `make handoff` writes GDS, an abstract LEF, Liberty at three
  corners (one corner a session), netlists with and without supplies,
  SPEF and the SDC of each mode, and reads each back (tested on layout A).
- CI (`make ci`) runs the RTL checks beside the flow through global
  placement, legalization and the scan chains. `.ci/run` passed in 13 min
  42 s on a clean clone of commit aa7fa11 with an empty HOME on an idle
  machine, within the 20-minute aim (runs/ci_time.rst).
- The final revision's front end: the LLR patch in eco/final/, the model's
  arithmetic, vectors, the proposed format in doc/spec.rst and
  doc/interface.rst, and signoff/fde_final.toml, whose lock, design, bench,
  coverage and mutant checks pass on the patched RTL. Its noise unit now
  shares the scale's multiplier, which brought the final from +10.4% to
  +5.1% of the base's synthesized area.

Open:

- Setup at ss. On layout B the route left -0.907 ns at sign-off, in the
  weight unit's divider, complex multipliers and CORDIC stages, and
  global-route repair met only -1.338 ns. The ECO's repair reached
  -0.107 ns before its reroute, but that detailed route stalled at 3,642
  violations through all 64 iterations, in the densest middle of the
  band, so the ECO wrote no database and the stage now stops on such a
  route. Its route starts with as many violations as the block's first
  route, with or without its antenna repair, and stalls (at 2,347 without
  it); the cause is not found yet.
- Utilization. Layout B routed at 50.85% in the outline that layout A
  gave at 44.17%, because the fitted parasitics call for far more repair
  (87,500 um2 from the clock stage to the repaired global routes, most of
  it from `repair_design` at a 20% slew margin). The outline must be
  derived again from a layout that meets timing. At 43.5% such an area
  needs a die of about 3.55 mm2, just within the goal of 3,567,195 um2.
- Clock slew at tt (377 ps on 44 pins of layout B): port-1 flops that the
  tree builder left on branch nets, one of which also took an SRAM clock
  pin. The clock stage now hangs SRAM pins on leaf nets only, which takes
  them off the worst list on the global routes; the flops on branch nets
  remain and no sign-off has judged the new tree. Slew at ss misses on 64
  pins. The npc.2 markers and the `rtl` check
  are cleared on layout B (runs/fitted_route.rst), and capacitance passes.
- The final revision's layout has not finished (runs/final_layout.rst).
  With the smaller noise unit it clocks at 47.70%, 1.09 times the base's
  43.62% (1.08 planned), so it carries the base's utilization miss. After
  repair on the global routes it missed setup by 3.819 ns, mostly in logic
  that the patch leaves alone (the base missed by 1.338 ns); the cause is
  not found. Its route stage stopped there. No view of the final
  is built.
- Five mutants survive in the base (the bars pass), each shown unreachable
  from the ports (runs/mutants.rst).

## Layout of the repository

| path | what |
|---|---|
| rtl/ | SystemVerilog, one module per file; `fde` is the top |
| tb/fde_tb.sv | self-checking top-level testbench, twelve runs |
| model/ | bit-exact reference model, its checks and the case generator |
| tests/cases/ | generated bench vectors (`python3 model/gen_cases.py`) |
| tests/xcheck/ | four-state reset check in Icarus |
| constraints/ | SDC for the modes `func`, `capture` and `shift` |
| flow/ | Tcl flow: synthesis, scan, floorplan, power grid, placement, clock tree, routing, extraction, ECO, fill and GDS, hand-off views |
| scripts/ | the project's own checks (floorplan and scan targets, placement density, utilization, cycle targets) and the fit of the flow's wire parasitics |
| eco/final/ | the final revision's RTL and bench patch, its design file and make fragment |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs and a record of each run that decided something |
| doc/ | specification, interface, floorplan, design review |

## Tools and commands

The project needs the installed sign-off command `signoff` (version 1.6d
was used); only its `SIGNOFF PASS` counts as signed off. It also uses
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, tclsh with tcllib, and the sky130A kit in
`$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros). Nothing is copied
from the kit into the repository.

| command | what it does |
|---|---|
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | lock, design, bench, coverage and mutants with the four-state reset check, beside the flow through global placement, legalization and the scan chains (`make place-global`); then `signoff run --early` on that database, the floorplan, scan and density check and the scan flush (runs/ci_time.rst) |
| `make place` | synthesis, scan replacement, floorplan, power grid, placement into build/fde/ |
| `make signoff` | both revisions, each through every stage (route, extraction, ECO, fill, GDS), the whole sign-off with the project's own scripts and the hand-off views; the final after the base (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make signoff-revision`, `make final` | one revision's sign-off; the final revision through GDS |
| `make handoff` | the hand-off views of the revision in `BUILD_DIR` (doc/integration.rst) |
| `make image-route`, `make image-gds` | layout pictures of the routed database and of the GDS |
| `make final-src` | the final revision's sources: the base's RTL and bench with eco/final/final.patch applied, in build/fde_final/src |
| `python3 model/check_model.py` | the model's own checks |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |

The sign-off command holds the bench to the sustained-workload throughput
and the latency. `scripts/targets.sh` covers the two cycle targets that it
does not measure. It runs the bench's `first_block` and `short_burst` runs on
the RTL in Verilator and fails unless the first-block delay is within 2,200
cycles and the 15-block bursts take at most 650 cycles a block.
`make signoff` runs it after the command, with the floorplan and scan check,
the four-state check, the scan flush of the final database and the
utilization verdict of `scripts/utilization.tcl` (43.5% within one point), and fails
if any of them fails. runs/own_checks.rst shows the targets check and the
utilization verdict failing on bad inputs.
