Layouts D2, FD3 and FD4: the flow on the fitted wire values
===========================================================

Run record ``wire_rc`` found that every stage before global routing had
timed wires with the technology LEF's values, and the flow took the fitted
ones at commit 6e2fcc0. These are the first layouts built on them. Each is
a clean clone built by make; the thread counts are pinned (eight for the
base, six for the final), and the two shared the machine.

D2, the base
------------

Clean clone of commit 6e2fcc0, ``make signoff-revision``.

=====================  ===========  ===========  ===========  =============
stage                  WNS (ns)     TNS (ns)     hold (ns)    utilization
=====================  ===========  ===========  ===========  =============
placement              -0.88        --           --           --
clock tree, repaired   0.00         0.00         +0.09        44.09%
global route           -1.99        -392.6       -0.10        --
after repair           -0.62        -72.5        +0.06        --
=====================  ===========  ===========  ===========  =============

Layout D, on the LEF's values, had read +0.43 ns after the clock tree and
-3.86 ns at global route (-1.42 ns after repair). The clock stage gave
1,483 sinks their own ``clkbuf_2`` under its old 0.15 ns limit (run record
``wire_rc``).

The route stage stopped at its judgement: setup and hold were within their
allowance, but 18 global-route edges overflowed by one track each (the
limit is none). ``reports/route_congestion_repair.rpt`` places 12 of them
on global-route cells of no capacity at macro corners, where four nets
(the repair-buffer nets ``net30305``, seven cells, ``net31106``, three,
and ``net23649``, and ``u_regs.wdata_q[30]``) cut the corners of
``u_bank2`` and ``u_bank3`` at the top of the north gap between them
(y 1,318 to 1,346 um) and one at the foot of ``u_bank2`` (y 945 um). The
other six, one track over on cells of 1 to 19 tracks, lie at the top and
the foot of that gap.
The run was resumed from its saved global routes with
``ROUTE_FROM=global_route``, by hand, because one track of overflow on 18
edges is what detailed routing clears (layout D's router went from 59,384
violations to none).

