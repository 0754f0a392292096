First route of the full block
=============================

This is the first run of the whole back end on a clean clone, started as
``make signoff`` from commit aaabad2 (81 um gaps, channels cleared before
scan stitching, the south face on the gcell rule). The clone ran synthesis,
floorplan, power grid, placement, the clock stage and the route stage's
global route on eight threads. Later route fixes were cherry-picked into
the clone and the route stage resumed from its saved global-route database,
as described below, so the routed layout does not come from one ``make``
invocation.

Placement and clock tree
------------------------

========================================  =======================
item                                      figure
========================================  =======================
cells moved off the outer channels        13,194 (413 stay)
placed WNS, ideal clocks                  0.00 ns
after the tree, before repair             -1.22 ns setup, -0.13 ns hold
after repair (153 hold buffers)           +0.44 ns setup, +0.10 ns hold
utilization after the clock stage         40.59%
========================================  =======================

Global route
------------

Global routing after the tree left 55 overflows, nearly all over the outer
edge of ``u_wgt1`` (x = 2,000 to 2,400 um, y = 1,250 to 1,300 um)::

   met1            341477        158563           46.43%             0 /  0 /  0
   met2            388821        190845           49.08%             0 /  1 / 37
   met3            310803        128816           41.45%             1 /  0 /  7
   met4            211646         45374           21.44%             0 /  1 / 11
   Total          1252747        523598           41.80%             1 /  2 / 55
   global route           setup WNS  -7.449 TNS   -89.214  hold WNS   0.052
   after repair           setup WNS  -3.471 TNS   -27.112  hold WNS   0.078
   Error: route.tcl, 88 global route: overflow 54, setup -3.471 ns, hold 0.078 ns

The stage's judgement stopped the run, as written. The placement estimate
of the same database gives +0.46 ns, so the loss is in wires that global
routing draws far longer than their Steiner trees. A new global route on
four threads of the saved database (-5.99 ns, TNS -115.9 ns) showed the
cause on the worst path, in the input rotator::

   2    0.21    6.03    4.70   10.30 ^ _090785_/Y (sky130_fd_sc_hd__nor2_1)
   1    0.20    2.10    1.73   19.69 ^ _091574_/X (sky130_fd_sc_hd__xor2_4)

These cells stand in the 37 um strip at the west end of the north row,
which is a passage for the port-0 nets of ``u_ibuf1``, and their nets detour
around the macro. The same happened in the third congestion trial (run
``gap81_congestion``). Clearing the row ends like the channels is written
but not yet run.

Detailed route
--------------

We resumed the stage from its global-route database (``ROUTE_FROM=global_route``),
which skips the judgement and goes on to the antenna round and the
detailed route. Two faults of the flow showed first:

- The detailed router of this OpenROAD refuses ``-bottom_routing_layer``
  and ``-top_routing_layer`` (``DRT-0509``). Commit b21ef7a drops them; the
  layers come from ``set_routing_layers``.
- Antenna repair on the global routes, now one round, found 1,364 and
  1,074 nets and inserted 5,877 diodes in a few minutes. With 428
  overflows in the earlier route run the same step had not finished in
  20 minutes.

The first detailed route then ran its iteration 0 in 18 minutes and ended
it with 113,170 violations, and iteration 1 was no faster. At that rate 30
iterations and three antenna rounds would not have ended within the
session, so we stopped it. The layer adjustments of the route stage (0.3,
0.2, 0.1 and 0.05) let global routing fill met1 and met2 further than the
detailed router can realise. They were set that low while the gaps
overflowed, and can now rise.

To reach sign-off with a layout, however dirty, the stage was resumed
again with ``ROUTE_END_ITER=3`` and ``ROUTE_ANTENNA_ROUNDS=0`` (commit
5fc505d).
