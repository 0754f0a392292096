Congestion trial with 81 um gaps
================================

Commit 62c3a32 widened the three gaps of each macro row from 40.48 to
80.96 um and moved the outer-channel step from the clock stage into
placement, ahead of scan stitching. We ran ``make place`` from a clean
clone of that commit and then ``make congestion`` (global route on the
placed database, ideal clocks, adjustments 0.3, 0.2, 0.1 and 0.05 on met1
to met4).

.. image:: gap81_congestion.png

Picture: ``make image-congestion``. Orange marks are gcells with overflow.

Result
------

Overflow fell from 15,388 gcells (run ``backend_route_overflow``, 40 um gaps)
to 2,375, and the gaps themselves no longer overflow::

   met1            341638        170757           49.98%             5 /  1 / 775
   met2            385127        197166           51.20%             1 /  5 / 1551
   met3            310977        119439           38.41%             3 /  0 / 20
   met4            209633         38854           18.53%             0 /  1 / 29
   Total          1247375        526216           42.19%             9 /  7 / 2375

Of the 2,375, 2,166 lay on gcells of zero capacity, almost all over
``u_bank1`` and the east part of ``u_bank0``. The nets behind them joined
band logic at the band's south edge (y = 481 um) to cells under
``u_bank1`` at y = 68 to 71 um, for example the D input of
``u_engine.g_cmul[1].u_cmul.re_term_q[15]``. The same multiplier gave the
worst path at global-route parasitics, -6.19 ns, with a 2.57 ns slew on the
wire that crosses the macro::

   1    0.08    2.57    2.14   16.94 ^ _140250_/X (sky130_fd_sc_hd__xor2_1)
                2.57    0.05   16.99 ^ u_engine.g_cmul[1].u_cmul.re_term_q[22]$_DFF_P_/D

Cause and fix
-------------

The channel step treated as channel only the strip below the lowest macro
bottom (y < 60.36 um, set by the 512x32 macros). Beside the 256x32 banks the
channel reaches 19 um further, to y = 79.4 um, and the incremental placement
could still put band logic there. Commit 5f46fc1 gives every macro its own
channel box (the macro's x span, from the core edge to the macro) and
blocks each one during the incremental placement.

==========================  ============  ============
item                        40 um gaps    81 um gaps
==========================  ============  ============
cells moved off channels    10,157        10,691
placed WNS, ideal clocks    +1.47 ns      -0.14 ns
global-route overflow       15,388        2,375
WNS at global route         not run       -6.19 ns
==========================  ============  ============

The 40 um figures come from runs ``ci_first`` (placed WNS) and
``backend_route_overflow`` (its clock-stage channel step and overflow). The clock stage on this placement came out at
+0.08 ns setup and +0.10 ns hold (219 hold buffers, utilization 40.74%), and
was not used further.

Second trial, whole channels cleared
------------------------------------

With commit 5f46fc1 the channel step moved 12,331 cells (417 stayed) and
placement came out at WNS 0.00 ns with ideal clocks. The congestion trial
left 101 overflows, all on vertical edges within 30 um of the south face
(y = 450 to 500 um), 61 of them on zero-capacity gcells. WNS at global-route
parasitics was -1.15 ns on a multiplier path with 1.63 ns slews, which the
route stage repairs.

The route stage on the same placement (clock stage: +0.08 ns setup, +0.10 ns
hold after repair) gave::

   met1            341487        161869           47.40%             1 /  1 / 56
   met2            385127        188922           49.05%             0 /  3 / 304
   met3            310977        122927           39.53%             2 /  0 / 56
   met4            209633         44867           21.40%             0 /  1 / 39
   Total          1247224        518585           41.58%             3 /  5 / 455
   global route           setup WNS  -1.021 TNS    -3.116  hold WNS  -0.077
   after repair           setup WNS  -0.128 TNS    -0.602  hold WNS   0.015
   global route overflow after repair: 428

Of the 419 overflows in the marker file, 377 were on zero-capacity gcells
just inside the top of the south macros, many on the ``p1_dout`` nets of
``u_bank0`` and ``u_bank1``. Antenna repair on the global routes (five
rounds, ratio margin 30) then found 1,689 and 1,315 nets, inserted 7,946
diodes, and ran in one thread for over 20 minutes without finishing, as in
the first route run. We stopped it.

The south face was the cause. The port-1 pins of the south row lie in the top
1.06 um of the macro, from y = 475.84 to 476.90 um, and a gcell line (69 x
6.9 = 476.1 um) ran through them. The north face, mirrored, has its pins
wholly above its gcell line, and showed no overflow. Commit aaabad2 puts the
south face 0.8 um below a gcell line (482.2 um), the mirror of the north.
Commit 29fcaa2 saves the global-route database before the judgement and
repairs antennas on the global routes in one round.

Third trial, south face moved
-----------------------------

``make place`` and ``make congestion`` on four threads in the working build
(so its placement differs from the clean clone's) gave no overflow at all::

   met1            341526        157222           46.04%             0 /  0 /  0
   met2            388821        183016           47.07%             0 /  0 /  0
   met3            310803        120308           38.71%             0 /  0 /  0
   met4            211646         38850           18.36%             0 /  0 /  0
   Total          1252796        499396           39.86%             0 /  0 /  0

Its WNS at global-route parasitics was -8.64 ns, on a path of the input
rotator that placement had spread into the 37 um strip at the west end of
the north row (x = 34 to 58 um, y = 870 to 1,091 um), with slews of 6.4 and
5.8 ns on two xor2_1 outputs. The row ends are passages for port-0 nets like
the gaps, but had no blockage.

==========================  ============  ============  ============
item                        first         second        third
==========================  ============  ============  ============
commit                      62c3a32       5f46fc1       aaabad2
cells moved off channels    10,691        12,331        13,194
placed WNS, ideal clocks    -0.14 ns      0.00 ns       0.00 ns
congestion-trial overflow   2,375         101           0
WNS at global route         -6.19 ns      -1.15 ns      -8.64 ns
==========================  ============  ============  ============

Fourth trial, row ends cleared
------------------------------

The channel step now also clears the row ends (between the core edge and
the first or last macro of each row, over the row's height), under the same
hard blockages during its incremental placement. ``make place`` and ``make
congestion`` on four threads from a clean clone of the main branch with
that change moved 18,779 cells (413 stayed) and gave::

   met1            341625        149183           43.67%             0 /  0 /  0
   met2            388821        169958           43.71%             0 /  0 /  0
   met3            310803        119413           38.42%             0 /  0 /  0
   met4            211646         33798           15.97%             0 /  0 /  0
   Total          1252895        472352           37.70%             0 /  0 /  0
   tns max 0.00
   wns max 0.00

.. image:: rowend_congestion.png

No overflow, and no setup miss at global-route parasitics with ideal clocks,
against -8.64 ns in the third trial. The floorplan and scan check passed
(utilization 39.05%, port flops at most 71.2 um from their pins), the early
sign-off run passed its four checks, and the scan flush passed. The clock
and route stages have not run on this placement yet; the first route of the
full block (run ``route_first``) used the third trial's placement.

==========================  ============  ============
item                        third         fourth
==========================  ============  ============
cells moved off channels    13,194        18,779
congestion-trial overflow   0             0
WNS at global route         -8.64 ns      0.00 ns
TNS at global route         -109.58 ns    0.00 ns
wire usage (all layers)     39.86%        37.70%
==========================  ============  ============
