# fde: multi-carrier SC-FDE burst demodulator

`fde` equalizes single-carrier bursts of up to two carriers in the frequency
domain. It takes 12-bit I/Q samples from the channelizer on the west edge,
removes the frequency offset, runs 256-point transforms four samples a cycle
over four SRAM banks, applies per-bin MMSE weights, transforms back, removes
the residual phase from the unique words and sends 8-bit soft symbols east.
It is built for sky130hd at 82.5 MHz, with eight SRAM macros, and is the
base revision. The final revision (LLR scaling) is built from an RTL patch
with its bench and model, in the same outline, pins and power grid.

![layout E, the base of the present RTL, routed with the router capped at ten iterations and finished from its route stage](runs/route_capped_e_gds.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the floorplan and clocking
derivation in [doc/floorplan.rst](doc/floorplan.rst), the review of the
plan in [doc/design_review.rst](doc/design_review.rst) and the note for the
chip team in [doc/integration.rst](doc/integration.rst).

## Targets and results

The block is flat, so its own timing is its flat timing. Every timing figure
rests on the SRAMs' typical-only Liberty views, so each is an estimate.

Two design faults were mended at commit 7786f12, after the RTL freeze of
commit c732694: the offset correlator's terms wrapped on a unique-word
sample at (-2048, -2048) (run record ``uw_limit``), and each register-port
reset cleared flops of the other clock domain asynchronously (run records
``reset_domains`` and ``reset_sweep``). The SRAM address and mask pins are
held to the kit's 0.04 ns slew limit from commit 044cc68 on, where earlier
layouts had it waived (run record ``sram_pin_slew``). The RTL figures come
from the clean-clone CI run of commit 7d0eca6. The layouts:

* **E**, the base with the mended RTL and the SRAM pin chains
  (runs/layout_e.rst): built by make from synthesis in the build folder,
  placed at commit 31e6219, -0.750 ns with no overflow after global-route
  repair. Its detailed route does not converge in one session: in one
  go it stops on a router fault (DRT-0206) in its fifth iteration, and
  resumed with a new global route (`ROUTE_FROM=global_route`) it ran 27
  iterations in seven hours down to 436 to 1,195 violations
  (runs/route_resume.rst). For the figures in the table its resumed route
  was capped at ten iterations (2,551 violations left), finished from the
  route stage and signed off at commit e17058f (runs/route_capped.rst).
* **FE2**, the final with the same changes, built by make from commit
  d3b68ab's flow: -0.975 ns with no overflow after global-route repair
  (FD10: -0.90 ns). Its one-session route reached 821 violations in 20
  iterations without converging (runs/route_resume.rst). For the table
  it was capped at six iterations (12,318 violations left), finished and
  signed off like E (runs/route_capped.rst). Its first placement, FE,
  had overfilled the band (1,386 global-route overflows, -35.8 ns)
  through cells that global placement put into the outer channels and
  the new row-end rows.
* **C**, **D4** and **FD**, the layouts of the RTL before commit 7786f12 with
  the SRAM pin limit waived, are kept for comparison (runs/outline_c.rst,
  runs/layout_d4.rst, runs/layout_d.rst, runs/final_routability.rst). Their
  sign-off runs all gave `SIGNOFF FAIL`: C 23 passed, with setup -0.026 ns
  after two ECO rounds; D4 25 passed at its route stage (setup -0.135 ns)
  and 24 after its fifth ECO round (setup -1.625 ns, behind long nets that
  the round rerouted); FD 25 passed at its route stage (setup -1.540 ns).

Neither revision is signed off. The layouts of the present RTL are routed
only with the router capped, so their routing, DRC and LVS misses are the
router's unfinished work, and their timing is read on those wires.

| target | required | base, layout E (this RTL) | base, earlier layouts (C; D4) | final (FE2; FD) | where |
|---|---|---|---|---|---|
| clk_core setup at ss_100C_1v60, 5% OCV, 3% uncertainty | slack >= 0 | -0.220 ns on 10 endpoints, capped route (estimate) | -0.026 ns on 2 endpoints; -0.135 ns route stage, -1.625 ns after ECO | FE2 -1.438 ns on 117 endpoints, capped route (estimate); FD -1.540 ns | sign-off |
| hold at ff_n40C_1v95 | slack >= 0 | +0.074 ns, capped route (estimate) | +0.058 ns; passes after ECO | FE2 +0.042 ns, capped route (estimate); FD +0.031 ns | sign-off |
| detailed routing, LVS, DRC | clean | capped at ten iterations: 2,551 router violations left, 88 LVS shorts, 417 DRC | clean; clean | FE2 capped at six iterations: 12,318 router violations left, 399 LVS shorts, 2,563 DRC; FD clean | sign-off |
| antennas | none over the ratio | 160 nets, capped route | none; 11 nets after ECO | FE2 267 nets, capped route; FD 124 nets (route stage) | sign-off |
| clock slew at tt_025C_1v80 | <= 150 ps | 134.75 ps, capped route | 305 ps; 122 ps route stage, 159.5 ps after ECO | FE2 126.28 ps; FD 134 ps | sign-off |
| slew at SRAM address and mask pins | kit Liberty, 0.04 ns (10% to 90%) | misses on one of 168 pins at ss, 0.0441 ns (`u_wgt0` `wmask0[0]`), whose timing past 0.04 ns is unchecked; the rest within, 0.0281 ns at worst at tt; capped route | waived, held to 0.75 ns, so SRAM input timing past 0.04 ns was unchecked (C read 0.918 ns on an address pin) | FE2 0.0449 ns on the same pin, the rest within; FD waived | sign-off `electrical` |
| other slew and capacitance at ss_100C_1v60 | Liberty limits, 0.75 ns | slew over on 207 pins (worst 1.074 ns), capped route | slew over on 24 pins; 263 pins route stage, 753 after ECO | FE2 slew over on 663 pins (worst 1.353 ns), capacitance on 3; FD slew over on 11 pins | sign-off |
| clock-domain crossings | every synchronizer first stage feeds one flop | passes on the placed database (`--only crossings`) | scan chain 0 ended on `u_ack_sync`; passes | FD passes | sign-off |
| reset domains | no flop cleared from another domain's reset | passes (RTL of both revisions) | fails the RTL before commit 7786f12 on 8 flops | passes | `scripts/reset_domains.py` |
| throughput, sustained workload (2 carriers, 16-block bursts) | <= 650 cycles a block | 642.8 | 642.8 | 642.8 | bench `test=workload` |
| throughput, shortest stated burst (15 blocks) | <= 650 cycles a block | 647.5 | 647.5 | 647.5 | bench `test=short_burst`, `scripts/targets.sh` |
| latency, last sample in to first symbol out | <= 700 cycles | 623 (latency run), 663 at most over all runs (specification bound 687) | 624 | 626 with LLRs | bench, bench_max_latency_cycles; runs/latency_bound.rst |
| first-block delay (specification bound) | <= 2,200 cycles | 1,932 | 1,933 | 1,935 | bench `test=first_block`, `scripts/targets.sh` |
| size | about 37,000 cells (first plan); at most 111,000 by the locked limit | 63,244 cells, 489,281 um2 (synthesis) | 54,458 cells; 63,479 cells | FD 62,296 cells; 69,571 at commit 1ac38f3 | doc/spec.rst, runs/abc_delay_model.rst |
| engine width `LANES` | 2 to 4 | 4 (the cycle targets are four-sample figures; 2 is not built) | 4 | 4 | doc/spec.rst |
| flops and scan chains | 8 chains, <= 1,000 flops, no mixed domains | 6,272 flops; chains of 90, 6 x 884 and 878; all flush (CI) | same | FD 6,705 flops; 90 and 7 x 945 | `tests/scan/run.sh` |
| utilization (specification definition) | base 43.5% and final 47%, each within one point | 46.71% routed (44.66% after the clock tree), fails | 43.17%; 45.84%, fails | FE2 51.75% routed (49.62% after the clock tree), fails; FD 45.77%, fails | `scripts/utilization.tcl` |
| placement density where logic sits | about 55% | band 0.535, 90th percentile of 50 um bins 0.645, fails (limit 0.640) | 0.459, 0.584; 0.529, 0.640, fails | FE2 90th percentile 0.686, fails; FD 0.489, 0.590 | `scripts/density.tcl` |
| outline | near 2:1, long axis west to east; die at most 3,567,195 um2 | core 2,538.74 x 1,360.00 um, die 2,558.98 x 1,381.76 um (3,535,896 um2), derived again at commit a0f56e4 | same | same outline, pins and met5 straps | doc/floorplan.rst, sign-off `goals` |
| static IR drop | <= 3% per rail | 0.108% at 135.7 mW, capped route | 0.108% at 128.2 mW; 0.108% at 135.0 mW | FE2 0.108% at 141.4 mW; FD 0.108% at 131.9 mW | sign-off |
| coverage | 90% of lines and branches | 97.6% lines, 95.6% branches | same | 98.1% lines, 96.3% branches | signoff coverage |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | same | 27 of 30, 19 of 20 | signoff mutants, runs/mutants.rst |

## Closed and open

Closed:

- Specification, interface specification and review table; bit-exact model
  and generated cases; full RTL at four lanes; testbench of twelve runs,
  all passing bit for bit on the RTL of both revisions (the gate-level runs
  of sign-off last passed on layouts of the RTL before commit 7786f12);
  coverage and mutant bars met; the four-state reset check passes; all 24
  of the model's own checks pass.
- The offset correlator's terms are 14 bits wide (commit 7786f12), so a
  unique-word sample at (-2048, -2048) gives the exact +4096. The case
  `uw_limit` (six bursts, such samples in unique words 0 to 3, in Cr and in
  Ci) fails on the old RTL at its first symbol and passes on both
  revisions (runs/uw_limit.rst). No other unit negates a value that can
  reach its most negative code.
- The register port's resets (commit 7786f12): neither reset clears a flop
  of the other domain, and the clk_reg side takes the core reset pin
  through a synchronizer of its own, so every flop of an access sees one
  verdict. `scripts/reset_domains.py` fails the old RTL on 8 flops and
  passes both revisions, in CI and in `make signoff`
  (runs/reset_domains.rst). The bench sweeps each reset across every
  clk_core cycle around the commit edge and every clk_reg cycle around the
  sampling edge and the acknowledge (runs/reset_sweep.rst). The outcomes
  are restated in the specification's Resets section, reviewed (rows R1 to
  R6) and amended.
