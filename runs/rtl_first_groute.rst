First global route of the RTL
=============================

The first placed RTL (see the first placement record) was taken through
global routing on met1 to met4 (``make congestion``), with capacity reserved
as for detailed routing: 45% on met1, 35% on met2 and 10% on met3 and met4.
Clocks had no tree yet, so ``clk_core`` (2,741 pins) and the two largest
gated clocks were routed as plain nets. The run was meant to settle the gap
widths and the aspect.

The router's final report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            263818        180502           68.42%             2 /  1 / 2474
   met2            296897        208861           70.35%             1 /  5 / 11312
   met3            310710        149148           48.00%             3 /  1 / 341
   met4            208385         52581           25.23%             0 /  3 / 1066
   Total          1079810        591092           54.74%             6 / 10 / 15193
   [WARNING GRT-0115] Global routing finished with congestion.

=====================================  ===============  ==================
item                                   after placement  after global route
=====================================  ===============  ==================
WNS at ss_100C_1v60 (ns)               +0.92            -6.55
TNS (ns)                               0.00             -182.29
total overflow                         --               15,193
wire length                            --               5.75 m
=====================================  ===============  ==================

Diagnosis
---------

The overflow sits on met2 and met1, while met4 carries a quarter of its
capacity. The worst path after routing is the placement's worst path in the
engine's complex multiplier, now with two detoured nets (0.16 pF and 0.28
pF on ``nand2_1`` outputs, 4.4 ns of slew), so the congestion lies where the
engine is densest in the band, not only at the mouths of the gaps. The
congestion markers of this run were overwritten by the stage report (both
used one file name); the router now writes them to
``congestion_markers.rpt``, and ``make image-congestion`` draws them over
the floorplan.

What follows
------------

The outline and gaps stand until a run with the markers shows where the
overflow lies. The candidates, none of them tried yet, are a lower placement
density (0.55 now) to spread the engine into the channels, routability-driven
placement, and a smaller reserve on met1 and met2. The clock tree stage also
removes the three unbuffered clock nets from this count. This trial decided
nothing about the gaps yet; it is recorded because it failed.
