Layouts D4 and FD6: the global-route reserve of 0.2, 0.1, 0 and 0
=================================================================

Both are clean clones built by make at eight threads (the final's
resumed stages at six), on one machine. They were cloned at commit
6f0d0b7 and moved to commit 4cd377f, D4 while its clock stage ran (make
then ran that stage again from the placed database) and FD6 during its
placement, whose inputs the move did not change. They carry the fixes
of run record ``route_reserve``: the global-route reserve of 0.2 and 0.1 on
met1 and met2 and none on met3 and met4, the route stage's 10% slew margin
without a wire-length limit, its antenna repair on global routes with
congestion allowed, and the ECO's handling of leftover violations. Their
clock stage also held the area recovery that the next commit took out
again (``route_reserve``). D4's placed database is D3's byte for byte,
since the placement's inputs did not change.

D4, the base
------------

=====================  ===========  ===========  ===========  =============  ==========
stage                  WNS (ns)     TNS (ns)     hold (ns)    utilization    overflow
=====================  ===========  ===========  ===========  =============  ==========
placement              -0.88        -22.7        --           41.80%         --
clock tree, repaired   -0.10        -0.11        --           43.67%         --
global route           -1.36        -479.8       +0.04        --             0
after repair           -0.66        -72.3        -0.05        45.14%         0
=====================  ===========  ===========  ===========  =============  ==========

Against D3, whose clock-tree database had the same placement, the first
global route gained 3.5 ns (-4.85 ns there) and overflowed nowhere, and
the repair that followed added 1.47 points of utilization where D3's had
added 2.90: ``repair_design`` found 685 slew violations and 9 capacitance
violations (D2: 1,897, 85 and 454 long wires), and inserted 141 buffers
where D2's had inserted 934. Setup repair resized 3,800 cells and cloned
58.

The antenna repair on the global routes inserted 4,150, 160 and 15
diodes in its three rounds (GRT-0015), from 1,075 violations to 5. At
2.5 um2 each they add about 0.7 points of utilization.

FD6, the final
--------------

=====================  ===========  ===========  ===========  =============  ==========
stage                  WNS (ns)     TNS (ns)     hold (ns)    utilization    overflow
=====================  ===========  ===========  ===========  =============  ==========
placement              -2.93        -428.4       --           --             --
clock tree, repaired   -1.22        -68.5        --           49.20%         --
global route           -2.51        -788.7       +0.04        --             0
after repair           -2.19        -568.3       +0.09        50.35%         0
=====================  ===========  ===========  ===========  =============  ==========

The route judgement stopped it at -2.19 ns, whose worst 40 endpoints are
almost all in the engine's complex multipliers (``shared_q`` and
``re_term_q``, 45 to 54 cells deep with little wire), then ``u_weight``'s
divider and ``u_phase``. Run record ``final_relax`` gives the cause in
the netlist. The run was resumed by hand from its global routes
(``ROUTE_FROM=global_route``, six threads) to give the final a routed
layout on the current flow. Its detailed route went from 105,627
violations to 8,008 in eleven iterations, about three hours at six
threads beside D4, and was then stopped so that D4's ECO and sign-off had
the machine; the session could not have finished it. Its global-route
database is kept for a later run.

D4's detailed route and sign-off of its route stage
---------------------------------------------------

Detailed routing converged to no violations in its 42nd iteration (75,455
in the first, 1,723 in the eighth, 101 in the 22nd, 2 from the 36th to
the 38th), in about three hours at eight threads. Iterations 19 to 21 each
took 8 to 13 minutes on one thread. The route stage then read -0.189 ns
(TNS -0.228 ns) and hold +0.089 ns in the placement estimate, and 45.84%
utilization with the diodes.

So that the layout has a sign-off figure in this session, a copy of the
clone was finished from its route stage (``FINISH_STAGE=route`` with
``flow/fde/finish.tcl``, four threads) and judged by ``make -o
build/fde/final.gds signoff-revision``, while make went on with the ECO
rounds in the clone. ``signoff run signoff/fde.toml``:

::

  SIGNOFF FAIL fde (not signed off): 25 passed; failed: slack, record;
  open: antenna, electrical; not applicable: lock, frozen, rebuilt,
  levels, faults
  slack  setup/func/ss_100C_1v60: -0.13495 ns (at least 0),
         u_engine.g_cmul[2].u_cmul.b_sum[1]$_DFF_P_/Q to
         u_engine.g_cmul[2].u_cmul.shared_q[27]$_DFF_P_/D; 6 of 14566
         endpoints miss, by 0.4172 ns in all
  slack  hold/func/ss_100C_1v60: -0.11798 ns (at least 0),
         u_bank0.p1_addr_q[4]$_DFF_P_/Q to u_bank2.u_macro/addr1[4];
         2 of 14498 endpoints miss (ff_n40C_1v95: -0.067514 ns)
  antenna  nets: 234 nets break an antenna rule
  electrical  slew/func/ss_100C_1v60: 263 pins over; worst _105582_/A
         1.333 ns (at most 0.75), ANTENNA_516/DIODE 1.333 ns
  PASS  drc, lvs, routing, clocks, ir, crossings, gatesim, rtl, mutants

The hold misses are two port-1 address pins of ``u_bank2``, which the
ECO's hold repair serves. They had no pending row in that run, so slack
failed rather than stood open; the row was added after it. DRC and LVS are
clean, clock slew at tt is 122 ps, static IR drop 0.108% at 135.0 mW on
the workload, cell area 711,250 um2. The slew misses come after the
repair: the route stage's ``repair_design`` runs before the antenna
diodes go in, and the worst net carries one. The record check fails on
runs/signoff.csv, which holds layout D's figures.