- The SRAM address and mask pins are held to the kit's 0.04 ns limit
  again, which is 0.030 ns in the cells' 20% to 80% measure (one pin
  misses by 4 ps on the capped routes, see the open list). Each of the
  168 pins gets a
  `buf_8`, `inv_16` and `clkinv_16` chain beside it, fixed before global
  placement, and the row ends keep rows for the chains at the outer
  macros' end faces (runs/sram_pin_slew.rst, doc/floorplan.rst).
- The documents state when a cleared `CONTROL.enable` stops transfers, the
  latency of a west transfer to the registers, the edges of `r_ack` with
  the bound on a `REF_DATA` write's memory wait, the context that a new
  burst takes, a request held through `rst_reg_n`, and what the throughput
  table's rows bind.
- Synthesis with ABC's choice mapper and `memory -nowiden -nordff`; the
  `rtl` check passes on layouts C, D and FD. The mapper now works on the
  cells' own delays instead of the unit delays of the scl genlib
  (runs/abc_delay_model.rst).
- The clock stage buffers each clock port at its pin and each clock sink
  on a branch net; clock slew passes on D2 (103 ps), D4 (122 ps) and FD,
  the clk_core port's slew is gone from the misses, and the crossings
  check passes on D, D2, D4 and FD.
- Port flops stay within 100 um on the larger netlist: strips along the
  west and east pin groups are kept free through global placement
  (farthest 87.8 um on D, 92.8 um on FD).