Detailed routing converged to no violations (64,172 in its first
iteration, as layout D's 59,384). The route stage then read -0.034 ns in
the placement estimate and 46.89% utilization.

The first ECO round read, on sign-off's extraction of the route stage:
setup -0.103 ns (TNS -0.378 ns) and hold +0.050 ns in mode ``func``. It
listed one detoured net on a failing path, inserted 2,275 antenna diodes
on 584 nets (the route stage had skipped its antenna repair on global
routes while they overflowed), and its sizing estimated +0.051 ns; 874
nets were routed again. Its detailed route fell from 2,315 violations to
48 by iteration 20 and to 3 shorts (one on met1, two on met2) by
iteration 27, and still had them at iteration 41, at about 35 s an
iteration and then 8 minutes for the 41st. It was stopped in its 49th
iteration, still at three shorts, to free the machine for CI; the round
wrote no database.

Sign-off of the route stage
---------------------------

So that the layout has a sign-off figure in this session, a copy of the
clone was finished from its route stage by hand (``FINISH_STAGE=route``
with ``flow/fde/finish.tcl``, four threads) and judged by ``make -o
build/fde/final.gds signoff-revision``. ``signoff run signoff/fde.toml``:

::

  SIGNOFF FAIL fde (not signed off): 24 passed; failed: antenna, clocks,
  record; open: slack, electrical; not applicable: lock, frozen, rebuilt,
  levels, faults
  FAIL  antenna  fail nets: 584 nets break an antenna rule
  OPEN  slack    fail setup/func/ss_100C_1v60: -0.10271 ns (at least 0),
                 u_engine.coefficient_diff_q[2][9]$_DFF_P_/Q to
                 u_engine.g_cmul[2].u_cmul.re_term_q[32]$_DFF_P_/D; 7 of
                 14566 endpoints miss, by 0.3777 ns in all
  OPEN  electrical  slew/func/ss_100C_1v60: 91 pins over; worst
                 wire33766/A 5.558 ns; capacitance/func/ss_100C_1v60: 14
                 pins over; worst u_regs.wdata_q[12]$_DFFE_PP_/Q 645.9 fF
  FAIL  clocks   pending/slew/*/tt_025C_1v80: nothing fails under the
                 pending row: remove the row
  PASS  drc, lvs, routing, ir, crossings, gatesim, rtl, mutants

Clock slew at tt_025C_1v80 is 103.47 ps at its worst (0 of 6,272 pins
over 150 ps), so the pending row is removed. Hold at ff_n40C_1v95 is
+0.050 ns, static IR drop 0.108% at 140.3 mW on the workload, cell area
727,509 um2. The record check failed only because runs/signoff.csv holds
layout D's figures; this run was not recorded.

The worst slew and capacitance sit on ``u_regs.wdata_q[12]``: three pins
within 252 um of half-perimeter, from a repair buffer in the north gap
between ``u_bank2`` and ``u_bank3`` to two flops in the north channel,
routed over 3,687 um. ``u_regs.wdata_q[30]``, one of the nets on the
overflowed edges, routed 301 um for 294 um.

Picture: ``layout_d2_gds.png`` (the GDS of the route stage, filled).


FD3, the final
--------------

Clean clone of commit 10eb657 (routability-driven placement for the final,
clock-sink limit 0.20 ns), ``make final-src`` and ``make finish`` with the
final's variables.

=====================  ===========  ===========  ===========  =============
stage                  WNS (ns)     TNS (ns)     hold (ns)    utilization
=====================  ===========  ===========  ===========  =============
placement              -2.93        --           --           --
clock tree, repaired   -2.84        --           +0.09        48.00%
global route           -4.49        -1,430.3     +0.04        --
after repair           -2.47        -1,078.9     +0.03        --
=====================  ===========  ===========  ===========  =============

107 sinks got their own ``clkbuf_2`` (22 on branch nets, 85 over
0.20 ns), against 1,989 on FD2. Global routing after repair had no
overflow, and the judgement stopped the run on setup (-2.47 ns against the
1.5 ns allowed).

The worst path after repair, read from the saved database routed again
(565 endpoints below -1 ns; u_engine 189, u_weight 136, u_phase 122,
u_input 88):

::

  u_engine.coefficient_sum_q[2][2]$_DFF_P_/CLK   4.359
  ... eight cells ...
  _058785_/X (xnor3_1)                            8.734
  rebuffer49019 ... rebuffer48969 (5 x buf_1)     9.823
  ... three cells ...
  _059823_/Y (nor2b_4)                           10.843
  rebuffer49262 ... rebuffer49226 (29 cells)     17.498
  place30781/X, _059973_/Y, _059974_/Y           18.063
  u_engine.g_cmul[2].u_cmul.im_term_q[7]$_DFF_P_/D   slack -2.468

The 29 cells after ``_059823_`` are single-fanout ``buf_1`` (two
``clkbuf_2`` and a ``buf_6`` among them) that the clock stage's setup
repair had inserted as one chain of 37 with its rebuffering move; the
route stage's repair removed eight. Chains of single-fanout rebuffer cells,
counted with a script on the databases:

==========================  ==============  =======================
database                    rebuffer cells  longest chains
==========================  ==============  =======================
D, clock tree (LEF values)  0               --
D2, clock tree              120             8, 3, 2
D2, after global repair     722             9, 3, 2
FD2, clock tree             281             41, 38, 28, 24, 16
FD3, clock tree             357             37, 5, 5
FD3, after global repair    637             29, 5, 5
==========================  ==============  =======================

The same ``repair_timing -setup`` on FD3's placed database (ideal clocks,
two threads each):

==================================  ===========  ==========  ================
wire values, moves                  WNS after    TNS after   longest chains
==================================  ===========  ==========  ================
fitted, per direction, all moves    -1.14        -242.4      36, 32, 30
fitted, averaged, corners alike     -1.01        -121.6      34, 31, 27
fitted, averaged, per corner        -0.97        -61.6       34, 31, 28
LEF values, all moves               -0.18        -0.34       2
fitted, per direction, no rebuffer  -1.37        -223.9      none
==================================  ===========  ==========  ================

The chains come with the heavier wire values and not with the way they
are given. From commit 283a644 the setup repair of the clock and route
stages runs the moves ``unbuffer, sizeup, swap, clone, split``, without
rebuffering.

FD4, the final without rebuffering
----------------------------------

FD3's clone, moved to commit 283a644 and continued by make from the clock
stage (its placement is FD3's; the placement stage's inputs did not
change).

======================  ===========  ===========  ===========  =============
stage                   WNS (ns)     TNS (ns)     hold (ns)    utilization
======================  ===========  ===========  ===========  =============
clock tree, unrepaired  -3.14        --           -0.26        --
clock tree, repaired    -1.24        --           +0.09        48.54%
global route            -2.58        -1,103.3     +0.05        --
after repair            -2.12        -947.2       +0.03        --
======================  ===========  ===========  ===========  =============

No rebuffer cell is left in its database. Global routing after repair had
no overflow, and the judgement stopped the run on setup again. Read from
the saved database routed again, 479 endpoints are below -1 ns (u_engine
165, u_phase 109, u_weight 108, u_input 82, and 15 ``tap_data`` flops).
The worst path is one divider step of ``u_weight``, from
``div_m_q[0][1]`` to ``div_q_q[1][12]``: 35 cells, nearly all of drive 1
and loads under 0.02 pF, 12.3 ns of data delay against 12.1 ns of period,
with the clock 0.39 ns later at the launch than at the capture. Nothing in
it is a wire: the netlist is slow there.

The synthesized netlists say the same. Timed by OpenSTA at ss_100C_1v60
with ideal clocks and no wires (``clk_core`` endpoints):

========================  ============  ============  ============
figure                    base, R 40    final, R 40   final, R 20
========================  ============  ============  ============
worst slack               +0.320 ns     +0.319 ns     +0.319 ns
endpoints under 0.5 ns    31            32            31
endpoints under 1 ns      31            147           32
units under 1 ns          u_phase 31    u_phase 55,   u_phase 32
                                        u_input 22,
                                        u_engine 38,
                                        u_weight 32
area                      499,326 um2   506,930 um2   534,114 um2
========================  ============  ============  ============

``&nf -R`` relaxes each netlist's own best delay, so at 40 the final's
cones outside u_phase were mapped slower than the base's. Commit 09ec100
mapped the final at ``ABC_RELAX=20``, one of its make variables, with the
base at 40. The 5.4% of area goes against the final's utilization, which
FD4 already had at 48.54% after the clock tree (47% within one point is
the target).

FD5, the final mapped at 20
---------------------------

Clean clone of commit 09ec100, ``make final-src`` and ``make finish`` with
the final's variables, six threads.

======================  ===========  ===========  ===========  =============
stage                   WNS (ns)     TNS (ns)     hold (ns)    utilization
======================  ===========  ===========  ===========  =============
placement               -7.33        --           --           --
clock tree, unrepaired  -7.76        --           --           --
clock tree, repaired    -4.19        --           +0.09        52.08%
======================  ===========  ===========  ===========  =============

The placed database's worst path runs through a ``g_cmul`` stage of
``u_engine``, from ``coefficient_diff_q[2][2]`` to ``re_term_q[33]``: 53
cells, 23 of them buffers of the placement's repair (``place*``,
``wire*``), 18.6 ns of arrival with ideal clocks, where the synthesized
netlist's worst was within the period. The run was stopped in its global
route, since setup after the clock tree was beyond the 1.5 ns that the
route judgement allows, and commit 0bbf387 maps the final at 40 again.
Why the faster netlist placed so much worse is not found; its larger area
in the same band is the likeliest cause and is not shown.

D3, the base at commit 19398c7
------------------------------

A clean clone of commit 19398c7, the base's flow with the clock-sink
limit of 0.20 ns and setup repair without rebuffering, ``make route`` at
six threads:

======================  ===========  ===========  ===========  =============
stage                   WNS (ns)     TNS (ns)     hold (ns)    utilization
======================  ===========  ===========  ===========  =============
clock tree, unrepaired  -1.29        --           --           --
clock tree, repaired    -0.07        --           +0.09        43.61%
global route            -4.85        -405.5       -0.01        --
after repair            -1.13        -34.2        +0.07        --
======================  ===========  ===========  ===========  =============

Routed again from its clock-tree database at four threads, the first
global route read -4.68 ns with 65 endpoints below -1 ns, the worst path
ending on one ``xor2_4`` that drives 0.386 pF into
``u_engine.g_cmul[1].u_cmul.re_term_q[32]``. After repair 8 edges
overflowed and the route judgement stopped the run. Against D2 it ends
the repair with a worse worst path and a smaller total (-1.13 and -34.2
ns against -0.62 and -72.5 ns) and 2.4 points less area after the clock
tree; the cause of the worst path is not read yet.

