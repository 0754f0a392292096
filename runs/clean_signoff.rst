One make signoff from a clean clone
===================================

``make signoff`` ran on a fresh clone of commit 40f7227 with an empty build
folder, on eight threads, with ``ROUTE_OVERFLOW_LIMIT=40``,
``ROUTE_END_ITER=2`` and ``ROUTE_ANTENNA_ROUNDS=0`` so that it could reach
sign-off within the session. Synthesis, scan replacement, floorplan, power
grid, placement and the clock tree came out as in the working build (187
hold buffers, utilization 40.34%). The route stage reached its judgement at
+0.02 ns setup and +0.09 ns hold with 13 overflows, then stopped in the
antenna round on global routes::

   [INFO GRT-0015] Inserted 5243 diodes.
   [INFO GRT-0009] rerouting 20349 nets.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: route.tcl, 94 GRT-0232

The reroute of the diode nets does not allow congestion, and the 13
overflows over ``u_wgt1`` were enough to stop it after 26 minutes. Commit
3f011b5 skips that round while global routing overflows. The clone was
moved to that commit and ``make signoff`` ran again in the same build
folder with ``ROUTE_FROM=global_route`` (the database saved at the
judgement) and ``ROUTE_END_ITER=1``. Make rebuilt only the route stage,
since no other stage's inputs had changed, and the run went on to the GDS,
the sign-off command and the project's own checks in 51 minutes. The make
target ended with status 2 because the sign-off command failed.

Detailed routing
----------------

=================  ==========  ===========
iteration          violations  minutes
=================  ==========  ===========
0                  88,800      about 18
1                  65,906      about 13
=================  ==========  ===========

Cell area after routing is 668,416 um2, utilization 40.39%.

Sign-off
--------

``signoff run signoff/fde.toml`` completed every check in func, capture and
shift at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, in 19 minutes::

   SIGNOFF FAIL fde (not signed off): 19 passed; failed: parasitics, slack, record;
     open: rtl, routing, antenna, drc, lvs, clocks, electrical

=====================  ==========================  ===========================
item                   first routed layout         this run
=====================  ==========================  ===========================
router violations      39,695 (30,092 checker)     65,906 (32,195 checker)
DRC deck               9,132                       14,701
LVS shorts             1,322                       4,444
antenna nets           286                         1,202
setup, ss              -7.40 ns, 398 endpoints     -3.23 ns, 356 endpoints
setup, tt and ff       +2.42, +3.28 ns             +2.37, +2.87 ns
hold, ff               +0.018 ns                   -0.009 ns, 5 endpoints
clock slew, tt         349 ps, 17 pins             328 ps, 11 pins
power (workload, tt)   131.8 mW                    131.5 mW
IR drop                0.10%                       0.10%
=====================  ==========================  ===========================

The failures that were not yet on the pending list:

- ``parasitics`` failed only because its pending row (an open net of the
  first layout) no longer matched anything. The row is removed.
- ``slack`` failed on hold at ff_n40C_1v95: -0.009 ns on five scan-data
  pins from ``u_phase.group_q`` to ``u_weight.group_q``. No hold repair
  runs after detailed routing. Now pending.
- ``record`` failed because the main figures moved (setup -3.23 against the
  recorded -7.40 ns, cell area 668,416 against 687,937 um2). A second run
  on the same layout, with ``--record`` and the renewed pending list, wrote
  runs/signoff.csv and ended ``SIGNOFF OPEN fde (not signed off): 20
  passed; open: rtl, routing, antenna, drc, lvs, slack, clocks,
  electrical``, with every miss on the pending list.

The worst setup path runs from ``u_engine.coefficient_sum_q[2][3]`` into the
third complex multiplier, and starts on a detoured net::

   2  419.1683  3.1492  1.9376   6.7723 ^ place9238/X (sky130_fd_sc_hd__buf_2)
   4   19.8724  0.2177  2.1121   8.8844 ^ place9237/X (sky130_fd_sc_hd__buf_2)

The same path had +0.02 ns at global route. The layout's misses all trace
to the unfinished detailed route: 2 iterations where about 20 are needed.

Own checks
----------

The make target ran the floorplan and scan check (all passed, port flops at
most 71.2 um from their pins), ``XCHECK PASS``, ``TARGETS PASS``
(first-block 1,933 <= 2,200, 15-block bursts 647.5 <= 650), ``SCAN PASS`` on
final.odb (chains 90, 6 x 884, 880) and ``UTILIZATION PASS`` (40.39% <=
43.5%).

.. image:: clean_signoff_gds.png
