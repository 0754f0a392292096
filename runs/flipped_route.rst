First converged detailed route
==============================

One ``make signoff`` on a fresh clone of commit 50fd7ac, with an empty
build folder, 12 threads for every stage (``THREADS=12
BACK_END_THREADS=12``) and no cap on the router or the antenna rounds. It
is the first run of the choice-mapped netlist and the floorplan with port 0
at the band (run record ``floorplan_flipped``) from synthesis to sign-off.
Two helper jobs of three and four threads ran beside it for most of the
time.

Stages
------

==========================  ==============  ==========================================
stage                       wall clock      result
==========================  ==============  ==========================================
synthesis and scan          1 min           54,601 cells, 475,446 um2; 6,271 scan flops
floorplan and power grid    under 1 min     core 2538.74 x 1275.68 um
placement                   17 min          41.58% (project script), WNS -0.43 ns
clock tree and repair       1 min           43.14%, setup +0.07 ns, hold +0.10 ns
global route, repair,       5 min           -0.709 ns at global route, -0.010 ns and
global route again                          hold +0.097 ns after repair, no overflow
antennas on global routes   under 1 min     3,582 diodes
detailed route              40 min          0 violations after 19 iterations
antenna round 1             about 58 min    292 nets, 968 diodes, 0 violations after 23 iterations
antenna round 2             about 44 min    53 nets, 132 diodes, 0 violations after 17 iterations
antenna round 3             about 13 min    15 nets, 58 diodes, 0 violations after 13 iterations
finish (fill, GDS)          1 min           utilization 44.17%, 4 antenna nets left by OpenROAD's check
==========================  ==============  ==========================================

The router's violation count by iteration was::

   first route     52,895 34,429 31,874 8,060 2,202 1,161 494 308 253 211
                   132 74 68 38 21 19 19 106 0
   antenna round 1 21,571 8,126 6,852 4,154 2,739 1,383 797 601 467 413
                   202 166 166 143 143 135 134 220 75 6 1 1 0
   antenna round 2 6,982 2,565 2,027 1,322 829 403 330 306 280 271 121
                   112 78 64 64 64 0
   antenna round 3 2,222 852 726 484 371 253 134 79 31 23 1 1 0

The route stage ended at +0.205 ns of setup and +0.063 ns of hold on
placement parasitics of the routed layout (the flow's two-corner view).
The whole route stage took 2 hours 37 minutes, of which the antenna rounds
took almost two hours.

The first route fell below 5,000 by iteration 4 and reached zero at
iteration 18, against 88,800 and 65,906 after two iterations of the
previous netlist and floorplan (run record ``clean_signoff``). Each antenna
round reroutes the whole block from its guides, so every round cost almost
as many iterations as the first route, with fewer violations to start.
The antenna repair on global routes uses one iteration at a ratio margin of
10, a setting chosen when global routing of the previous netlist took four
minutes. On this netlist global routing takes 21 seconds, so more repair
there, ahead of detailed routing, is the cheaper place to remove the 292
nets that the first route left.