- Every stage of layout D ran from make on a clean clone (`make place`,
  `cts`, `route`, `finish` and `signoff-revision` in turn, none resumed by
  hand). runs/signoff.csv holds the figures of the capped routes of E
  and FE2 from `--record` (runs/route_capped.rst).
- The outline, derived again for 43.5% from the routed area of layout B
  (doc/floorplan.rst, review rows O1 to O6). Layout C routed at 43.17% and
  the final at 46.57% in it, both within their one-point bands.
- Wire parasitics fitted to sign-off's extraction (runs/layer_rc.rst), and
  from commit 6e2fcc0 used before global routing too: placement, the clock
  tree and their repairs had timed wires with the LEF's values, a quarter
  of the fitted RC product (runs/wire_rc.rst). On layout D2 setup reads
  -1.99 ns at the first global route (-3.86 ns on D), -0.62 ns after its
  repair (-1.42 ns on D) and -0.103 ns extracted after detailed routing
  (-0.79 ns on D), with clock slew at tt down to 103 ps.
- The ECO routes again every net on a failing path whose extracted
  capacitance is far above its half-perimeter, and its incremental global
  route has every free track (runs/wire_rc.rst).
- Detours at global route. With 0.3, 0.2, 0.1 and 0.05 of met1 to met4
  held back, the router took 38 nets of layout D3 over three times their
  half-perimeter through the outer channels, and D3's worst path behind
  one of them read -4.85 ns. With 0.2, 0.1, 0 and 0 (commit 6f0d0b7) the
  same database routed with no overflow and no such detour at -1.52 ns
  (runs/route_reserve.rst). Layout D4 read -1.36 ns at its first global
  route with no overflow and -0.66 ns after repair, and its detailed route
  converged in 42 iterations to DRC and LVS clean (runs/layout_d4.rst).
