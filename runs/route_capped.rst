Capped routes of E and FE2
==========================

Neither E nor FE2 converges in the detailed route of one session (run
record ``route_resume``). To get the first figures of the present RTL on
routed layouts, both route stages were capped with ``ROUTE_END_ITER``,
finished from the route stage (``FINISH_STAGE=route``, fill and GDS, no
ECO) and signed off. The violations that the router left stand as misses.

First attempt, lost
-------------------

Both stages were started by make at 15:24 on 2026-12-28 with the flow of
commit 3fd6506: E resumed (``ROUTE_FROM=global_route``, 8 threads,
``ROUTE_END_ITER=14``) and FE2 in one session (7 threads,
``ROUTE_END_ITER=8``). Each repeated the counts of the session before
exactly, iteration by iteration, up to its cap::

   E     76,430 53,309 52,180 19,341 9,928 6,134 3,959 3,362 2,836 2,551
         1,607 1,420 1,078 961 931
   FE2   99,839 74,935 70,407 31,608 17,597 12,318 9,461 7,947 6,654

So a resumed route of E, like FE2's, repeats at a fixed thread count; the
differences that record ``route_resume`` reports came from the different
global-route databases that the resumes started from.

After the router, both stages stopped in their last lines::

   Error: route.tcl, 160 invalid command name "NDS)"

The route script had been edited on disk (commit e17058f) while the
stages ran, and OpenROAD reads its script command by command as it runs
it, so the rest of the file no longer lined up. Neither database was
written. Only the router's last reports were kept, binned by the scratch
script of record ``route_resume``::

   E, 15th iteration    931 markers: band 890, gap M north 19,
                        over u_bank2 22; met1 579, met2 302;
                        680 in the bin x 1,200 to 1,300, y 900 to 1,000 um
   FE2, 9th iteration   6,654 markers: band 6,229, gap E north 419;
                        met1 4,944, met2 1,544; 1,136 in the bin
                        x 1,700 to 1,800, y 900 to 1,000 um

Neither report has a marker in a row end or within 3 um of an SRAM input
chain.

The knots
---------

Both knots sit in the top rows of the band, within about 15 um west of
the south-east corner of a north-row bank, at the mouth of the gap beside
it: ``u_bank2`` and gap M for E, ``u_bank3`` and gap E for FE2. A query of
the clock-stage databases gives the cells there:

* E: the register file's read data flops (``u_regs.rdata_core[4]`` and
  ``[7]``, ``sedfxbp_2``) and the decode of its read select, whose nets
  (``net34010``, ``net34011``, ``net33728``) carry many of the markers.
  Gap M is the way down from the register port's pins on the north edge.
* FE2: the weight unit's divider (``u_weight.low_step``,
  ``u_weight.div_m_q``) with its buffers.

The 20 um bin at the E knot holds cells at 0.95 of its area with 129 pins,
which is dense but not the densest of the band. Several bins elsewhere
read over 1.0 with no knot, so the knot is cell density where the gap's
through-traffic turns into the band, not density alone.

A global route of E's clock-stage database in a scratch run (no repair)
counted 155 nets with guides in a 20 by 26 um box at ``u_bank2``'s corner
and 141 at ``u_bank3``'s west corner across the same mouth. Two changes
to the global route were tried there and neither was taken:

===========================================  ========  ===========  ============
global route                                 overflow  wire (m)     nets at the
                                                                    corner
===========================================  ========  ===========  ============
flow (met1 0.2, met2 0.1)                    0         4.197        155
met1 0.4, met2 0.3, met3 0.1                 278       4.450        146
0.5 on met1 to met4 at six gap-mouth boxes   144       4.278        124
===========================================  ========  ===========  ============

Most of the nets at the corner end on cells there (156 pin guides in the
box), so the global router cannot take them away from it. The change that
the knots call for is at placement, where record ``gap_mouths`` showed
that a cap on the whole mouth only moves the register file south and
fills the gap. It is still open.

Second attempt
--------------

The stages were started again by make at 18:23 with the flow of commit
e17058f, whose only change is the ``ROUTE_FROM=route`` path, with lower
caps to leave time for the finish and the sign-off: E resumed at 8
threads with ``ROUTE_END_ITER=9``, FE2 in one session at 7 threads with
``ROUTE_END_ITER=5``. The router runs iterations 0 to the cap, so E ran
ten and FE2 six, with the same counts as above (E 2,551 after its tenth,
FE2 12,318 after its sixth). E's detailed route took 1 h 45 min.

Each route database was finished by ``FINISH_STAGE=route openroad
-threads 4 -no_init -exit flow/fde/finish.tcl`` (fill and GDS, no ECO),
and each revision was then signed off by the steps of ``make
signoff-revision`` run one by one (``signoff run ... -j 6 --record``,
``make handoff``, ``make check-database``, the four-state, reset-domain,
targets and scan scripts and ``scripts/utilization.tcl`` on the finished
database), because a sub-make's ``make check`` would have built the
earlier stages again: their flow inputs changed after E and FE2 were
placed (run record ``layout_e``).

Base, layout E
~~~~~~~~~~~~~~

::

   detailed route         setup WNS  -0.128 TNS    -0.272  hold WNS   0.091
   utilization 46.71%
   SIGNOFF FAIL fde (not signed off): 22 passed; failed: routing, drc, lvs,
   clocks; open: antenna, slack, electrical

