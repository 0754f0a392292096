Global route overflow over the macro rows
=========================================

These runs took the first placed database of the RTL (the placement in
``rtl_first_place``) through the clock stage and into global routing, in a
scratch build folder. Both stopped at global route with overflow, which
decided the channel step of the clock stage and the layer adjustments of
the route stage.

First run
---------

The clock stage built the tree, hung the sixteen macro clock pins on the
register tree and repaired setup and hold (128 hold buffers, no setup
violation in the functional mode). Global routing with the adjustments of
the congestion trial (0.45, 0.35, 0.1 and 0.1 on met1 to met4) ran its 50
extra iterations and stopped::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            263794        181506           68.81%             3 /  1 / 2699
   met2            296897        211765           71.33%             1 /  7 / 12158
   met3            310710        154594           49.76%             5 /  1 / 655
   met4            208385         58749           28.19%             1 /  3 / 1877
   Total          1079786        606614           56.18%            10 / 12 / 17389
   [ERROR GRT-0116] Global routing finished with congestion.

We binned the congestion report by 100 um. Of the 17,389 overflows, 12,926
lay on gcells of zero capacity, spread evenly over all eight macros. The
SRAM views block met1 and met2 over 99% of their area and met3 and met4
over 97%, so these were wires drawn straight across a macro. The nets
behind them were mostly band logic that global placement had put in the
outer channels, for example an engine coefficient register at y = 50 um
whose fan-out sat in the band at y = 554 um. Each such net crossed a macro
row.

Fix: before the tree, the clock stage now unplaces every channel cell that
is not on a net of a macro pin (10,157 cells) and places them again by
incremental global placement under hard blockages over the channels, with
the port-0 cells and the west and east port flops locked. A first attempt
that only moved cells with more band than channel neighbours moved 350
cells and was dropped, and one that moved all channel cells to their band
neighbours raised the wire length by 35% and broke setup by 5.7 ns.

Second run
----------

After the channel step the tree and repair came out at +0.05 ns setup and
+0.05 ns hold (margin 0.1 ns, 281 hold buffers), but global routing still
overflowed::

   met2            296897        216561           72.94%             1 /  7 / 10603
   Total          1079691        644992           59.74%             8 / 12 / 15388

The overflow that lay on gcells with capacity was now at the three gaps of
each row (x = 700, 1250 and 1750 um) and at the west end of the rows, all
vertical. Those passages were full, and the rest spilled over the macros
(for example a buffer in the band at y = 483 um driving ``din0[11]`` of
``u_ibuf0`` at y = 61 um, drawn straight across the macro). Every signal
between the band and an outer macro face has to use a gap or a row end,
and a 40.48 um gap at the trial's adjustments holds about 57 met2 and 39
met4 tracks, less one power stripe. Counting nets with pins on both sides
of a row gave about 190 crossings of the north row and 130 of the south
row: port-0 pins (47 and 53), scan chain links (63 and 13), clock nets,
high-fanout trees and others. Two wrappers share one write-data flop
(``u_ibuf0.p0_wdata_q`` also drives ``u_ibuf1`` ``din0``), so some of those
nets cross both rows.

Fix in the route stage: met2 keeps 0.1 of its capacity back, met3 0.05 and
met4 none, and met1 0.3 for pin access. The cause is in the floorplan,
whose gaps are sized for 60 signals each. Wider gaps (the east end of each
row has 184 um to spare) or scan chains that stay on one side of a row
would remove it, and both belong to the floorplan and scan scripts.

Results
-------

=============================  ===================  ===================
item                           first run            second run
=============================  ===================  ===================
channel cells moved            none                 10,157
setup WNS after repair (ns)    +0.66 (placement)    +0.05
hold WNS after repair (ns)     +0.10                +0.05
hold buffers                   128                  281
utilization                    40.81%               40.95%
global route overflow          17,389               15,388
global route runtime           27 min (failed)      25 min (failed)
clock stage runtime            1 min 41 s           2 min 50 s
=============================  ===================  ===================

Timing is with placement parasitics at ss_100C_1v60 (setup) and
ff_n40C_1v95 (hold), on the typical-only SRAM views, so it is an estimate.
