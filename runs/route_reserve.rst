Global-route reserve, route-stage margins and the ECO's leftovers
=================================================================

Layout D3 (runs/layout_d2.rst) met setup within 0.07 ns on its clock-tree
database and missed it by 4.85 ns at its first global route. Layout D2
ended at 46.89% utilization against 43.5 +/- 1, and its first ECO round
held three shorts in its detailed route until it was stopped. This record
reads D3's databases (commit 19398c7, placement at eight threads and the
clock tree at six) with scripts outside the repository, at four threads
each unless stated, and gives the fixes that went into the flow at commits
1830e96 and 6f0d0b7.

Detours at global route
-----------------------

D3's worst path at its first global route ends on
``u_engine.g_cmul[1].u_cmul.re_term_q[32]``. Its last net, from an
``xor2_4`` at (1251.9, 593.8) to the flop's D pin at (1090.8, 594.5), has
a half-perimeter of 162 um. The global router took it down to y = 469 on
met2, west along met1 to x = 731, south through the outer channel to the
die edge, east along met1 at y = 0 to 21, and back up on met2: 2,077 um
and 0.387 pF, 4.06 ns of slew and 2.76 ns of delay on that one stage.

Over the whole database, with the flow's reserve of 0.3, 0.2, 0.1 and 0.05
on met1 to met4, 38 signal nets were routed over three times their
half-perimeter plus 100 um, with 35 mm of extra length between them, all
through the band's horizontal layers being full. The global route of the
same clock-tree database was repeated with other settings:

==========================================  =========  ===========  ==============  ========  =========
global route of D3's clock-tree database    WNS (ns)   TNS (ns)     below -1 ns     detours   overflow
==========================================  =========  ===========  ==============  ========  =========
reserve 0.3, 0.2, 0.1, 0.05 (the flow)      -4.85      -405.5       78              38        reported
same, ``-critical_nets_percentage 10``      -4.85      -405.5       78              --        --
same, and ``-resistance_aware``             -4.76      -408.1       78              --        --
reserve 0.2, 0.1, 0.0, 0.0                  -1.52      -347.8       21              0         none
==========================================  =========  ===========  ==============  ========  =========

The router's critical-net option changed nothing. Giving it met3 and met4
in full and 0.1 more of met1 and met2 removed every such detour and the
overflow with it, and the worst path gained 3.3 ns.

Fix (6f0d0b7): the reserve is 0.2, 0.1, 0.0 and 0.0. The detailed router
has less spare room where the global routes are dense; the layouts
that follow show whether it still converges.

Area added by the route stage
-----------------------------

Utilization by the specification's definition (``scripts/utilization.tcl``)
at each stage of D3 and D2:

=====================  ========  ============================================
database               D3        D2
=====================  ========  ============================================
placement              41.80%    --
clock tree             43.61%    44.09%
global-route repair    46.51%    --
routed                 --        46.89%
=====================  ========  ============================================

On D3, the repair after global routing added 20,000 um2 of buffers and
23,000 um2 of sizing. D2's log shows where: ``repair_design -slew_margin 20
-cap_margin 20 -max_wire_length 600`` found 1,897 slew violations, 85
capacitance violations and 454 long wires and grew the design by 0.9% of
its area (macros included), and the setup repair by 0.7%. The 20% margin
and the 600 um limit were set on layout C, whose estimates used the LEF's
wire values. Now that the global-route estimate uses the fitted ones, and
the ECO repairs slew again on the extracted layout with a 10% margin, the
route stage uses a 10% margin and no wire-length limit (1830e96).

Two other ways to cut area were tried on D3's databases and not taken:

* Global placement with ``-keep_resize_below_overflow 0``, so that its
  timing-driven buffering is virtual and only the final ``repair_design``
  buffers, at six threads: 43.10% after the clock tree against 43.61%, but
  -0.38 ns against -0.07 ns, and the placement stage took over 40 minutes
  against 17.
* ``repair_timing -recover_power 100 -setup_margin 0.1`` on the clock-tree
  database: 42.45% against 43.61% in 258 s, but TNS went from -0.07 to
  -71.6 ns after legalization (WNS -0.28 ns). A second setup and hold
  repair brought it back to -0.07 ns (TNS -0.23 ns) at 42.54%, and the
  clock stage took that in at commit 4cd377f. In the flow, though, the
  ``repair_design`` that followed the recovery found the slew violations
  that the smaller drivers had made (1,920 on layout D4, 2,011 on FD6) and
  added back what the recovery had taken (0.7% of the design's area each
  way): D4 ended the clock stage at 43.67%, and on FD6 the second setup
  repair added 0.4% more. The step was taken out at 2cf4c1b and put back
  at the commit after 054b178, with no other change to the flow's inputs,
  so that the flow at the head builds layout D4's databases again and D4's
  ECO rounds are the base's closure run. It neither gains nor costs area
  on the base.

The placement's own buffers were measured too. On D4's placed database
(D3's, byte for byte), ``remove_buffers`` took out all 13,558 buffers
(41.80% to 36.15%) and ``repair_design`` on the placed cells put back
5,302 buffers and resized 3,047 cells, for 41.97%, in 1,386 s at two
threads, with setup at -3.23 ns against -0.88 ns. The timing-driven
placement's buffers therefore cost no more area than a repair of the
finished placement, and the slew limit of 0.75 ns on the fitted wire
values is what takes the room.

Antennas and the judgement
--------------------------

The antenna round on the global routes was skipped while they overflowed,
because its reroute of the diode nets stopped on GRT-0232. D2 overflowed
by 18 tracks, so its route stage left 584 antenna nets, and the ECO's
first round added 2,275 diodes and started its detailed route from 11,377
violations. ``repair_antennas -allow_congestion`` now runs on the global
routes whatever their overflow. The route judgement, which stopped D2 on
18 overflowed tracks and D3 on 8, each one track at a macro corner, lets
up to 30 through, since D2's detailed route, resumed by hand, cleared them.

Leftover violations in the ECO
------------------------------

D2's first ECO round went from 11,377 violations to 49 by iteration 20
and held three shorts (one on met1, two on met2) from about iteration 30
until it was stopped in iteration 58, 45 minutes in. A second
``detailed_route`` in the same session routes the whole block again, so
the ECO now stops its router at 40 iterations, and when at most 50
violations remain it lists the nets named in them and exits with status 3.
Make then runs the round again (up to six attempts), and the incremental
global route starts those nets afresh along with the repaired ones. More
than 50 violations still stop the stage.