- The route stage's repair of global routes uses a 10% slew margin and no
  wire-length limit: it added 1.47 points of utilization on D4 against
  2.90 on D3. Its antenna repair on global routes runs whatever their
  overflow, and D4's route stage left 234 antenna nets (D2: 584).
- Detailed routing converges on both revisions in the new outline (22 and
  12 iterations), and DRC, LVS, routing and antennas are clean on layout C.
- The ECO stage. Its stalled route came from a retry inside the session
  that had failed on DRT-1231; a retry now starts a new session. Its setup
  repair sizes cells only, since a net that repair creates has no
  parasitics in its view (runs/eco_access.rst). On layout C its two
  rounds took setup from -0.210 to -0.026 ns with antennas cleared.
- `make signoff` builds, judges and writes the hand-off views of both
  revisions; `make handoff` built every view of layouts C, FC, D and FD
  (doc/integration.rst).
- CI (`make ci`) runs the RTL checks beside the flow through global
  placement, legalization and the scan chains. Its flow half passed on a
  clean clone of commit 0bf0f51 at 3 threads in 13 minutes (placed at
  35.36%, chain 0 now starting at the synchronizer), and `.ci/run` passed
  in 14 min 54 s on a clean clone of commit 531865f with an empty HOME on
  an idle machine (placed at 36.40%, farthest port flop 87.8 um;
  runs/ci_time.rst). With the fitted wire values it passed on commit
  e71b13a (40.45% placed, band density 0.624 against 0.640) and on commit
  19398c7 and on commit 1dcc5d1 (records and pending rows since), in
  15 min 54 s, 22 min 51 s and 19 min 15 s on a machine shared with
  layout runs, and on commit 29f1fdf in 18 min 37 s on an idle machine,
  and on commits 4cd377f and 9c0dcb2 in 18 min 46 s and 17 min 27 s
  beside layout runs. The latest whole run passed on commit f388aa9 in
  25 min 18 s beside two layout runs, and on commit 29bd55d in 25 min
  6 s beside three (runs/ci_time.rst). CI now also runs the final
  revision's sign-off groups, the enable-cleared workload against the
  base's vectors among them, its four-state check and the reset-domain
  check of both revisions, on 2 jobs for each revision beside a flow of 2
  threads. A clean clone of commit 7d0eca6 passed every RTL check of both
  revisions and failed only the scan flush, on the chains' dont_touch nets,
  in 19 min 49 s beside two layout runs; commit 511a8d9 mends the flush.
  Clean clones of commits 0391329, 6c353a3 and 2e64d7a then passed
  `.ci/run` in 17 min 19 s, 24 min 40 s and 23 min 10 s beside two
  detailed routes (load 14 to 15), past the 20-minute aim on that load,
  and ones of commits f32a011 and a7a4bce in 23 min 26 s and 19 min 27 s
  beside one route at eight threads.
- The final revision's front end: the LLR patch in eco/final/, the model's
  arithmetic, vectors, the proposed format, and signoff/fde_final.toml,
  whose RTL-level checks pass.

Open:

