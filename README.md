# fde: multi-carrier SC-FDE burst demodulator

`fde` equalizes single-carrier bursts of up to two carriers in the frequency
domain. It takes 12-bit I/Q samples from the channelizer on the west edge,
removes the frequency offset, runs 256-point transforms four samples a cycle
over four SRAM banks, applies per-bin MMSE weights, transforms back, removes
the residual phase from the unique words and sends 8-bit soft symbols east.
It is built for sky130hd at 82.5 MHz, with eight SRAM macros, and is the
base revision. The final revision (LLR scaling) exists as an RTL patch with
its bench and model; its layout is not built yet.

![routed layout of the first converged route](runs/flipped_route_gds.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the floorplan and clocking
derivation in [doc/floorplan.rst](doc/floorplan.rst) and the review of the
plan in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The block is flat, so its own timing is its flat timing. Every timing figure
rests on the SRAMs' typical-only Liberty views, so each is an estimate. The
RTL figures come from commit c732694 (the RTL freeze) with the bench of
commit 8d5cb8a. The layout figures come from one uncapped `make signoff` on
a clean clone of commit 50fd7ac, 3 hours 25 minutes at 12 threads
(runs/flipped_route.rst), whose sign-off ended `SIGNOFF FAIL` with 20
checks passed. The pending list was then renewed, and a `signoff run
--record` on the same layout (commit 4315207) wrote runs/signoff.csv and
ended `SIGNOFF OPEN` with 22 checks passed and every miss pending.

| target | required | measured | where |
|---|---|---|---|
| clk_core setup at ss_100C_1v60, 5% OCV, 3% uncertainty | 12.121 ns, slack >= 0 | -3.14 ns on 926 of 14,565 endpoints with extracted parasitics (-0.010 ns at global route after repair); no repair has run on the routed layout | sign-off, runs/flipped_route.rst |
| hold at ff_n40C_1v95 | slack >= 0 | met in every mode (+0.001 ns the smallest figure over all corners) | sign-off |
| detailed routing, LVS | no violations, no shorts | 0 router violations, LVS clean | sign-off |
| DRC (sign-off deck) | clean | 2 npc.2 markers | sign-off |
| antennas | none over the ratio | 4 nets on met3 | sign-off |
| clock slew at tt_025C_1v80 | <= 150 ps | 304 ps on 26 of 6,271 clock pins | sign-off |
| slew and capacitance at ss_100C_1v60 | Liberty limits, 0.75 ns | 11,909 pins over in slew, 339 in capacitance | sign-off |
| throughput, sustained workload (2 carriers, 16-block bursts) | <= 650 cycles a block | 642.8 | bench `test=workload` |
| throughput, shortest stated burst (15 blocks) | <= 650 cycles a block | 647.5 | bench `test=short_burst`, `scripts/targets.sh` |
| latency, last sample in to first symbol out | <= 700 cycles | 624 (latency run), 663 at most over all runs (specification bound 687) | bench, figure bench_max_latency_cycles; runs/latency_bound.rst |
| first-block delay (specification bound) | <= 2,200 cycles | 1,933 | bench `test=first_block`, `scripts/targets.sh` |
| size | about 37,000 cells (first plan); at most 111,000 by the locked limit | 54,601 cells, 475,446 um2 after synthesis with ABC's choice mapper (95,699 cells with the earlier delay script); 590,830 um2 of cells on the routed layout | doc/spec.rst, runs/synthesis_abc_choice.rst |
| engine width `LANES` | 2 to 4 | 4 (the cycle targets are four-sample figures; 2 is not built) | doc/spec.rst |
| flops and scan chains | 8 chains, <= 1,000 flops, no mixed domains | 6,271 flops; chains of 90 (clk_reg) and 7 x 883; all flush on the final database | `tests/scan/run.sh` |
| utilization (specification definition) | 43.5% within one point | 44.17% on the routed layout | `scripts/utilization.tcl` |
| placement density where logic sits | about 55% | band 0.553, 90th percentile of 50 um bins 0.621 | `scripts/density.tcl` |
| outline | near 2:1, long axis west to east; die at most 3,567,195 um2 | core 2,538.74 x 1,275.68 um, die 2,558.98 x 1,297.44 um (3,320,116 um2) | doc/floorplan.rst, sign-off `goals` |
| static IR drop | <= 3% per rail | 0.107% (1.92 mV) on VPWR, 0.097% on VGND, at 123.3 mW on the workload | sign-off |
| coverage | 90% of lines and branches | 97.6% lines, 95.6% branches | signoff coverage |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | signoff mutants, runs/mutants.rst |

The block is not signed off. RTL freeze is declared at commit c732694, the
last change to rtl/. The back end has called for no RTL change.

## Closed and open

Closed:

- Specification, interface specification and review table; bit-exact model
  and generated cases; full RTL at four lanes, frozen; testbench of twelve
  runs, all passing bit for bit on the RTL and the netlist; coverage and
  mutant bars met; the four-state reset check passes; all 20 of the model's
  own checks pass (the `short_burst` check expected 11 blocks a burst where
  the case has carried 15 since the 15-block target, and was corrected).
- Synthesis with ABC's choice mapper and `memory -nowiden -nordff`
  (54,601 cells against 95,699).
- The floorplan with port 0 at the band: crossings of the macro rows fell
  from 303 and 371 to 163 and 240, port-1 wrapper flops sit in the outer
  channels, the outline was derived again at 43.5% and lands at 44.17%, and
  a reader with only the requirements and the floorplan note reviewed it
  (rows F1 to F9 of doc/design_review.rst, F1 open). Global routing has no
  overflow, which also clears the overflow over `u_wgt1` (review row S16).
- Detailed routing converges from a clean clone: 0 violations after 19
  iterations and again after each antenna round; LVS clean, DRC down to 2
  markers, hold met at every corner, IR drop 0.11%
  (runs/flipped_route.rst).
- East port flops within 83.6 um of their pins (limit 100), with the
  handshake pins in the middle of each edge.
- CI (`make ci`) runs the RTL checks beside the flow to placement: 16 min
  26 s on a clean clone of commit 0eb6801 at six cores (runs/ci_time.rst),
  24 min 8 s on a clean clone of commit 8edba5a beside the route run, and
  22 min 48 s on a clean clone of commit d3d19d7 with the machine otherwise
  idle, so the 20-minute aim is not met yet.
  The floorplan check now includes a placement density check, and the
  utilization verdict on the final layout is 43.5% within one point; both
  are seen to fail on bad inputs (runs/own_checks.rst).
- The final revision's front end: the LLR patch in eco/final/, the model's
  arithmetic, vectors, the proposed format in doc/spec.rst and
  doc/interface.rst, and signoff/fde_final.toml, whose lock, design, bench,
  coverage and mutant checks pass on the patched RTL.

Open (each in signoff/pending with its figure and cause):

- Setup at ss misses by 3.14 ns on extracted parasitics, where global-route
  parasitics gave -0.010 ns: small gates drive long routed nets, and the
  slew and capacitance misses have the same cause. No repair has run on
  the routed layout. The ECO stage (`flow/fde/eco.tcl`, `make eco`) has run
  end to end only on the previous, dirty layout, where it cleared hold but
  lost setup on nets that the capped route detoured (runs/eco_first.rst);
  it has not run on this one.
- Clock slew at tt: 304 ps on 26 leaf pins near the outer channels.
- 4 antenna nets after three antenna rounds, each of which rerouted the
  whole block (almost two hours together). More repair on global routes is
  the next step.
- 2 npc.2 DRC markers.
- The `rtl` check stops because the weight memories' port-0 address bit 8
  is constant: `u_regs.ref_wr_addr[8]` has no reset and only loads 1, so
  synthesis ties it, and the random runs cannot move what it feeds.
- The make signoff run was on commit 50fd7ac, whose utilization verdict
  (at most 43.5%) failed the layout at 44.17%; the verdict of later
  commits (43.5% within one point) passes the same database. No
  `make signoff` has run on the later commits, which change the checks,
  CI and documents, not the flow's stages.
- The final revision synthesizes to 59,952 cells and 537,569 um2, 13.1%
  over the base where about 8% is planned, which would put it near 49%
  utilization in this outline, against 47% within one point. ABC's second
  upsize accounts for about 15,500 um2 of that, in base logic. Its band
  density would be about 60% (review row F1). Its layout is not started.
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
| flow/ | Tcl flow: synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO |
| scripts/ | the project's own checks (floorplan and scan targets, placement density, utilization, cycle targets) |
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
| `make ci` | lock, design, bench, coverage and mutants with the four-state reset check, beside the flow through placement; then `signoff run --early` on the placed database, the floorplan, scan and density check and the scan flush. 22 min 48 s on a clean clone of commit d3d19d7 with an empty HOME, the machine otherwise idle (runs/ci_time.rst has the parts) |
| `make place` | synthesis, scan replacement, floorplan, power grid, placement into build/fde/ |
| `make signoff` | every stage to GDS and the whole sign-off with the project's own scripts (`SIGNOFF_ARGS=--record` renews runs/signoff.csv); uncapped from a clean clone in runs/flipped_route.rst |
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
