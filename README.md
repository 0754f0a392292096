# fde: multi-carrier SC-FDE burst demodulator

`fde` equalizes single-carrier bursts of up to two carriers in the frequency
domain. It takes 12-bit I/Q samples from the channelizer on the west edge,
removes the frequency offset, runs 256-point transforms four samples a cycle
over four SRAM banks, applies per-bin MMSE weights, transforms back, removes
the residual phase from the unique words and sends 8-bit soft symbols east.
It is built for sky130hd at 82.5 MHz, with eight SRAM macros, and is the
base revision: the final revision (LLR scaling) is not built yet.

![routed layout of the clean make signoff run](runs/clean_signoff_gds.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the floorplan and clocking
derivation in [doc/floorplan.rst](doc/floorplan.rst) and the review of the
plan in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The block is flat, so its own timing is its flat timing. Figures after
placement rest on ideal clocks and estimated wires, and every timing figure
rests on the SRAMs' typical-only Liberty views, so each is an estimate. The
RTL figures come from commit c732694 (the RTL freeze) with the bench of
commit 8d5cb8a; the layout figures name their run in runs/.

| target | required | measured | where |
|---|---|---|---|
| clk_core setup at ss_100C_1v60, 5% OCV, 3% uncertainty | 12.121 ns, slack >= 0 | -3.23 ns at ss_100C_1v60 on 356 of 14,570 endpoints (routed layout with 65,906 routing violations; +0.02 ns at global route); +2.37 ns at tt, +2.87 ns at ff | sign-off run in runs/clean_signoff.rst |
| hold at ff_n40C_1v95 | slack >= 0 | -0.009 ns on 5 scan-data endpoints (+0.23 ns at ss, +0.015 ns at tt), every mode | sign-off run in runs/clean_signoff.rst |
| throughput, sustained workload (2 carriers, 16-block bursts) | <= 650 cycles a block | 642.8 | bench `test=workload` |
| throughput, shortest stated burst (15 blocks) | <= 650 cycles a block | 647.5 | bench `test=short_burst`, `scripts/targets.sh` |
| latency, last sample in to first symbol out | <= 700 cycles | 624 (latency run), 663 at most over all runs (specification bound 687) | bench, figure bench_max_latency_cycles; runs/latency_bound.rst |
| first-block delay (specification bound) | <= 2,200 cycles | 1,933 | bench `test=first_block`, `scripts/targets.sh` |
| size | about 37,000 cells (plan); at most 111,000 by the locked limit | 95,699 cells, 0.570 mm2 after synthesis; 54,681 cells and 0.488 mm2 with ABC's choice mapper, -0.34 ns at placement, not yet in the flow | runs/synthesis_mapping.rst, runs/synthesis_abc_choice.rst |
| engine width `LANES` | 2 to 4 | 4 (the locked cycle goals need four samples a cycle; 2 is not built) | doc/spec.rst |
| flops and scan chains | 8 chains, <= 1,000 flops, no mixed domains | 6,274 flops; chains of 90 (clk_reg), 6 x 884, 880; all flush after placement | runs/ci_second.rst |
| utilization (specification definition) | 43.5% on the routed base | 40.39% on the routed layout (668,416 um2 of cells) | `scripts/utilization.tcl`, runs/clean_signoff.rst |
| outline | near 2:1, long axis west to east | core 2,668.0 x 1,332.8 um as built; derived from the routed area at 43.5%: core 2,639.94 x 1,319.20 um, die 2,660.18 x 1,340.96 um (3.567 mm2), not yet built | doc/floorplan.rst |
| static IR drop | <= 3% per rail | 0.10% (1.8 mV) at 131.5 mW on the workload (func, tt_025C_1v80); the layout still has shorts | sign-off run in runs/clean_signoff.rst |
| coverage | 90% of lines and branches | 97.6% lines, 95.6% branches | signoff coverage |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | signoff mutants, runs/mutants.rst |

The layout figures come from one `make signoff` on a clean clone
(runs/clean_signoff.rst): commit 40f7227 from an empty build folder through
global routing, then commit 3f011b5, which fixed the route stage's antenna
step, in the same build folder, where make rebuilt only the route stage.
Detailed routing was capped at two iterations to reach sign-off in the
session. The sign-off run completed every check in every mode and ended
`SIGNOFF FAIL` with 19 checks passed. The misses are in signoff/pending,
and a second run with `--record` and that list renewed runs/signoff.csv
and ended `SIGNOFF OPEN` (20 passed, every miss pending). The block is not
signed off.

RTL freeze is declared at commit c732694, the last change to rtl/. The
runs of the back end called for no RTL change: the routing faults were in
the floorplan and placement, and the latency bound was a fault of the
specification, which now counts two more terms (review row S17).

## Closed and open

Closed:

- Specification, interface specification and review table; bit-exact model
  and generated cases; full RTL at four lanes, frozen; testbench of twelve
  runs, all passing bit for bit on the RTL; coverage and mutant bars met,
  with mutant 108 now caught by the ``slot_reuse`` case; the four-state
  reset check passes.
- Constraints for the three modes; the flow through placement on the
  designed floorplan; the sign-off early run, the floorplan and scan check
  and the scan flush pass. `make ci` runs all of these (runs/ci_second.rst,
  20 to 30 minutes).
- Most of the macro-row crossing overflow (review row S16): 81 um gaps,
  the outer channels and row ends cleared before scan stitching and the
  south face on the gcell rule. The placed block's congestion trial routes
  with no overflow; 13 to 21 gcells over ``u_wgt1`` remain after the clock
  tree (open, below).
- The project's own checks for the first-block delay and the 15-block
  throughput, and the utilization verdict, each seen to fail on a bad input
  (runs/own_checks.rst).
- The route stage's repair on global routes: the -1.00 ns after repair of
  an earlier run came from an incremental reroute, and the stage now
  reroutes in full (+0.06 ns, commit cc5abd2, runs/route_repair_groute.rst).

Open (the block is not signed off):

- Detailed routing converges too slowly to finish in one session: 126,015
  violations after iteration 0 on the cleared-row-end placement
  (runs/route_repair_groute.rst) and 88,800 in the clean run, mostly met1
  shorts.
  The central band holds 97% of the standard-cell area at 62.9% density,
  and higher global-route reserves only overflow it (70 to 34,879
  overflows in trials). The cell area from synthesis is the next lever.
- 13 to 21 global-route overflows remain over the outer face of `u_wgt1`
  (13 in the clean run, 21 in runs/route_repair_groute.rst), whose height
  puts that face 3.34 um above a gcell line when its band face sits on the
  floorplan's gcell rule.
- `make signoff` ran from a clean clone to the GDS, the sign-off command and
  the project's own checks (all of which passed), but with detailed routing
  capped at two iterations and a restart at the route stage after a fix
  (runs/clean_signoff.rst). The layout has 65,906 routing violations,
  14,701 DRC errors, 4,444 LVS shorts and 1,202 antenna nets, and misses
  setup at ss by 3.23 ns and hold at ff by 0.009 ns.
- ABC's choice mapper cuts the netlist to 54,681 cells and 0.488 mm2
  (runs/synthesis_abc_choice.rst). It needs a smaller outline (placed
  utilization 34.3%) and more margin on the east port flops before it can
  join the flow.
- The `rtl` check fails on register names (859 RTL registers without a
  partner, 26 differing behind them), because Yosys's memory pass joins
  words of register arrays. Synthesis with `memory -nowiden -nordff` passes
  `rtl` on its netlist (runs/rtl_check.rst), but it is not in the flow yet:
  its placement left an east port flop 104 um from its pin.
- runs/signoff.csv holds the figures of this dirty layout (written by
  `signoff run --record`) and must be renewed with each new layout.
- No ECO stage has run (`flow/fde/eco.tcl` is written, not run).
- The derived outline is reported in doc/floorplan.rst; the floorplan
  still uses the 2,668.0 x 1,332.8 um core until the outline joins the limits.
- The cell count is 2.6 times the plan's estimate. Most of the difference
  is the flow's ABC script, which maps every cone for least delay because
  ABC gets no delay target from a script file (runs/synthesis_abc_choice.rst).
- Five mutants survive (the bars pass), each shown unreachable from the
  ports (runs/mutants.rst).
- The final revision (`fde_final`, LLR scaling) is not started.

## Layout of the repository

| path | what |
|---|---|
| rtl/ | SystemVerilog, one module per file; `fde` is the top |
| tb/fde_tb.sv | self-checking top-level testbench, twelve runs |
| model/ | bit-exact reference model, its checks and the case generator |
| tests/cases/ | generated bench vectors (`python3 model/gen_cases.py`) |
| tests/xcheck/ | four-state reset check in Icarus |
| constraints/ | SDC for the modes `func`, `capture` and `shift` |
| flow/ | Tcl flow: synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO |
| scripts/ | the project's own checks (floorplan and scan targets, utilization, cycle targets) |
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
| `make ci` | lock, design, bench, coverage and mutants; the four-state reset check; the flow through placement; `signoff run --early` on the placed database; the floorplan and scan check; the scan flush. About 25 minutes on 15 cores (runs/ci_first.rst) |
| `make place` | synthesis, scan replacement, floorplan, power grid, placement into build/fde/ |
| `make signoff` | every stage to GDS and the whole sign-off with the project's own scripts (`SIGNOFF_ARGS=--record` renews runs/signoff.csv); run once from a clean clone, with detailed routing capped (runs/clean_signoff.rst) |
| `make image-route`, `make image-gds` | layout pictures of the routed database and of the GDS |
| `python3 model/check_model.py` | the model's own checks |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |

The sign-off command holds the bench to the sustained-workload throughput
and the latency. `scripts/targets.sh` covers the two cycle targets that it
does not measure. It runs the bench's `first_block` and `short_burst` runs on
the RTL in Verilator and fails unless the first-block delay is within 2,200
cycles and the 15-block bursts take at most 650 cycles a block.
`make signoff` runs it after the command, with the floorplan and scan check,
the four-state check, the scan flush of the final database and the
utilization verdict of `scripts/utilization.tcl` (at most 43.5%), and fails
if any of them fails. runs/own_checks.rst shows the targets check and the
utilization verdict failing on bad inputs.
