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

.. image:: rtl_first_groute.png

Picture: ``make image-congestion`` (overflow markers of the router in orange
over the floorplan; macros grey, soft blockages hatched, cell area per 20 um
bin in blue). The run was repeated once with the markers written to a file
of their own, with the same result.

The band is free of overflow. Almost every marker lies over a macro, in
gcells whose capacity is zero: the SRAMs obstruct met1 to met4, signals may
not use met5, and the router has run nets between the band and the outer
channels straight across the rows. The south row is the worst. Three kinds
of net cross the rows:

- port-0 nets of the wrappers whose flops the placer put in the band
  instead of the outer channel beside their macro,
- band logic that the placer spread into the outer channels, which the
  picture shows as dense bins under the south row's banks, and
- the scan chains, which run north and south through a whole slice of the
  core and so cross both rows several times, and the scan enable and reset
  trees, which reach every flop.

The gaps (40.48 um) carry what they can, and are crowded at their mouths.
The worst path after routing is the placement's worst path in the engine's
complex multiplier, with two detoured nets (0.16 pF and 0.28 pF on
``nand2_1`` outputs, 4.4 ns of slew).

What follows
------------

None of these has been tried yet:

- Chain the flops of the band, of each outer channel and of each row end
  apart, and join the pieces only through the gaps.
- Move each wrapper's port-0 flops into the outer channel beside its macro
  after global placement, as the port flops are moved to their pins.
- Keep general logic out of the outer channels (partial blockages), or
  widen the gaps where the picture shows crowded mouths.

The outline and gap widths stand until then. This trial decided nothing about
them; it is recorded because it failed.
