Layouts E and FE
================

Layout E is the base and FE the final revision, laid out again after three
changes to the design: the offset correlator's terms widened to 14 bits,
the register port's resets made synchronous qualifiers across the two
clocks, and the SRAM address and mask pins held to the kit's 0.04 ns slew
limit by a chain of three cells beside each pin (run record
``sram_pin_slew``). The machine had been replaced, so every stage ran from
synthesis in the build folder, at eight threads for placement and nine to
ten after it for the base. Each stage was started by make. The chain work
needed four tries of the place stage, each fixed in the flow before the
next: cells left unplaced, supplies skipped on dont_touch cells, and the
resizer's stop at a dont_touch load (RSZ-3006) in global placement and in
``repair_design``.

Two fixes came in after the placed databases of E and FE were written,
and were applied to them by script before the clock stage, with nothing
else changed: the chain nets were renamed apart from their cells (a
Verilog netlist cannot hold both names), and after the clock stage the
first cells of the chains got their ``buf_8`` back (power recovery had
downsized 27 of E's and 16 of FE's to ``buf_1``, and those pins read
0.052 ns). The flow now does both itself.

Base
----

E was placed at commit 31e6219, clocked at commit 77953d7 (the chain
restore applied by the script above), and routed from commit 7d0eca6.

=====================  ===========  ===========  ===========  =============  ==========
E stage                WNS (ns)     TNS (ns)     hold (ns)    utilization    overflow
=====================  ===========  ===========  ===========  =============  ==========
placement              -0.76        -26.87       --           --             --
clock tree, repaired   -0.17        -0.21        --           44.66%         --
global route           -1.737       -633.7       +0.026       --             0
after repair           -0.750       -149.5       +0.092       --             0
=====================  ===========  ===========  ===========  =============  ==========

Against layout D4 (-0.88, -0.10, -1.361 and -0.662 ns, 43.67% after the
clock tree), E's global route reads 0.38 ns worse before repair and
0.09 ns worse after it, and the clock stage ends a point higher, about a
third of which is the chains' 10,900 um2. The route judgement passed and
detailed routing started from the repaired global routes. The SRAM pins
read 0.0369 ns at the median and 0.0375 ns at worst after the clock
stage, on placement estimates.

Picture: ``layout_e_cts.png`` (``make image-cts`` on E's clock-stage
database: macros, gap blockages and cell density in 20 um bins). The
chains show as the light cells along the band faces and in the row ends.

Final
-----

FE's first placement, with the same flow as E, read -4.98 ns placed and
-1.25 ns after the clock tree (49.35%), against FD10's -2.80 and
-0.25 ns. Its global route overflowed::

   Total          1314879        555095           42.22%            12 / 10 / 1386
   [INFO GRT-0018] Total wirelength: 5229737 um
   global route           setup WNS -35.842 TNS -1969.428  hold WNS  -0.816

with 24% more wire than E for 8% more logic, and it was stopped during
repair. The worst placed path ran from ``u_weight``'s divider through five
wire buffers across the gap between ``u_bank3`` and ``u_wgt1``. The place
stage had moved 2,327 cells out of the channels, against 230 on E: the
new rows in the row ends gave global placement room outside the band,
which the final's face strips (``PLACE_FACE_DENSITY=0.7``) pushed it to
use, and the moves back into the band then overfilled it. The row ends are
now closed to global placement like the port flop strips (commit
d3b68ab), and FE was placed again, every stage by make from that commit's
flow (FE2).

=====================  ===========  ===========  ===========  =============  ==========
FE2 stage              WNS (ns)     TNS (ns)     hold (ns)    utilization    overflow
=====================  ===========  ===========  ===========  =============  ==========
placement              -3.20        -276.7       --           --             --
clock tree, repaired   -0.27        -3.80        --           49.62%         --
global route           -1.891       -638.6       +0.033       --             0
after repair           -0.975       -233.5       +0.094       --             0
=====================  ===========  ===========  ===========  =============  ==========

FE2 reads within 0.1 ns of FD10 at every stage and passed the route
judgement. Its place stage still moved 2,184 cells out of the outer
channels, so the row ends were not the main source of the first
placement's channel cells. The global route then carried 4.73 m of wire
against FE's 5.23 m and E's 4.22 m. The clock stage ends 0.47 points
above FD10, at 49.62% against the final's 47% within one point.

The cell areas of E's and FE2's clock-stage databases, read by a scratch
script in session 15 (um2; the total counts the chains, 11,058 in both, and
the tie cells, but not the taps)::

   cells        logic     flops   buffers   clock   inverters   total
   E          357,346   191,746    93,221  30,323       9,555  693,260
   FE2        396,727   207,152   109,232  35,001      10,817  770,006

Against 1,551,800 um2 of core outside the macros, FE2 is 25,000 um2 above
the top of the final's band (48%). The LLR logic and flops take 54,800
um2 of the 76,700 um2 difference, and the buffers and clock cells
another 20,700.

Detailed routes
---------------

E's detailed route, at nine threads, followed D4's counts (76,883, 54,470,
51,317 and 18,848 violations in its first four iterations, against D4's
75,455, 53,586, 49,959 and 17,323) and then stopped in its fifth on a
fault of the router::

   Completing 100% with 9158 violations.
   Error: net36438 1 pin not visited #guides = 114
   Error: checkConnectivity break, net net36438
   [ERROR DRT-0206] checkConnectivity error.

on the scan-enable net of ``u_phase.u_rot.y_q[2][5]``. The router repeats
exactly at a fixed thread count, so the route was started again from E's
global-route database (``ROUTE_FROM=global_route``) at ten threads.

FE2's route stage stopped in its antenna repair on the global routes::

   [INFO GRT-0012] Found 881 antenna violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net sram_driver_142_net2

because the repair put a diode on a chain net, whose macro pin carries
the 0.06 um2 gate area that the flow's LEF copy gives every SRAM input.
The chains are now released from dont_touch around each antenna repair
(commit c32c032) and FE2 was started again from its global-route database
at five threads. Neither route had ended when session 14 stopped. Run
record ``route_resume`` gives what the resumed routes did next, and why
they were stopped.