Own checks of that run: floorplan and scan targets, the four-state check,
the cycle targets and the scan flush pass; the density check fails at
0.640 on the placed database (D3's), and the utilization verdict fails
at 45.84% against 43.5% within one point.

Picture: ``layout_d4_gds.png`` (the GDS of the route stage, filled).

D4's first ECO round
--------------------

Make went on with the clone while the copy was judged. On the extraction
of the route stage the first ECO round read, in mode ``func``:

::

  before the ECO       func     setup WNS  -0.135 TNS    -0.417  hold WNS  -0.068
  eco: 0 detoured nets on failing paths (reports/eco_detours.rpt)
  antenna nets on the routed layout: 234
  repair pass 1        func     setup WNS   0.011 TNS     0.000  hold WNS   0.051
  eco: 502 cells added, 154 resized, 0 removed, 929 nets to route again

Its detailed route started from 9,498 violations and went to 498 by the
sixth iteration, 340 by the 15th and 245 by the 17th, back to 969 in the
18th (the router's change of costs), 425 in the 19th, 140 in the 21st,
102 in the 23rd and 101 in the 26th and 27th. Each iteration
took two to three and a half minutes on about one thread (CPU time equal
to elapsed time), so the violations sit in few routing windows; the
layers are met1 and met2, mostly shorts. The round was still routing when
this record was written, and its result is not in it. If more than 50
violations remain after its 40th iteration, the stage stops with an error,
as it is written to; its DRC report will then show where they lie.

D4's second and third ECO rounds
--------------------------------

The first round was stopped while it held 101 violations. The second (commit
ad1003b, the route capped at 30 iterations and reported every five) was
stopped in its 20th. Its reports at iterations 5, 10 and 15 put 95 to 100%
of the entries in one place, x 1,200 to 1,300 um and y 900 to 950 um: the
mouth of the gap between the south-east corner of ``u_bank2`` (macro at
769 to 1,248 by 946 to 1,343 um) and the macro north of it. The nets were
``u_regs.rdata_core[*]``, ``u_regs.bursts[*]`` and repair buffers of the
round.

A copy of the round's preparation in a scratch session, outside the
repository, showed the cause. The incremental global route
(``-start_incremental`` and ``-end_incremental``) of the 929 touched nets
overflowed by 81 tracks, on gcells of the gap whose capacity the detailed
routes had used up, and the router was left to find room in the detailed
route. The round had added 422 diodes, 78 repair buffers and two hold
buffers (``dlygate4sd3_1`` on the ``addr1`` pins of ``u_bank2``), and its
legalization moved a cell at most 45.3 um. With the wires of the 1,000
routed nets through the overflowed gcells removed and a second global
route, 1,931 nets routed with no overflow.

Commit 0d8dc49 puts that into the ECO stage. The touched nets are routed
by a plain ``global_route`` after ``grt::clear_route_guides``, which
routes only the nets without wires and counts the detailed routes as used
tracks. If it overflows, the routed nets whose guides come within 6.9 um of
the overflowed gcells lose their wires and the global route runs again.
Two facts of the tool were found on the way: a second ``global_route`` in
one session changes nothing unless the guides are cleared first, and the
congestion report that it writes then repeats the first one.

The third round ran on that commit and read::

  eco: 502 cells added, 154 resized, 0 removed, 929 nets to route again
  eco: global route of the touched nets, overflow 61
  eco: 1208 routed nets in the overflowed gcells routed again, overflow 0

With 2,137 nets to route, its detailed route went from 14,369 violations
in the first iteration to 3,614 and 3,066, then 1,013, 925, 863 and 799
in the next four. The machine was then shut down, and the round's
databases and logs were lost with it. Its route is not known to have
converged, and the round is run again on the rebuilt layout.

D4 rebuilt, and its fourth ECO round
------------------------------------

The machine was replaced with an empty build cache, and D4 was built again
from a clean clone of commit 0d8dc49 by ``make signoff-revision``, with
eight threads up to placement and twelve after it. Every figure up to the
detailed route matched the first build: -0.88 ns placed, -0.10 ns and
43.67% after the clock tree, -1.361 ns at the first global route, -0.662
ns and no overflow after repair, 4,150, 160 and 15 diodes, and the same
router counts at every iteration that the first build's record gives
(75,455, 1,723, 101 and 2), converging to none again. The late iterations ran on one thread for up to
45 minutes each, against 8 to 13 minutes on the first machine.

Make then stopped::

  make: *** No rule to make target 'build/fde/parasitics/route/ss_100C_1v60.spef', needed by 'build/fde/eco.odb'.  Stop.

Commit ad1003b had dropped the extraction rules together with the ECO
comment that it replaced, and the first machine's cache had hidden it.
Commit 1555a16 puts them back; its ``back_end.mk``, which is no stage's
input, was copied into the clone and make started again from the routed
database.

The fourth ECO round repeated the third exactly (502 cells added, overflow
61 and then 0 with 1,208 nets added, 14,369 violations in the first
iteration, 799 in the eighth and ninth). Its report at the fifth
iteration held 925 entries, 672 shorts and 251 spacing, 634 on met1 and
258 on met2:

==============================================  =======
place                                           entries
==============================================  =======
x 1,200 to 1,300 um, y 925 to 950 um             673
x 1,250 to 1,300 um, y 1,325 to 1,375 um          98
next to the first, y 900 to 950 um                63
==============================================  =======

The first place is the mouth of the north gap between ``u_bank2`` and
``u_bank3`` (x 1,249 to 1,310 um), the second its top end under the
register port's pins (x 1,224 to 1,342 um on the north edge). The nets
named most are ``u_regs.bursts`` (222 entries), ``u_regs.rdata_core``
(91), ``u_regs.blocks`` (46) and ``u_regs.wdata_q`` (44). So the global
route's relief, which cleared the overflow, does not clear the knot: the
register file sits at the gap's mouth because its port's pins lie above
the gap (run record ``final_routability``), and the round's repair cells
and diodes are legalized into the same rows. The fix belongs in the base's
placement, where the gap's mouth needs room kept free for the register
port's nets; that is a new base layout and was not started in this
session.

The round's router counts, iteration by iteration, were::

  14369 3614 3066 1453 1013 925 863 799 799 790 675 650 412 374 200 174
  167 753 259 145 65 33 31 29 29 29 29 9 7 7 7
  eco: detailed route took 6093 s
  eco: rip-up pass 1: 7 violations in the report, 9 nets named, 9 routed again
  118 37 34 34 23 23 22 22 22 22 16 16 13 13 13
  eco: rip-up pass 1 took 2072 s
  eco: rip-up pass 2: 13 violations in the report, 12 nets named, 12 routed again
  168 84 58 58

The capped route ended at 7 violations after 31 iterations, in 1 h 42
min. The first rip-up pass, which reroutes the nine named nets with the
router's first wide rip-up boxes, disturbed their neighbours: it went to
118 violations and ended its 15 iterations at 13 (2,072 s), worse than
where it had started. The second pass, for the 12 nets named then, went
to 168, 84 and 58 in its first iterations. It was still running at the
end of the session, so the round has no result and no ECO database, extraction or
sign-off figure exists for it. A pass that starts from a few violations
should route only the named nets with narrow boxes, or hand them to a new
attempt at once as the stage already does for up to 50; that was not
changed in this session.

D4 built on commit 5b9bb92
--------------------------

The base was built again by make in the project's own build folder from
commit 5b9bb92, at six threads throughout (``make signoff-revision
THREADS=6 BACK_END_THREADS=6``). Its placed and clock-tree databases are
byte for byte those of the clean clone of commit 0d8dc49 (eight threads to
placement, twelve after), and its route stage read the same figures:
-1.361 ns at the first global route, -0.662 ns, hold -0.052 ns and no
overflow after repair, and 75,455, 53,586, 49,959, 17,323, 6,889, 3,901
and 2,648 violations in the first seven iterations of its detailed route.
So commits 4f505c8 and 25630d5, which changed the place stage and its
settings for the final only, leave the base as it was, and placement and
routing gave the same result at six threads as at eight and twelve.

D4's fifth ECO round, uncapped
------------------------------

Commit 5b9bb92 lets the ECO's detailed route run to the router's own end
(64 iterations) and runs no rip-up passes. The round ran in a clean clone
of that commit, with the clone of commit 0d8dc49's build folder copied in
and its placed and routed databases kept (``make -o build/fde/place.odb -o
build/fde/route.odb signoff-revision``, eight threads). Make extracted the
routed layout again, since the extraction's inputs had changed, and the
round repeated the fourth up to the cap: 263 antenna violations and 422
diodes, 502 cells added and 154 resized, overflow 61 and then 0 with
1,208 nets added, and the same counts at every iteration to the 31st.
Past the old cap it went on::

  14369 3614 3066 1453 1013 925 863 799 799 790 675 650 412 374 200 174
  167 753 259 145 65 33 31 29 29 29 29 9 7 7 7 7 5 5 5 2 2 2 2 0
  eco: detailed route took 6655 s

It converged in its 40th iteration, in 1 h 51 min. Its reports every
five iterations put the entries in the knot at the gap's mouth (x 1,200
to 1,320 um, y 880 to 960 um):

=========  ========  ===============  ==================
iteration  entries   at the mouth     at the gap's top
=========  ========  ===============  ==================
5          925       731              105
10         675       640              32
15         174       167              7
20         65        65               0
25         29        29               0
30         7         7                0
35         2         2                0
=========  ========  ===============  ==================

Six of the seven at the 30th iteration and both at the 35th lay within
6 um of the south-east corner of ``u_bank2`` (1,248 by 946 um), where
met1 and met2 wires of ``u_regs.rdata_core`` pass the macro's edge; the
seventh lay 30 um east of it. Its timing before the
route, in the stage's estimate, was +0.011 ns of setup and +0.051 ns of
hold in every mode (before it: -0.135 ns and -0.068 ns).

The first antenna round then found 67 nets (77 violations), inserted 165
diodes (GRT-0015) and routed 77 nets again; some nets that already carried
a diode were left (GRT-0243). Its detailed route is a new call of the
router, which starts again from its first iteration over the whole block::

  6303 2583 2241 1507 1117 1023 912 863 863 861 807 739 571 509 329 321
  321 1427 423 312 255 245 237 237 211 631

After 26 iterations and about 2 h 45 min it stood at 631, having risen
at the 18th and 26th as the router's costs changed, much as the round's
own route had. The round had written no ECO database when this record was
written, so it has no extraction or sign-off figure here. Its make goes on
to the second round when the antenna rounds end.

So the ECO's antenna rounds, not its repair route, are now the long part
of a round: each costs about as much as the repair route itself, and a
net that already carries a diode is not repaired by them. Commit 602b186
ends the rounds when one adds no diode; it has not run yet. The route
stage's own antenna rounds (``flow/lib/detail_route.tcl``, none by default)
have the same loop without that stop; it was not changed there, since the
file is an input of the route stage and the base's rebuild in the build
folder was routing. Diodes placed
before the repair route for the nets that it will route, on their global
routes as the route stage does, would need only one detailed route; that
was not tried.

The ECO's antennas on global routes (commit ed0777f)
----------------------------------------------------

Of the 67 nets that the fifth round's first antenna round found, 64 were
not among the 234 that the route stage had left: they were nets that the
round had routed again, for its repair and for the 1,208 nets of the
overflowed gcells, from global routes that no antenna repair had seen. Two
scratch scripts on D4's routed database (outside the repository) read
how ``repair_antennas`` treats the ECO's mixed state:

* With the wires of those 66 nets that exist there taken off and the block
  routed globally again, ``check_antennas`` counted 231 nets, and
  ``repair_antennas`` at the route stage's margin of 30% found 408
  violations, inserted 773 diodes and put a diode on 43 of the 66 nets.
  So it reads a net without wires on its global route and every other net
  on its detailed route.
* With the 25 diodes of the five failing nets that carried diodes
  destroyed, and their wires kept, the next ``repair_antennas`` stopped on
  a segmentation fault in ``RepairAntennas::setDiodeLoc``
  (``odb::dbInst::getBBox``), also after a second ``check_antennas``. The
  wires still named the removed diodes' pins.

Commit ed0777f puts both into the ECO stage. Before the timing repair,
the nets that fail on their detailed routes and already carry diodes,
which ``repair_antennas`` leaves alone (GRT-0243), lose those diodes and
their wires after the repair of the others; their pins change, so they
are routed again. After the global route of the touched nets, a second
``repair_antennas`` at 30% serves the touched nets on their global routes,
with every placed cell locked so that only the diodes move. The antenna
rounds after the detailed route are off by default
(``ECO_ANTENNA_ROUNDS=0``); the second ECO round repairs what is left,
in a session of its own. The stage, stopped before its detailed route, read
on D4's routed database::

  antenna nets on the routed layout: 234
  [INFO GRT-0015] Inserted 422 diodes.
  eco: 25 diodes and the wires taken off 5 failing nets that had diodes
  eco: 501 cells added, 153 resized, 25 removed, 925 nets to route again
  eco: global route of the touched nets, overflow 65
  eco: 1013 routed nets in the overflowed gcells routed again, overflow 0
  [INFO GRT-0012] Found 179 antenna violations.
  [INFO GRT-0015] Inserted 299 diodes.
  eco: 299 diodes on the global routes, 0 routed nets gained one

The stage, run to its detailed route on the same database, stopped in the
router's first iteration on DRT-1231 (``Pin _083895_/S does not have access
point``, then ``clkbuf_leaf_150_clk_core_regs/X`` and ``place28367/X``), in
make's first two attempts and again in a new session on the database
written just before the route. The cells round those pins had not moved
(scratch listing of every cell within 5 um, against the routed
database), and the router stopped the same way after ``pin_access`` had
run first. Mirroring the three cells moved the stop to two other pins
(``load_slew32562/X``, ``place20753/X``). The cause was in the wires: 395
nets whose pins the round had changed carried wires again, which
``repair_antennas`` had made from their global routes to check them and
left in place. Commit c1e2411 takes such wires off the touched nets after
the repair (1,778 on this database); the detailed route then ran its first
two iterations with no stop (13,773 and 4,597 violations, against 12,418
and 3,614 without the diodes on the global routes), and that test was
stopped there.

