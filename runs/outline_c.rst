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

ECO
---

Layout C's ECO ran its first round with sizing-only setup repair (run
record ``eco_access``). One attempt stopped on DRT-1231 at
``u_seq.weight_wr_addr[0]``'s reset pin, and the next routed that cell's
nets again, its clock net among them.

::

   before the ECO       func     setup WNS  -0.210 TNS    -1.127  hold WNS   0.058
   repair pass 1        func     setup WNS   0.011 TNS     0.000  hold WNS   0.058
   eco: 252 cells added, 24 resized, 0 removed, 243 nets to route again
   eco: detailed route took 1932 s
   antenna round 1: 5 nets
   antenna round 2: 1 nets
   antenna round 3: 0 nets

The 252 added cells are antenna diodes for the 82 nets that the route
stage had left, and the antenna rounds added 18 more. The first round's layout was
finished and judged by sign-off at -0.063 ns on 5 endpoints. The second
round, on the extraction of that result, was then run by hand with the
flow's script, as make runs it:

::

   func     setup WNS  -0.063 ->  -0.051  TNS    -0.184 ->    -0.051  hold WNS   0.058 ->   0.058
   cells_resized 7
   nets_rerouted 49
   eco: detailed route took 285 s
   antenna round 1: 0 nets

Its finished layout read -0.026 ns at sign-off, better than the flow's
figure, and is the layout C of the table below.

The final's first round sized 2,515 cells for -1.623 to -0.898 ns, and its
reroute of 8,703 nets read -7.341 ns on extraction. One rerouted net, between
two cells 45 um apart that had not moved, came to 0.271 pF. We finished the
final's route-stage database instead.

Sign-off
--------

``signoff run`` on each finished database, in a folder of its own:

=====================================  ==============  ==============
check                                  base (C)        final (FC)
=====================================  ==============  ==============
setup at ss_100C_1v60 (func)           -0.0259 ns      -1.6235 ns
endpoints missing setup                2               679
hold at ff_n40C_1v95                   +0.058 ns       +0.048 ns
DRC                                    clean           clean
LVS, routing                           clean           clean
antenna nets                           0               99
clock slew at tt_025C_1v80             305 ps, 23      323 ps, 31
slew over 0.75 ns at ss                24 pins         19 pins
crossings                              chain 0 ends    pass
                                       on a first
                                       stage
IR drop                                0.108%          0.108%
power on the workload                  128.2 mW        131.7 mW
cell area                              669,856 um2     722,577 um2
utilization (project's check)          43.17%          46.57%
=====================================  ==============  ==============

Base verdict, after the second round (the first round's was the same):
``SIGNOFF FAIL fde (not signed off): 23 passed; failed:
crossings, antenna; open: slack, clocks, electrical, record``. The antenna
check fails only because nothing fails under its pending row any more.

::

   fail setup/func/ss_100C_1v60: -0.025855 ns (at least 0),
     u_engine.coefficient_sum_q[3][0]$_DFF_P_/Q to
     u_engine.g_cmul[3].u_cmul.im_term_q[33]$_DFF_P_/D; 2 of 14568 endpoints miss
   fail slew/func/tt_025C_1v80: 305.06 ps (at most 150),
     u_engine.wgt_rdata[29]$_DFFE_PP_/CLK; 23 of 6272 pins over
   fail synchroniser/u_regs.ack_core: u_regs.ack_core to u_regs.u_ack_sync.stage1_q:
     stage 1 of 2 (u_regs.u_ack_sync.stage1_q) must feed one flip-flop of its
     own clock and nothing else, and feeds scan_out[0], u_regs.ack_seen

Causes
------

* Clock slew. The worst clock pins are on flops that the tree builder put
  straight on level-5 branch nets (``clknet_5_*``, a ``clkbuf_16`` with
  7 to 14 sinks), up to 537 um from the branch buffer. Not fixed.
* Crossings. Timing-driven global placement had left a buffer
  (``place11373``) between ``u_regs.ack_core`` and the synchronizer, so the
  stitcher did not see the crossing and ended chain 0 on its first stage.
  The stitcher now traces through buffers (commit 6db9f23). On layout C's
  placed database it then finds ``u_ack_sync`` among the first stages.
* Setup. Two complex-multiplier endpoints. Sizing alone gives little
  more, and repair that adds buffers stops with RSZ-0074 in the ECO.

Project checks
--------------

=================================  ======================  ======================
check                              base (C)                final (FC)
=================================  ======================  ======================
utilization (final.odb)            43.17%, band 42.5-44.5  46.57%, band 46-48
floorplan check (place.odb)        pass, 36.00% placed     pass, 38.62% placed
port flops, farthest from a pin    93.2 um                 98.3 um
density (place.odb)                pass                    pass
scan flush (final.odb)             pass, 2,716 cycles      pass, 2,899 cycles
=================================  ======================  ======================

The final's port flops come within 1.7 um of the 100 um limit. The
hand-off views of both layouts were built with ``make handoff`` from their
finished databases.

Not run: one clean ``make signoff`` of either revision. The utilization and
the scan flush were run on both of the base's finished databases, with the
same results, and the floorplan and density checks on its placed database.

.. image:: outline_c_gds.png

The picture is of layout C's GDS after its second ECO round
(``flow/lib/gds_image.py``).
