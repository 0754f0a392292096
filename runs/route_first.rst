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

The third resume ran four iterations (0 to 3) in 80 minutes and stopped with
39,695 violations, nearly all shorts and spacing on met1::

   [INFO DRT-0199]   Number of violations = 113170.
   [INFO DRT-0199]   Number of violations = 88249.
   [INFO DRT-0199]   Number of violations = 82310.
   [INFO DRT-0199]   Number of violations = 39695.
   Viol/Layer        mcon   met1    via   met2   met3   met4
   Cut Spacing         70      0     12      0      0      0
   Metal Spacing        0   9895      0   1901    258      7
   Short                0  23218     11   3806    445     47
   detailed route         setup WNS   0.442 TNS     0.000  hold WNS   0.039

The slack line uses placement-estimated wires. The finish stage (fill, GDS)
was then run directly with ``FINISH_STAGE=route``, after a fix to the GDS
stream, which could not take the format from its ``.tmp`` name
(``RuntimeError: Cannot determine format from filename in Layout.write``;
commit d39fd1b names GDS2)::

   utilization_pct 41.57
   cell_area_um2 687937
   antenna_nets 286
   unrouted_nets 0

.. image:: route_first.png

Picture: ``make image-route``, cell density of the routed database. The
streamed GDS is in ``route_first_gds.png`` (``make image-gds``).

The project's own checks on this layout, run from the clone:

==================================  =============================================
check                               result
==================================  =============================================
scan flush of final.odb             ``SCAN PASS``, chains 90, 6 x 884, 880
utilization verdict                 ``UTILIZATION PASS``, 41.57% (at most 43.5%)
targets (RTL bench)                 ``TARGETS PASS``, 1,933 and 647.5 cycles
four-state reset check (RTL)        ``XCHECK PASS``
==================================  =============================================

Sign-off
--------

``signoff run signoff/fde.toml`` ran on this layout from the clone, every
check in the modes ``func``, ``capture`` and ``shift`` at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, in about 22 minutes::

   SIGNOFF FAIL fde (not signed off): 19 passed; failed: rtl, routing, antenna, drc, lvs, parasitics, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Lock was not applicable, since the clone lies outside the project's
workspace. Each failure stands in signoff/pending with its figure and
cause. The main figures:

==========================================  ==========================================
figure                                      value
==========================================  ==========================================
setup slack, func                           -7.40 ns ss, +2.42 ns tt, +3.28 ns ff
hold slack, every mode                      +0.21 ns ss, +0.048 ns tt, +0.018 ns ff
setup slack, capture and shift (40 ns)      +15.02 ns ss
clock latency and skew, clk_core (ss)       4.13 ns, 1.11 ns; port skew 0.45 ns
clock slew, worst (tt)                      349 ps on 17 pins (limit 150 ps)
power on the workload (func, tt)            131.8 mW, of which macros 63.6 mW
static IR drop                              0.10% (1.8 mV)
router violations (sign-off's checker)      30,092
DRC deck violations                         9,132
LVS                                         1,322 shorts
antenna                                     286 nets
bench, gatesim, equiv, coverage, mutants    pass (24 gate-level runs)
crossings, structure, constrained, sdc      pass
==========================================  ==========================================

The worst setup path is the one that global routing showed, in the input
rotator placed in the west row ends::

   fail setup/func/ss_100C_1v60: -7.4045 ns (at least 0), u_input.u_offset.u_rot.y_q[0][63]$_DFF_P_/Q to u_input.u_offset.u_rot.y_q[1][17]$_DFF_P_/D; 398 of 14570 endpoints miss, by 477.4 ns in all

The ``rtl`` check compares the final netlist with the RTL register by
register and found 859 RTL registers without a partner by name, 26 that
differ and 484 undecided. ``equiv`` (final netlist against the synthesised
one) and ``gatesim`` pass, so we read this as a fault of register matching
between the RTL and the synthesised names, not yet investigated and not
yet shown. ``record`` failed for want of runs/signoff.csv.

A second whole run on the same layout, with ``--record`` and with
signoff/pending in place, wrote runs/signoff.csv and ended::

   SIGNOFF OPEN fde (not signed off): 19 passed; open: rtl, routing, antenna, drc, lvs, parasitics, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures equal the first run's.

Not run on this layout: an ECO stage, and ``make signoff`` as one command
from the clean clone (the route and finish stages and the sign-off were
resumed and run by hand as described above).