D4's fifth round without antenna rounds (ECO 5b)
------------------------------------------------

The fifth round was run again in the same clone, at commit 1d7d8f3 with
``ECO_ANTENNA_ROUNDS=0`` on make's command line (``make -o
build/fde/place.odb -o build/fde/route.odb build/fde/eco.odb``, eight
threads, beside other runs). It gave the same counts as before, and its
detailed route the same violations at every iteration::

  12418 3614 3066 1453 1013 925 863 799 799 790 675 650 412 374 200 174
  167 753 259 145 65 33 31 29 29 29 29 9 7 7 7 7 5 5 5 2 2 2 2 0
  eco: detailed route took 8516 s

The stage's own figures after the route (+1.048 ns of setup, -0.130 ns
of hold) time the rerouted nets on their global routes and are not a
measure. Extracted with sign-off's rules by the extract stage, the
database read -1.513 ns of setup (TNS -62.83 ns) and +0.005 ns of hold in
the second round's timing before its repair.

``signoff run signoff/fde.toml`` on the round's database, finished
directly (``FINISH_STAGE=eco flow/fde/finish.tcl`` in a clone at commit
1d7d8f3, outside make's chain):

* slack: FAIL. Setup -1.5135 ns at ss_100C_1v60, 85 of 14,566 endpoints,
  TNS -62.83 ns, worst ``g_cmul[2].u_cmul.shared_q[15]`` to ``p_im[11]``.
  Hold passes at every corner, so the pending row for hold fails as unused.
* electrical: open. Slew over 0.75 ns on 512 pins at ss (worst
  ``_088132_/B``, 2.674 ns) and capacitance over on 21 (worst
  ``place22227/X``, 503.3 fF against 330.5).
* antenna: open. 67 nets, the 67 that the first antenna round had found.
* lvs, drc, routing, ir, power, macros, clocks, sdc, crossings,
  placement, grid, bench, equiv, gatesim, mutants, goals: pass; record
  fails, since runs/signoff.csv holds layout D's figures.
* utilization 45.99% and 713,647 um2 of cells (``final_summary.rpt``).

``SIGNOFF FAIL fde (not signed off): 25 passed; failed: slack, record;
open: antenna, electrical``.

Picture: ``layout_d4_eco5b_gds.png`` (``make image-gds`` on that finished
database's GDS).

The worst path loses 1.45 ns in one stage: ``place23576`` (clkbuf_4)
drives 473.8 fF at a slew of 2.153 ns. Its net has three pins within 351
by 6 um (x 1,112 to 1,463 um, y 522 to 528 um) and 0.467 pF of extracted
wire, about four times what its half-perimeter would carry. The second
round's detour test named it and ten more such nets, all driven by
placement buffers and all in the band between y 490 and 750 um, far from
the north gap; ``place22227`` and ``place21409``, the worst capacitance
pins, drive two more of them (0.50 pF on 511 um). The round had routed
them again: in the route stage's extraction the same eight nets read
(scratch comparison of the two SPEF files at ss):

===========  ==============  ============
net          route stage     fifth round
===========  ==============  ============
net23576     0.092 pF        0.467 pF
net28191     0.141 pF        0.533 pF
net28157     0.184 pF        0.497 pF
net22227     0.120 pF        0.501 pF
net21409     0.118 pF        0.490 pF
net18766     0.092 pF        0.430 pF
net20021     0.098 pF        0.441 pF
net28066     0.171 pF        0.399 pF
===========  ==============  ============

Whether the global route of the round or its detailed route made the
detours was not read. The stage's test for detours only runs before its
repair, on the input's extraction, so it found none on the routed
database and first finds these on the round's own result.

Detours of the ECO's global route
---------------------------------

The round's global route of the touched nets runs on the routed block,
whose detailed wires take the tracks, with every layer's reserve at 0.
Three variants of the stage were stopped before the detailed route and
written out (scratch copies of ``flow/fde/eco.tcl`` at commit c1e2411, four
to six threads, on D4's routed database). Their guides were read against
each unwired net's half-perimeter; the guide length is the sum of the long
sides of the net's guide boxes, so it counts a via stack and a layer
change more than once, and only the ratio between variants means much:

=============================================  ==========  =========  ===============
variant                                        overflow    nets       guide > 3 x HPWL
                                                                      + 100 um
=============================================  ==========  =========  ===============
commit c1e2411 (the overflowed gcells'         65, then 0  2,042      135
routed nets routed again)
the same with ``-critical_nets_percentage 5``  59, then 0  2,106      162
``global_route -start_incremental`` before     30          1,037      66
the edits and ``-end_incremental`` after,
no nets added from the overflowed gcells
=============================================  ==========  =========  ===============

With the critical nets routed first, more of the eleven nets of the
second round's detour test ran down to the die's south edge (guides to
y 0 to 28 um for six of them, against two at commit c1e2411), so that
option was not taken. The incremental route kept those eleven nets at
their route-stage guides (``net23576`` 455 um, as at the route stage,
against 1,283 um at commit c1e2411), and routed half the nets, but left
30 tracks of overflow to the detailed route, which the overflowed
gcells' nets had cleared before (record sections above: 101 violations
stood in such a knot on D4's first round). None of the three was taken
through a detailed route.

The second round of ECO 5b (commit c1e2411)
-------------------------------------------

Make ran the second round on the first round's database and its
extraction (``make -o build/fde/place.odb -o build/fde/route.odb -o
build/fde/eco.odb build/fde/eco2.odb``, ten threads), with the stage of
commit c1e2411::

  before the ECO       func     setup WNS  -1.513 TNS   -62.830  hold WNS   0.005
  eco: 11 detoured nets on failing paths (reports/eco2_detours.rpt)
  antenna nets on the routed layout: 67
  [INFO GRT-0015] Inserted 165 diodes.
  eco: 44 diodes and the wires taken off 8 failing nets that had diodes
  repair pass 1        func     setup WNS  -0.127 TNS    -0.265  hold WNS   0.052
  eco: 175 cells added, 546 resized, 44 removed, 1641 nets to route again
  eco: global route of the touched nets, overflow 39
  eco: 629 routed nets in the overflowed gcells routed again, overflow 8
  [INFO GRT-0015] Inserted 274 diodes.
  eco: 274 diodes on the global routes, 0 routed nets gained one, 2115 wires of the global router taken off

The repair's -0.127 ns counts the eleven detoured nets at their extracted
capacitance, since they are routed again only after it. Its detailed
route, by iteration::

  12296 3611 3061 1457 1002 778 668 645 528 528 392 259 253 223 217 217
  170 662 239 116 114 97 52 52 23 23 23 11 11 7 7 7 7 7 7 7 7 5 3 3 3 3

Its reports every five iterations put the entries at the north gap's
mouth (x 1,200 to 1,300 um, y 900 to 960 um): 534 of 778 at the 5th
iteration, 342 of 392 at the 10th, 217 of 217 at the 15th, 112 of 114 at
the 20th and all of them from the 25th on. The three at the 40th lay
within 18 um of the south-east corner of ``u_bank2`` (two met1 and met2
shorts at 1,249 by 946 um, one met1 spacing at 1,260 by 931 um), where
the fifth round's last two had also stood. The late iterations ran on about one
thread (3 to 10 minutes each, CPU time equal to elapsed time). It went
on ``2 2 2 1 1 0`` and converged in its 48th iteration (9,457 s). The
stage's own figures after it (+0.602 ns, hold -0.113 ns) time the
rerouted nets on their global routes and are no measure.

Make finished the database (``build/fde/final.gds``), and ``signoff run
signoff/fde.toml --record -j 12`` judged it, in the clone (its
runs/signoff.csv was not brought over, since no ``make signoff`` of both
revisions has run):

* slack: FAIL. Setup -1.6245 ns at ss_100C_1v60 on 99 of 14,566
  endpoints, TNS -62.06 ns, worst ``g_cmul[3].u_cmul.b_sum[13]`` to
  ``shared_q[33]``. Hold passes at every corner, so the pending row for
  hold fails again as unused.
* electrical: open. Slew over 0.75 ns on 753 pins at ss (worst
  ``_103963_/A3`` and ``place28577/A``, 3.931 ns), capacitance over on 20
  (worst ``place28578/X``, 621.1 fF against 353.4).
* clocks: FAIL. Clock slew at tt 159.53 ps on 20 of 6,272 clock pins
  (worst ``g_cmul[1].u_cmul.p_im[1]``), against 150 ps; the first round
  and the route stage passed (122 ps). The cause was not read; it has a
  pending row, under which ``signoff run --only clocks`` on the same
  database reads the class as open.
* antenna: open. 11 nets (from 67), worst ``u_regs.rdata_core[26]`` on
  met2 at a ratio of 837.78 against 400.
* lvs, routing, ir, power, macros, gatesim, mutants, rtl, crossings,
  placement, grid, bench, equiv, drc, goals: pass; record is not
  applicable in a ``--record`` run.

``SIGNOFF FAIL fde (not signed off): 24 passed; failed: slack, clocks;
open: antenna, electrical``.
* utilization 46.25% and 717,626 um2 of cells (``final_summary.rpt``).

So the antenna repair on global routes took the antenna nets from 67 to
11, and the hold misses stayed cleared, but the second round made setup,
slew and the clock slew worse again. Like the first round, it routed
again, with the overflowed gcells' nets, long nets whose new routes are
longer; the slew and capacitance misses grew with them. The ECO's
global route of a routed block, not its repair, is what costs the
setup: each round's repair estimate (+0.011 and -0.127 ns) was lost in
its reroute (-1.514 and -1.625 ns in sign-off).
