Route stage: repair on global routes, layer adjustments and detailed-route start
================================================================================

These runs read the global-route database that the route stage saved when
its judgement stopped it (runs/rowend_route.rst: +0.25 ns at global route,
-1.00 ns and 16 overflows after repair). Each trial is a short OpenROAD
script in a scratch folder on four threads, with the flow's setup and
constraints of commit 92bbc35; the scripts are not committed.

Repair on global routes
-----------------------

The repair itself changed little: ``repair_design`` resized 176 cells,
``repair_timing -setup`` resized one and ``repair_timing -hold`` added 18
buffers, and legalization moved cells by 1,091 um in total (21.8 um at
most). We read the saved database three ways:

===========================================================  =========  ========
parasitics on the repaired database                          WNS (ns)   overflow
===========================================================  =========  ========
placement estimate                                           +0.95      --
incremental global route after legalization (route stage)    -1.00      16
full global route from scratch                               +0.25      --
full global route, legalized again, full route again         +0.06      21
===========================================================  =========  ========

The incremental route detoured nets that the repair had touched, so the
route stage now routes the whole block again after legalization (commit
cc5abd2). A second ``global_route`` in one session works and takes about
3.5 minutes.

The overflow that remains lies on one gcell row over the outer face of
``u_wgt1`` (y = 1,297.2 to 1,304.1 um, x = 2,000 to 2,480 um), on the
port-0 write data nets and the hold buffers beside them::

   violation type: Vertical congestion
       srcs: net:u_wgt1.p0_wdata_q\[18\] net:net10328
       comment: capacity:1 usage:2 overflow:1
       bbox = (2152.8000, 1297.2000) - (2159.7000, 1304.1000) on Layer -

The 2 kbyte macro is 416.54 um tall, 2.54 um over a multiple of the 6.9 um
gcell. Its band face is 0.8 um above a gcell line, as the floorplan wants,
so its outer face (y = 1,300.54 um) is 3.34 um above the next line, and its
pins lie in a gcell that the macro half covers. Both faces of this macro
cannot sit 0.8 um from a line at once. Not changed in this round.

Layer adjustments
-----------------

Three trials on the repaired database, global route from scratch:

=======================================================  ========  =========
adjustments (met1, met2, met3, met4)                     overflow  WNS (ns)
=======================================================  ========  =========
0.3, 0.2, 0.1, 0.05 (the flow's)                         21        +0.06
0.45, 0.3, 0.1, 0.05                                     70        -2.99
0.6, 0.3, 0.0, 0.0                                       901       -2.00
0.3, 0.2, 0.1, 0.05, with 0.5, 0.35, 0.15, 0.1 in band   34,879    -2.04
=======================================================  ========  =========

Raising the met1 reserve left the met1 demand where it was (151,485 against
150,089 gcell tracks) and pushed the rest onto longer met3 and met4 routes.
The central band holds 674,406 um2 of the 695,571 um2 of standard cells,
a density of 62.9% over its 401.8 x 2,668.0 um, so it has little spare
capacity on any layer. We keep the flow's adjustments.

Detailed route from the saved database
--------------------------------------

The route stage was resumed on the saved database (16 overflows, -1.00 ns)
on eight threads to see how detailed routing starts on this placement.
Iteration 0 took 18 minutes::

   [INFO DRT-0199]   Number of violations = 126015.
   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Metal Spacing        0      0  16151      0   3677      0   1633      0    246
   Short                0      0  75676     81  12012      4   9028     46    152
   Total wire length on LAYER met1 = 1281247 um.
   Total wire length on LAYER met2 = 1266927 um.
   Total wire length on LAYER met3 = 788488 um.
   Total wire length on LAYER met4 = 222088 um.

Iteration 1 still counted 119,838 at 40% and was stopped to free the
cores. The first routed layout started at 113,170 (runs/route_first.rst),
so clearing the row ends did not change the start of detailed routing.
Met1 carries more wire than met3, and most violations are met1 shorts in
the band. The band's density, not the macro faces, limits detailed routing;
the next lever is the cell area from synthesis (runs/synthesis_abc_choice.rst).
