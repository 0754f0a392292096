ECO on the first converged layout
=================================

The ECO stage of commit d0f4546 ran on the routed database of run record
``flipped_route`` (commit 50fd7ac, 0 router violations, setup -3.136 ns at
sign-off), with the parasitics that sign-off had extracted from it. It ran
at 8 threads beside other runs. We stopped it in the sixth iteration of its
detailed route, to give its cores to the first run with fitted wire
parasitics (run record ``layer_rc``), which asks the same question of the
new flow.

Repair
------

::

   before the ECO       func     setup WNS  -3.136 TNS  -743.899  hold WNS   0.001
   repair pass 1        func     setup WNS  -0.185 TNS    -0.268  hold WNS   0.050
   eco: repair took 227 s
   eco: 202 cells added, 4270 resized, 0 removed, 11819 nets to route again
   eco: incremental global route took 471 s

The figures after repair rest on the extracted parasitics of nets that
kept their wires and on the old wires of resized cells, so they do not
count the reroute. The capture and shift modes had 15.865 ns of setup
slack before and after.

Detailed route
--------------

Every net of a resized or added cell is routed again, 11,819 in all, so
the router starts from many opens round fixed wiring:

=========  ==========
iteration  violations
=========  ==========
0          69,317
1          31,615
2          24,843
3          14,371
4          12,455
5          11,133
=========  ==========

The route of the whole block had fallen from 52,895 to 2,202 in the same
five iterations. The ECO's route falls more slowly, because its opens lie
between wires that the router treats as fixed.

What this decided
-----------------

* Repair on extracted parasitics is quick (under four minutes for every
  mode) and takes setup most of the way, so the route stage's judgement
  now lets a layout through to detailed routing with up to 1.5 ns of setup
  miss at global route, and the ECO stage runs in the flow's chain on its
  own extraction (commit 9d476e5).
* Resizing touches many nets. The number of nets to reroute, not the
  number of cells added, sets the ECO's routing time.

Not run
-------

The detailed route did not finish, and there was no sign-off run on the
result.
