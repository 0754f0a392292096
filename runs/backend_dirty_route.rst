First detailed route, with overflow left
========================================

After the two overflowing runs (see the record of the global route overflow
over the macro rows) we took the same clock-stage database through the
route stage once more, with met2 to met4 given back most of their capacity
(adjustments 0.3, 0.1, 0.05 and 0 on met1 to met4). The aim was a routed
block for a first full sign-off run, so the run was started with
``ROUTE_OVERFLOW_LIMIT=100000`` and ``ROUTE_END_ITER=12``, knowing that the
gaps cannot carry every crossing net.

Global route
------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            342427        221528           64.69%             3 /  1 / 1095
   met2            418565        233962           55.90%             1 /  7 / 3052
   met3            315115        135456           42.99%             2 /  1 / 191
   met4            243825         43023           17.65%             1 /  2 / 1095
   Total          1319932        633969           48.03%             7 / 11 / 5433
   [INFO GRT-0303] Global routing runtime = 00:10:45

The freed capacity took the overflow from 15,388 to 5,433. What remains is
again over the macros and at the gap mouths.

Timing on the global routes fell far below the placement estimate, because
the nets that detour through the gaps are several hundred microns long and
many are driven by small cells::

   global route    setup WNS  -6.334 TNS  -380.993  hold WNS  -1.103
   after repair    setup WNS  -3.622 TNS   -90.693  hold WNS   0.005

Two faults of the stage showed here and were fixed for later runs:

- ``repair_design`` and ``repair_timing`` inside ``global_route
  -start_incremental`` had not finished their first iteration after 15
  minutes. They now run on the global-route parasitics outside incremental
  mode, and only the legalization is routed incrementally. Outside it,
  ``repair_design`` resized 448 cells and ``repair_timing`` brought its own
  view of the worst slack to 0.000 ns, with 55 buffers and 203 cells sized
  up.
- The incremental route writes a congestion report for the nets that it
  routes again only, so the judge read an overflow of 0 after repair. It
  now takes the larger of the two reports.

Antenna repair on the global routes inserted 7,112 diodes
(``repair_antennas -ratio_margin 30``), most of them on the long detoured
nets.

The judge stopped the run at setup -3.62 ns, as intended, after writing the
global-route database. Detailed routing was resumed from that database
(``ROUTE_FROM=global_route``).

Not finished
------------

Antenna repair on the global routes was still running 20 minutes after it
had inserted the 7,112 diodes (its later iterations route the changed nets
again), so the detailed route of this run, the fill and GDS stage and the
full sign-off run had not been reached when this record was written. No
DRC count, antenna count, final utilization, wire length or sign-off result
exists for this layout yet.

The next run should start from the current placement of the flow and a
floorplan with wider gaps, rather than from this database: with 5,433
overflows left, detailed routing can only draw the crossing nets over the
macros' obstructions or leave them open.