- The present RTL has no routed layout, so every sign-off figure of a
  routed layout in this README is of the RTL before commit 7786f12, with
  the SRAM pin limit waived. E's route stage stops on a router fault
  (DRT-0206, the scan-enable pin of `u_phase.u_rot.y_q[2][5]`) at the
  end of its fifth iteration each time it runs in one session, at eight
  or nine threads and with or without a seed. The resumed stage with its
  new global route (`ROUTE_FROM=global_route make route
  BACK_END_THREADS=8`, by make at commit e5d017f) passed that point and
  ran 27 iterations without a fault, down to 436 violations in its 25th
  and 704 in its 27th (D4: 101 in its 22nd), and had not converged after
  seven hours, when the session ended. So make's default one-session
  stage does not reach a routed database for E, and the resumed stage
  needs more than a session. FE2's one-session route stage, by make at
  the same commit, reached 821 violations in its 20th iteration without
  converging. Most of each route's markers lie in one 100 um bin, at the
  north mouth of the middle gap (E) and of the east gap (FE2); D4's last
  ECO violations also stood at E's (runs/route_resume.rst). Both knots
  are cells at the mouth: the register file's read data and select
  decode for E, the weight unit's divider for FE2. Two global-route
  changes there (more of met1 to met3 held back, or half the capacity at
  the gap mouths) overflowed and left the corner's nets nearly as many,
  so the change has to come at placement (runs/route_capped.rst). The
  figures in the table come from routes capped at ten (E) and six (FE2)
  iterations. A route stage that went on from a capped route
  (`ROUTE_FROM=route`, added at commit e17058f) stopped on a pin
  without an access point (DRT-1231) in its first iteration on E and was
  taken out again. The ECO stage already routes on from a routed
  database and answers that fault with a new attempt; it has not been
  run on E's capped route.
- The final's utilization: FE2 is at 49.62% after the clock tree. Against
  E, its cells add 39,400 um2 of logic, 15,400 um2 of flops, 16,000 um2
  of buffers and 4,700 um2 of clock cells (cell areas of both clock-stage
  databases, runs/layout_e.rst). The 47% target within one point would
  need about 25,000 um2 less.
- E's global route reads 0.38 ns worse than D4's before repair and
  0.09 ns worse after it, and its clock stage ends a point higher
  (44.66%). Its placement density reaches 0.645 at the 90th percentile of
  the band's bins, over the 0.640 limit. The row ends' routing margin for
  the chains' stripe pair (1.10 by the plan's arithmetic) held at global
  route, where E and FE2 had no overflow, and the router's last marker
  reports of E (15th iteration) and FE2 (9th) hold none in a row end; a
  converged route is still to show it (review row R9).
- The SRAM pins: on the capped routes one mask pin, `u_wgt0`
  `wmask0[0]`, reads 0.0441 ns (E) and 0.0449 ns (FE2) at ss against the
  kit's 0.04 ns, so the SRAM tables are read past their range there and
  that pin's setup and hold are unchecked. The other 167 pins are within
  (0.0375 ns at worst on placement estimates). The chain at that pin was
  not looked at.
- No bench run times a reset against the end of a `REF_DATA` write's
  memory wait, which the ports do not show.
- Setup. Layout C misses by 26 ps on two complex-multiplier endpoints
  after two sizing rounds. Layout D4 misses by 0.135 ns on 6 endpoints
  (`u_engine.g_cmul[2]`) at its route stage. Its fifth ECO round's first
  round read +0.011 ns in its estimate after repair and -1.5135 ns in
  sign-off (85 endpoints), behind long nets that it had routed again
  (0.092 pF at the route stage against 0.467 pF on the worst path's
  net). In a test of the same stage at commit c1e2411, stopped before
  its detailed route, the global route of the touched nets and of the
  nets in the overflowed gcells gave such nets guides round the full
  band, two of them as far as the die's south edge. Its second round
  rerouted the eleven such nets on failing paths and repaired by sizing
  (-0.127 ns in its estimate), and read -1.6245 ns in sign-off, since its
  own reroute detoured other long nets; so the ECO's global route of a
  routed block, not its repair, costs the setup. GRT's incremental mode
  kept those nets at their route-stage guides in a test stopped before
  the detailed route, but left 30 tracks of overflow (runs/layout_d4.rst).
- Hold: D4's route stage misses on two port-1 address pins of
  `u_bank2` (-0.118 ns at ss, -0.068 ns at ff); the fifth round's first
  round passes (+0.005 ns) and so does the second, which make built,
  so the pending row for hold is removed (sign-off had failed it as
  unused on both).
