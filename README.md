# fde: multi-carrier SC-FDE burst demodulator

`fde` equalizes single-carrier bursts of up to two carriers in the frequency
domain. It takes 12-bit I/Q samples from the channelizer on the west edge,
removes the frequency offset, runs 256-point transforms four samples a cycle
over four SRAM banks, applies per-bin MMSE weights, transforms back, removes
the residual phase from the unique words and sends 8-bit soft symbols east.
It is built for sky130hd at 82.5 MHz, with eight SRAM macros, and is the
base revision: the final revision (LLR scaling) is not built yet.

![placed block](runs/rtl_place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the floorplan and clocking
derivation in [doc/floorplan.rst](doc/floorplan.rst) and the review of the
plan in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from commit 040ebd4 unless a row names another. Timing after
placement rests on ideal clocks, estimated wires and the SRAMs'
typical-only Liberty views, so it is an estimate, and the block is flat, so
its own timing is its flat timing.

| target | required | measured | where |
|---|---|---|---|
| clk_core, setup at ss_100C_1v60, 5% OCV, 3% uncertainty | 12.121 ns, slack >= 0 | WNS +1.47 ns, TNS 0 after placement (estimate); not routed | runs/rtl_place.rst |
| hold at ff_n40C_1v95 | slack >= 0 | not measured on a routed layout | open |
| throughput, sustained workload (2 carriers, 16-block bursts) | <= 650 cycles a block | 642.8 | bench `test=workload` |
| throughput, shortest stated burst (15 blocks) | <= 650 cycles a block | 647.5 | bench `test=short_burst` |
| latency, last sample in to first symbol out | <= 700 cycles | 624 (latency run), 660 at most over all runs | bench, figure bench_max_latency_cycles |
| first-block delay (specification bound) | <= 2,200 cycles | 1,933 | bench `test=first_block` |
| size | about 37,000 cells (plan) | 95,699 cells, 0.570 mm2 after synthesis; 55,009 with an area mapping that misses timing | runs/synthesis_mapping.rst |
| engine width `LANES` | 2 to 4 | 4 (the locked cycle goals need four samples a cycle; 2 is not built) | doc/spec.rst |
| flops and scan chains | 8 chains, <= 1,000 flops, no mixed domains | 6,274 flops; chains of 90 (clk_reg), 6 x 884, 880; all flush | tests/scan/README.rst |
| utilization (specification definition) | 43.5% on the routed base | 38.89% after placement; routed value not measured | runs/rtl_place.rst |
| outline | near 2:1, long axis west to east | 2,668.0 x 1,332.8 um core, estimate until the first routed run | doc/floorplan.rst |
| static IR drop | <= 3% per rail | not measured | open |
| coverage | 90% of lines and branches | 97.6% lines, 95.6% branches | signoff coverage |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | signoff mutants |


## Closed and open

Closed:

- Specification, interface specification and review table; bit-exact model
  and generated cases; full RTL at four lanes; testbench of twelve runs,
  all passing bit for bit on the RTL; coverage and mutant bars met; the
  four-state reset check passes.
- Constraints for the three modes; the flow through placement on the
  designed floorplan, with placed setup slack +1.47 ns (estimate); the
  sign-off early run on the placed database passes; the floorplan and scan
  check and the scan flush pass. `make ci` runs all of these.

Open (the block is not signed off; no `signoff run` without `--only` or
`--early` has completed on it yet):

- Routing: global routing of the placed block overflows (about 15,000
  gcells, mostly met2 over the macro rows), because more nets cross the
  macro rows than the gaps hold. See runs/backend_route_overflow.rst.
- Clock tree, hold, routed timing, antennas, DRC, LVS, power and IR drop,
  gate-level simulation of the final netlist, equivalence and the outline
  frozen from a routed run are not done. RTL freeze is not declared.
- The cell count is 2.6 times the plan's estimate; the delay-oriented
  mapping that the clock needs is most of the difference.
- Six mutants survive (the bars pass); five are shown unreachable from the
  ports and one (108) is reachable but has no test yet. See
  runs/mutants.rst.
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
| `make signoff` | every stage to GDS and the whole sign-off with the project's own scripts; not yet run to the end, since global routing overflows |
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
