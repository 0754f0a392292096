Layout C: the 500-row outline
=============================

Layout C is the base in the outline derived again at 500 rows (floorplan
note, Outline), built from a clean clone of commit a0f56e4 with the place
stage of commit 3b7d614, the route stage's judgement of commit 6bcc670 and
the ECO stage of commit 6c92aa7. The final revision was built beside it in
the same outline (layout FC), from the same commits. Both ran at 8 threads
up to global routing. The final then ran at 4 threads from its detailed
route on.

Place and clock tree
--------------------

The first place stage stopped in the incremental placement of the outer
channels:

::

   [INFO GPL-0023] Placement target density:       0.4801
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum,and the HPWL has significantly worsened.

That placement sets its own target density to the utilization plus one
point, 0.48 here against the band's 0.55, so it could not spread the
locked cells and then diverged. The channel cells now go to the mean
position of their connections outside the channels (commit 3b7d614).

=====================================  ==============  ==============
figure                                 base (C)        final (FC)
=====================================  ==============  ==============
cells moved out of the channels        210             196
utilization after placement            36.00%          38.62%
band density after placement           0.459           0.491
90th percentile 50 um bin              0.584           0.596
utilization after the clock tree       37.47%          40.34%
setup after the tree and repair        +0.10 ns        -0.58 ns
=====================================  ==============  ==============

The final's setup miss at this stage is already in its synthesized netlist
(run record ``final_synthesis``).

Global route
------------

=====================================  ==============  ==============
figure                                 base (C)        final (FC)
=====================================  ==============  ==============
setup before repair                    -3.608 ns       -5.738 ns
setup after repair                     -0.835 ns       -2.413 ns
hold after repair                      -0.218 ns       +0.072 ns
overflow after repair                  0               0
utilization after repair               42.50%          45.48%
band density after repair              0.531           0.569
=====================================  ==============  ==============

The route stage's judgement stopped both runs. The base stopped on hold
alone, at three port-1 address pins of ``u_bank2`` (-0.08 ns on a new
session's global routes), which the ECO's hold repair serves, so the
judgement now allows 0.3 ns of hold miss (commit 6bcc670). The final
stopped on setup. Both were resumed from their global-route databases
(``ROUTE_FROM=global_route``), so neither is one clean run.

Detailed route
--------------

=====================================  ==============  ==============
figure                                 base (C)        final (FC)
=====================================  ==============  ==============
violations after iteration 0           65,100          64,996
violations after iteration 4           2,840           1,801
iterations to 0 violations             22              12
time (threads)                         46 min (8)      54 min (4)
wire length                            2.853 m         3.035 m
utilization after routing              43.12%          46.57%
=====================================  ==============  ==============

Layout B, in the 469-row core, had 4,100 violations after iteration 4 and
needed 20 iterations.