- The final misses setup. Layout FD (LEF wire values) misses by 1.540 ns
  at its route stage. On the fitted values its layouts up to FD7 were
  stopped at or before the route judgement, the last at -1.91 ns (FD7),
  on the engine's complex multipliers. The routability-driven placement
  had spread them (runs/final_routability.rst); FD10, placed without it
  and with the band-face strips capped, reads -0.90 ns with no overflow
  after global-route repair, and its detailed route had not finished when
  this text was written. The noise unit's reciprocal lookup, the final's
  deepest cone, was split over two cycles at commit 1ac38f3, and ABC's
  best delay for the final is now the base's (6,616 against 6,634,
  runs/final_relax.rst).
- Utilization: D4 routes at 45.84%, outside 43.5% within one point; the
  antenna diodes of its route stage add about 0.7 points. The final's
  FD6 reached 49.20% after the clock tree and 50.35% after global-route
  repair, and FD10 49.15% after the clock tree, against 47% within one
  point. Both verdicts stand in signoff/pending. The placement's 13,558 buffers
  on D4 cost no more area than a repair of the finished placement without
  them (41.80% against 41.97%), so the 0.75 ns slew limit on the fitted
  wire values takes the room (runs/route_reserve.rst).
- Antennas: 234 nets on D4's route stage and 124 on FD's. The fifth
  round's first round left 67, 64 of them on nets that it had rerouted
  from global routes that no repair had seen; from commit ed0777f the
  ECO repairs the rerouted nets on their global routes too, and a
  failing net with diodes loses them and is counted afresh; the second
  round, the first to run it, left 11 (worst ratio 837.78 against 400).
- Slew at ss: 263 pins on D4's route stage, because the route stage's
  slew repair runs before its antenna diodes go in (worst 1.333 ns on a
  net with a diode), and 512 and 753 on the fifth round's first and
  second rounds, behind the detoured nets; 11 pins on FD.
- Clock slew at tt: 159.5 ps on 20 clock pins after the fifth round's
  second round (worst `u_engine.g_cmul[1].u_cmul.p_im[1]`), against 150
  ps; the route stage (122 ps) and the first round pass. The cause was
  not read.
- The placement density check: D4's placed database (D3's, byte for
  byte) reaches 0.640 at the 90th percentile of the band's bins, just
  over its limit of 0.640 (a pending row).
- The ECO's hand-over of a few leftover violations to a new attempt
  (commit 1830e96) has not yet run on a layout.
- Each antenna round of the ECO is a detailed route of the whole block
  from its first iteration (3 h 50 min for 30 iterations on D4's fifth
  round), so from commit ed0777f make runs none and the next ECO round
  repairs what is left in a session of its own. The global-route repair
  left wires on the nets it checked, which stopped the detailed route on
  DRT-1231 until commit c1e2411 took them off.
- The mouth of the north gap on D4. The register port's pins sit on the
  north edge above the gap between `u_bank2` and `u_bank3`, which draws
  the register file to the gap's mouth, and every ECO round's violations
  that were mapped (the second, fourth and fifth) lay there. The fifth
  round's uncapped route cleared them in 40 iterations. The face strips
  of the final cost the base 0.47 ns after global-route repair (layout
  D5) and were not taken (runs/final_routability.rst). Layout D6 capped
  the band in front of each macro gap at 0.5 during placement: the mouth
  fell from 0.77 to 0.58 after the clock tree, but the first global route
  overflowed 92 tracks in and in front of the gap (D4: none) and setup
  read 0.30 ns worse after the clock tree, so the demand comes from the
  register port's nets themselves (runs/gap_mouths.rst).
- Commit ad1003b had dropped the extraction rules, so no clean clone
  between it and commit 1555a16 builds past the route stage.
- No run has been one `make signoff` of both revisions.
- Release 1.0 is not made, because neither revision is signed off, and
  `signoff run --release` was not run this time.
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
| scripts/ | the project's own checks (floorplan and scan targets, placement density, utilization, cycle targets, reset domains) and the fit of the flow's wire parasitics |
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
| `make ci` | for each revision, lock, design, bench, coverage and mutants with the four-state reset check and the reset-domain check (`make ci-rtl`, and `make ci-rtl-final` on the sources of `make final-src`), beside the base's flow through global placement, legalization and the scan chains (`make place-global`); then `signoff run --early` on that database, the floorplan, scan and density check and the scan flush (runs/ci_time.rst) |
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
utilization verdict failing on bad inputs. `scripts/reset_domains.py`, in
both `make ci` and `make signoff`, fails when a flop's asynchronous clear
comes from anything but its own clock domain's reset synchronizer
(runs/reset_domains.rst).
