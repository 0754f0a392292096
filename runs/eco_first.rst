First ECO on the routed layout
==============================

We ran the ECO stage on the layout of the clean-clone sign-off run (see
"One make signoff from a clean clone"), which misses setup by 3.23 ns in
func at ss_100C_1v60 and hold by 9 ps on scan data paths at ff_n40C_1v95 in
every mode. Its ``final.odb``, ``route.odb``, ``final.gds``, the SRAM views
and the sign-off parasitics of ss_100C_1v60 and ff_n40C_1v95 were copied to
a separate build folder, and the stage ran there as::

   make BUILD_DIR=... ECO_PARASITICS=... BACK_END_THREADS=4 \
     ECO_END_ITER=1 ECO_ANTENNA_ROUNDS=1 -o .../final.gds eco

The checkout's earlier stages have changed since that layout was built, so
``-o`` made make take ``final.gds`` as it is instead of rebuilding the flow
up to it. Because the layout is dirty (65,906 router violations), the
detailed route was capped at iterations 0 and 1, as in the route stage of
that run, and one antenna round was allowed instead of three. The run took
2 hours 1 minute on four threads.

What the stage does
-------------------

- Reads ``final.odb`` and each corner's parasitics with ``read_spef
  -corner``, and stops when a routed net has no parasitics in them.
- Times every mode from its own SDC. Each SDC is sourced over the one
  before, since OpenROAD holds one at a time. ``write_sdc`` after func,
  shift, capture and func again gave exactly the constraints of a fresh
  read of func.
- Removes the fill, then repairs inside ``global_route -start_incremental``:
  ``repair_design`` once, then setup and hold mode by mode. Every mode is
  timed again after the pass, and a mode that lost slack to a later mode's
  repair is repaired once more.
- Legalizes with every unchanged cell locked, destroys the wires of each net
  whose pins, cells or cell places changed, and routes those nets again with
  ``global_route -end_incremental`` and ``detailed_route``.
- Runs the antenna rounds, writes ``eco.odb`` and hands it to the finish
  step, which places the fill and writes ``final.odb``, DEF, Verilog and GDS.

Timing was read exactly as sign-off reads it. Before any edit the stage
printed::

   before the ECO       func     setup WNS  -3.230 TNS  -295.942  hold WNS  -0.009
   before the ECO       capture  setup WNS  14.695 TNS     0.000  hold WNS  -0.009
   before the ECO       shift    setup WNS  14.695 TNS     0.000  hold WNS  -0.009

Repair
------

The repair took 148 s. The scan data paths are also timed in func, so the
hold repair of func fixed the shift and capture misses as well::

   [INFO RSZ-0039] Resized 2419 instances.
   [INFO RSZ-0038] Inserted 39 buffers in 2762 nets.
   [INFO RSZ-0051] Resized 393 instances: 393 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0049] Cloned 6 instances.
   [INFO RSZ-0032] Inserted 42 hold buffers.
   repair pass 1        func     setup WNS   0.008 TNS     0.000  hold WNS   0.053
   eco: 87 cells added, 2708 resized, 0 removed, 7177 nets to route again

The new nets carry no parasitics during the repair (EST-0027). No mode lost
slack to a later one, so the second pass did not run.

Routing
-------

===============================================  ==========  ==========
step                                             minutes     violations
===============================================  ==========  ==========
incremental global route, 7,177 nets             12.8        --
pin access                                       7.9         --
detailed route, iteration 0                      22.9        123,475
detailed route, iteration 1                      19.7        87,182
antenna check and repair (5,377 diodes), pins    10.3        --
detailed route, iteration 0                      25.2        214,744
detailed route, iteration 1                      16.3        180,816
finish (fill, checks, DEF, Verilog, GDS)         1.3         --
===============================================  ==========  ==========

The incremental global route ended with GRT-0115 (congestion left) and
wrote no congestion report. Only the touched nets lost their wires, but
the router's iteration 0 works over the whole block, as in a full route,
so the violations went up rather than down on this layout.

The first run of the stage stopped in the antenna round after 56 minutes::

   [INFO GRT-0015] Inserted 5377 diodes.
   [ERROR DRT-0352] Input route guides are congested.

``repair_antennas`` sets the global router's congestion permission from
its own ``-allow_congestion`` flag, so without the flag it withdraws the
permission that ``-end_incremental -allow_congestion`` had given, and the
next ``detailed_route`` refuses the overflowing guides. The stage now runs
the antenna rounds itself with ``-allow_congestion``. With that, the second
run routed through the round and finished. The route stage's rounds call
``repair_antennas`` the same way and can meet the same stop, but they have
not yet run on an overflowing layout.

Figures
-------

The "after, sign-off" column comes from ``signoff run --only
slack,parasitics -j 4`` on the ECO's ``final.odb``, with its own output
folder. The parasitics check passed.

======================  ======================  =============  =========================
figure                  before (sign-off)       after, ECO     after, sign-off
======================  ======================  =============  =========================
func setup, ss          -3.230 ns, -295.9 ns    +0.133 ns      -4.855 ns, -389.2 ns
func hold, ff           -0.009 ns               -0.003 ns      +0.030 ns
capture setup, ss       +14.695 ns              +14.784 ns     +13.644 ns
capture hold, ff        -0.009 ns               -0.003 ns      +0.030 ns
shift setup, ss         +14.695 ns              +14.784 ns     +13.644 ns
shift hold, ff          -0.009 ns               -0.003 ns      +0.030 ns
setup endpoints missed  356                     --             291
wire capacitance, ss    740.6 pF                --             787.4 pF
======================  ======================  =============  =========================

The finish step's own summary gives the rest:

=================  ===========  ===========
figure             before       after
=================  ===========  ===========
antenna nets       1,202        63
cell area          668,416 um2  693,372 um2
utilization        40.39%       41.90%
unrouted nets      0            0
=================  ===========  ===========

In the "after, ECO" column the untouched nets keep their extracted
parasitics and the rerouted ones are estimated from their global routes.
Hold now passes in every mode and at every corner. Setup in func at ss is
worse than before. The worst path now starts at
``u_phase.u_rot.y_q[0][63]``, which the repair sized up from ``sdfxtp_1``
to ``sdfxtp_2``. Its rerouted output net has 445 fF at ss, against 76 fF
before the ECO, most likely because the capped router detoured it round
the shorts that it left. The global-route estimate does not see such detours, so the
ECO's own setup figure was 5 ns too good. On this layout the ECO cannot
close setup. It needs a finished detailed route underneath, where the
touched nets can be routed close to their global routes.

Not run or unchecked
--------------------

- The full detailed route and the default three antenna rounds were not
  run. 63 antenna nets remain after one round.
- Sign-off ran only the slack and parasitics checks on the ECO layout. DRC,
  LVS, routing, antenna and the electrical checks were not run on it.
- The second repair pass was not exercised.
- The check on stale parasitics was seen to fail once, on the ECO's own
  layout read with the parasitics of the layout before it (6,767 routed
  nets without parasitics), and to pass on the matching layout.
- The run's summary printed the DRC report entries under the keys
  ``router_violations_route_stage`` (20,281) and ``router_violations_eco``
  (20,794). They were renamed ``drc_report_entries_*`` after the run, since
  the router's own counts are those in the table above.
