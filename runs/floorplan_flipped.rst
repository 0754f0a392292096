Floorplan with port 0 at the band
=================================

The previous floorplan turned each macro's port-1 face (dout1, clk1) to the
central band, so the 74-pin port-0 faces looked into the outer channels and
every port-0 net crossed a macro row. The band then held 97% of the cell
area at 62.9% and detailed routing did not converge (run record
``clean_signoff``). With the choice-mapped netlist (run record
``synthesis_abc_choice``) and ``memory -nowiden -nordff`` we turned the rows
round, derived the outline again at 43.5% and placed and routed three forms
of it, each in a scratch clone on four threads, from the synthesis of the
commit that brought the flipped floorplan in.

Variants
--------

- A: port 0 at the band, outer channels of 27.20 um, 60.26 to 61.18 um gaps,
  14.72 um row ends, core 2538.74 x 1275.68 um.
- B: as A with outer channels of 19.04 um.
- C: as A, with every cell on a short net of an outer-face pin moved into
  the outer channel before the channel step of placement. In A the placer
  had pulled 149 of the 363 cells on port-1 pin nets into the band, up to
  956 um from their pins.

A and B went through placement, the clock tree, global routing, repair on
global routes and three detailed-route iterations (``ROUTE_END_ITER=2``,
no antenna rounds). C went through the clock tree.

Results
-------

Timing is at ss_100C_1v60 in func mode with the flow's constraints.

===================================  ===========  ===========  ===========
item                                 A            B            C
===================================  ===========  ===========  ===========
crossings of the south / north row   157 / 232    157 / 236    163 / 240
port-1 pin cells in the channels     214 of 363   --           271 of 362
WNS at placement                     -0.74 ns     -0.83 ns     -0.32 ns
utilization after the clock tree     43.29%       --           43.12%
setup after the clock tree           --           --           +0.07 ns
WNS at global route                  -0.644 ns    -0.880 ns    --
WNS after repair on global routes    -0.161 ns    -0.421 ns    --
global-route overflow                0            0            --
detailed route, iteration 0          53,293       71,466       --
detailed route, iteration 1          35,569       --           --
detailed route, iteration 2          32,450       --           --
===================================  ===========  ===========  ===========

Crossings are nets with pins in an outer channel and in the band, counted
on the placed database by a short OpenROAD query. The previous floorplan,
with the 95,699-cell netlist, had 303 and 371.

Global routing of A used 51.3% of met1, 36.8% of met2, 42.3% of met3 and
11.1% of met4, in 21 seconds (the previous netlist took about four
minutes). The detailed router's report after iteration 2 of A lists
17,722 violations (the report is capped), 9,404 met1 shorts and 6,330 met1
spacing among them. They lie all over the middle of the band, 250 to 500 to
each 100 um square between x = 1,000 and 1,400 um. The placement density
check on C read 0.553 in the band, a 90th percentile of 0.625 in 50 um
bins and a maximum of 0.774 at the east port.

Decision
--------

We keep A's 27.20 um channels, since B's 14 um of extra band height came
with 34% more violations after the first iteration, and add C's move of the
port-1 cells, which also shortened the worst placed path. The flow's
placement stage now moves port flops ahead of the channel step. In C a
flop of ``e_q[3]`` and ``e_q[5]`` (which synthesis joined) that also takes
``e_ready`` had been moved after the incremental placement into the
densest bins at the east port, and legalization left it 97.2 um from its
pins, against the 100 um limit.

Most of the router's violations are met1 shorts, so we tried holding back
0.5 of met1 in place of 0.3 (variant D, from C's clock-tree database).
Global routing then overflowed on 67 gcells, 49 of them on met3, and setup
fell to -2.64 ns at global route: met1 and met3 carry every horizontal wire,
and met3 had no room for what met1 gave up. The route stage keeps 0.3.

Not run: B and C beyond the points in the table, and no variant had its
antennas, detailed routing to the end or sign-off.
