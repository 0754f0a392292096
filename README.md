# fde: multi-carrier SC-FDE burst demodulator

`fde` equalizes single-carrier bursts of up to two carriers in the frequency
domain. It takes 12-bit I/Q samples from the channelizer on the west edge,
removes the frequency offset, runs 256-point transforms four samples a cycle
over four SRAM banks, applies per-bin MMSE weights, transforms back, removes
the residual phase from the unique words and sends 8-bit soft symbols east.
It is built for sky130hd at 82.5 MHz, with eight SRAM macros, and is the
base revision. The final revision (LLR scaling) is built from an RTL patch
with its bench and model, in the same outline, pins and power grid.

![layout C, the base in the 500-row outline after its ECO](runs/outline_c_gds.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the floorplan and clocking
derivation in [doc/floorplan.rst](doc/floorplan.rst), the review of the
plan in [doc/design_review.rst](doc/design_review.rst) and the note for the
chip team in [doc/integration.rst](doc/integration.rst).

## Targets and results

The block is flat, so its own timing is its flat timing. Every timing figure
rests on the SRAMs' typical-only Liberty views, so each is an estimate. The
RTL figures come from commit c732694 (the RTL freeze) with the bench of
commit 8d5cb8a. The layout figures come from two layouts in the outline
derived again at 500 rows (runs/outline_c.rst):

* **C**, the base: a clean clone of commit a0f56e4 taken through the flow
  of commits 3b7d614 (placement), 6bcc670 (route judgement) and 6c92aa7
  (ECO). It was resumed past the route stage's judgement. Its second ECO
  round was run by hand with the flow's script, as the make recipe runs
  it, after the first round's layout had been judged. `signoff run
  signoff/fde.toml` on the finished second round: `SIGNOFF FAIL`, 23 checks
  passed; failed: crossings, antenna (nothing fails under its pending row,
  so that row is removed); open: slack, clocks, electrical, record.
* **FC**, the final revision beside it, from the same commits. It was
  resumed past the judgement and finished from its route stage, because
  its ECO left setup worse (runs/eco_access.rst). `signoff run
  signoff/fde_final.toml` on it: `SIGNOFF FAIL`, 25 checks passed;
  failed: antenna, slack, clocks, electrical, and record (runs/signoff.csv
  has no row for the final yet).

Neither is one clean `make signoff`, and neither revision is signed off.

| target | required | base (layout C) | final (layout FC) | where |
|---|---|---|---|---|
| clk_core setup at ss_100C_1v60, 5% OCV, 3% uncertainty | slack >= 0 | -0.026 ns on 2 of 14,568 endpoints (TNS -0.029 ns); -0.063 ns on 5 after the first ECO round | -1.624 ns on 679 endpoints | sign-off |
| hold at ff_n40C_1v95 | slack >= 0 | +0.058 ns | +0.048 ns | sign-off |
| detailed routing, LVS | no violations, no shorts | 0 router violations, LVS clean | 0 router violations, LVS clean | sign-off |
| DRC (sign-off deck) | clean | clean | clean | sign-off |
| antennas | none over the ratio | none | 99 nets (route stage, before the ECO) | sign-off |
| clock slew at tt_025C_1v80 | <= 150 ps | 305 ps on 23 of 6,272 clock pins | 323 ps on 31 of 6,705 | sign-off |
| slew and capacitance at ss_100C_1v60 | Liberty limits, 0.75 ns | slew over on 24 pins (worst an SRAM address pin, 0.918 ns); capacitance met | slew over on 19 pins; capacitance met | sign-off |
| clock-domain crossings | every synchronizer first stage feeds one flop | scan chain 0 ends on `u_ack_sync`'s first stage (stitcher fixed in 6db9f23, not yet built) | passes | sign-off |
| throughput, sustained workload (2 carriers, 16-block bursts) | <= 650 cycles a block | 642.8 | 642.8 | bench `test=workload` |
| throughput, shortest stated burst (15 blocks) | <= 650 cycles a block | 647.5 | 647.5 | bench `test=short_burst`, `scripts/targets.sh` |
| latency, last sample in to first symbol out | <= 700 cycles | 624 (latency run), 663 at most over all runs (specification bound 687) | 626 with LLRs (latency run), 665 at most over all runs | bench, figure bench_max_latency_cycles; runs/latency_bound.rst |
| first-block delay (specification bound) | <= 2,200 cycles | 1,933 | 1,934 | bench `test=first_block`, `scripts/targets.sh` |
| size | about 37,000 cells (first plan); at most 111,000 by the locked limit | 54,458 cells, 482,789 um2 after synthesis | 58,748 cells, 507,344 um2 (+5.1% area, +7.9% cells; about 8% planned) | doc/spec.rst, runs/synthesis_abc_choice.rst |
| engine width `LANES` | 2 to 4 | 4 (the cycle targets are four-sample figures; 2 is not built) | 4 | doc/spec.rst |
| flops and scan chains | 8 chains, <= 1,000 flops, no mixed domains | 6,272 flops; chains of 90 (clk_reg), 6 x 884 and 878; all flush on the finished database | 6,705 flops; chains of 90 and 7 x 945; all flush | `tests/scan/run.sh` |
| utilization (specification definition) | base 43.5% and final 47%, each within one point | 43.17% | 46.57% | `scripts/utilization.tcl` |
| placement density where logic sits | about 55% | band 0.459, 90th percentile of 50 um bins 0.584 | band 0.491, 0.596 | `scripts/density.tcl` |
| outline | near 2:1, long axis west to east; die at most 3,567,195 um2 | core 2,538.74 x 1,360.00 um, die 2,558.98 x 1,381.76 um (3,535,896 um2), derived again at commit a0f56e4 | same outline, pins and met5 straps (sign-off `frozen` passes) | doc/floorplan.rst, sign-off `goals` |
| static IR drop | <= 3% per rail | 0.108% (1.94 mV) at 128.2 mW on the workload | 0.108% (1.94 mV) at 131.7 mW | sign-off |
| coverage | 90% of lines and branches | 97.6% lines, 95.6% branches | 98.1% lines, 96.3% branches | signoff coverage |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | 27 of 30, 19 of 20 | signoff mutants, runs/mutants.rst |

RTL freeze is declared at commit c732694, the last change to rtl/. The back
end has called for no RTL change.

## Closed and open

Closed:

- Specification, interface specification and review table; bit-exact model
  and generated cases; full RTL at four lanes, frozen; testbench of twelve
  runs, all passing bit for bit on the RTL and the netlist; coverage and
  mutant bars met; the four-state reset check passes; all 20 of the model's
  own checks pass.
- Synthesis with ABC's choice mapper and `memory -nowiden -nordff`; the
  `rtl` check passes on layout C.
- The outline, derived again for 43.5% from the routed area of layout B
  (doc/floorplan.rst, review rows O1 to O6). Layout C routed at 43.17% and
  the final at 46.57% in it, both within their one-point bands.
- Wire parasitics fitted to sign-off's extraction (runs/layer_rc.rst).
- Detailed routing converges on both revisions in the new outline (22 and
  12 iterations), and DRC, LVS, routing and antennas are clean on layout C.
- The ECO stage. Its stalled route came from a retry inside the session
  that had failed on DRT-1231; a retry now starts a new session. Its setup
  repair sizes cells only, since a net that repair creates has no
  parasitics in its view (runs/eco_access.rst). On layout C its two
  rounds took setup from -0.210 to -0.026 ns with antennas cleared.
- `make signoff` builds, judges and writes the hand-off views of both
  revisions; `make handoff` built every view of layouts C and FC
  (doc/integration.rst).
- CI (`make ci`) runs the RTL checks beside the flow through global
  placement, legalization and the scan chains. Its flow half passed on a
  clean clone of commit 0bf0f51 at 3 threads in 13 minutes (placed at
  35.36%, chain 0 now starting at the synchronizer), and `.ci/run` passed
  in 14 min 46 s on a clean clone of commit 85e3138 with an empty HOME
  (runs/ci_time.rst).
- The final revision's front end: the LLR patch in eco/final/, the model's
  arithmetic, vectors, the proposed format, and signoff/fde_final.toml,
  whose RTL-level checks pass.

Open:

- Setup. Layout C misses by 26 ps on two complex-multiplier endpoints
  after two sizing rounds. Buffering in the ECO stops with RSZ-0074, so a
  repair that may add buffers needs parasitics for the nets it creates.
- The final revision misses setup by 1.624 ns, mostly in logic that the
  patch leaves unchanged. Its synthesized netlist is already slower than
  the base's: ABC's mapping delay is set by unbuffered high-fanout nodes,
  so its datapath is mapped for area and ends where sizing leaves it
  (runs/final_synthesis.rst). A mapping that sees buffered fanout is the
  next step, for both revisions.
- The final's ECO sized 2,515 cells and rerouted 8,703 nets, and one
  detoured net (0.271 pF between cells 45 um apart) left -7.341 ns, so
  layout FC is finished from its route stage with 99 antenna nets.
- Clock slew at tt: 305 ps on 23 pins of layout C (377 ps on 44 of layout
  B). The worst are flops that the tree builder left on level-5 branch
  nets, up to 537 um from the branch buffer.
- Slew at ss on 24 pins of layout C (an SRAM address pin of `u_ibuf1` and
  the clock root buffer's input the worst).
- Crossings: layout C's scan chain 0 ends on a synchronizer's first stage;
  the stitcher is fixed in commit 6db9f23, which no layout has been built
  with yet.
- The whole chain has not run as one clean `make signoff`.
- Release 1.0 is not made, because neither revision is signed off.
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