================================  ========================================
sign-off item                     layout E, capped route
================================  ========================================
setup, func, ss_100C_1v60         -0.220 ns, 10 of 14,581 endpoints,
                                  TNS -0.690 ns (u_engine.g_cmul[0])
hold                              +0.074 ns
clock slew at tt_025C_1v80        134.75 ps (limit 150), no pin over
SRAM address and mask pins        worst 0.0441 ns at ss on u_wgt0
                                  wmask0[0], the only one over 0.04;
                                  0.0281 ns at tt, 0.0216 ns at ff
other slew at ss_100C_1v60        207 pins over 0.75 ns, worst 1.074 ns
capacitance, fanout               pass
antennas                          160 nets over the ratio
routing (sign-off's check)        1,191 met1, 405 met2, 42 met3 shorts;
                                  765 spacing, 6 cut, 1 minimum hole
DRC (layout deck)                 417 (m1.2 372, m2.2 158 among them)
LVS                               88 shorts
static IR drop                    0.108% VPWR, 0.063% VGND, 135.7 mW
utilization (project's script)    46.71%, outside 42.5% to 44.5%
band density, placed database     0.645 at the 90th percentile (0.640)
================================  ========================================

The clock check failed only because its pending row no longer matched a
miss, so the row is removed. Bench, gate-level simulation, equivalence,
crossings, coverage, mutants, the power grid, IR drop, the macros and
the ports pass, and so do the project's four-state, reset-domain, scan
(eight chains flush, 2,716 shift cycles) and targets scripts and the
hand-off views, which were all written and read back. The floorplan check
passes and the density check fails as before.

Against layout D4's route stage (-0.135 ns, 122 ps, 263 slew pins, 234
antenna nets, 45.84%), E reads 0.085 ns worse on setup, with the SRAM
pins now held to the kit's limit, 13 ps worse on clock slew (both within
150 ps), better on slew and antennas, and 0.87 points higher in
utilization. Its routing, DRC and LVS
misses all come from the router's violations, which the route was
stopped on, so they say nothing about the layout that a converged route
would give. The setup and slew figures are read on wires that still
carry those violations.

Picture: ``route_capped_e_gds.png`` (``make image-gds`` on E's finished
GDS).

Final, layout FE2
~~~~~~~~~~~~~~~~~

::

   detailed route         setup WNS  -0.250 TNS    -1.526  hold WNS   0.051
   utilization 51.75%
   SIGNOFF FAIL fde_final (not signed off): 24 passed; failed: routing,
   drc, lvs; open: antenna, slack, electrical

================================  ========================================
sign-off item                     layout FE2, capped route
================================  ========================================
setup, func, ss_100C_1v60         -1.438 ns, 117 of 15,693 endpoints,
                                  TNS -49.65 ns (u_weight.div_rem_q)
hold                              +0.042 ns
clock slew at tt_025C_1v80        126.28 ps, no pin over
SRAM address and mask pins        worst 0.0449 ns at ss, u_wgt0
                                  wmask0[0] again, the only one over
other slew at ss_100C_1v60        663 pins over 0.75 ns, worst 1.353 ns
capacitance                       3 pins over, worst u_bank3 dout1[13]
                                  83.0 fF (27.56 fF)
antennas                          267 nets over the ratio
routing (sign-off's check)        6,363 met1, 1,764 met2, 153 met3
                                  shorts; 3,135 spacing, 29 cut
DRC (layout deck)                 2,563 (m1.2 1,748, m2.2 560 among them)
LVS                               399 shorts
static IR drop                    0.108% VPWR, 0.064% VGND, 141.4 mW
frozen outline, pins and met5     no change against E
utilization (route stage)         51.75%, outside 46% to 48%
================================  ========================================

The bench (with the enable-cleared comparison with the base), gate-level
simulation, equivalence, crossings, coverage, mutants and the frozen
items pass. FE2 was stopped four iterations earlier than E and left five
times the violations, so its setup is read on wires that are further
from a finished route: the route stage's own estimate on placement
parasitics was -0.250 ns. The three capacitance misses are on macro
outputs whose nets still carry router shorts.

What is left
------------

* Neither route converges in a session. The knots at the gap mouths are
  the cause that the marker maps show, and the fix that they call for is
  at placement.
* ``ROUTE_FROM=route`` (commit e17058f) was meant to carry a capped
  route on in a later session. Started on E's capped database at 21:03 (8 threads,
  ``ROUTE_END_ITER=7``), it picked up from the saved wires (1,314
  violations at 60% of its first iteration, against 76,430 from global
  routes) and then stopped 40 s into that iteration::

     [ERROR DRT-1231] Pin u_regs.bursts\[19\]$_DFFE_PN0P_/RESET_B does not have access point
     Error: route.tcl, 157 DRT-1231

  This is the pin-access fault that the ECO stage meets on routed
  databases and answers by routing the pin's nets again in a new
  attempt. Since the ECO stage already routes on from a routed database,
  the route stage's own path was taken out again; the ECO stage has not
  been run on E's capped route.
* FE2's placed database reads 0.686 at the 90th percentile of the band's
  density bins, over the 0.640 limit (E: 0.645).
* Both routes sit above their utilization bands (46.71% against 43.5%,
  51.75% against 47%), about two points above their clock stages, from
  the route stage's repair and antenna diodes.
