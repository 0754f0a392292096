First route with fitted wire parasitics
=======================================

``make signoff`` ran on a clean clone of commit 9d476e5 at 6 flow threads
and 8 back-end threads, beside other runs. It is the first run with the
wire values of run record ``layer_rc``, the kept reference-address flop,
and2_0 out of use, the antenna repair on global routes at a 30% margin,
and the ECO stage in the chain.

Front end and placement
-----------------------

Synthesis gave 54,458 cells and 482,789 um2. The place stage took 19
minutes and the clock stage 1 minute.

===========================  ===========  =================================
stage                        utilization  setup WNS at ss (its parasitics)
===========================  ===========  =================================
place                        42.01%       -0.29 ns (placement estimate)
clock tree                   43.62%       -0.00 ns (placement estimate)
global route                              -4.290 ns, TNS -1,892 ns
after repair, routed again   50.16%       -1.338 ns, TNS -434 ns
detailed route               50.85%
===========================  ===========  =================================

The placement estimate and the global routes use the same layer values,
yet they differ by 4 ns. The global router puts long nets on met1 and
met2, whose resistance is seven times that of met3 and met4, while the
placement estimate averages met2 and met3.

Repair on the global routes
---------------------------

``repair_design`` with its 20% margins found 7,553 slew and 217
capacitance violations, resized 7,176 cells and inserted 2,731 buffers.
``repair_timing`` then took setup from -3.048 to -0.706 ns with 3,362
upsized cells and 798 buffers, and stopped on a path that sign-off never
times::

   RSZ-0062 Unable to repair all setup violations.
   final | 56 | 3362 | 798 | 39 | 774 | +0.7% | -0.706 | -291.7 | -286.6 | 808 | u_regs.wdata_q\[23\]$_DFFE_PP_/DE

That path runs from ``test_mode`` into the register file. The flow's
constraints held it to the clock-crossing limit of one clk_core period,
which overrode the multicycle that they give ``test_mode``. In every
sign-off mode ``test_mode`` is a constant or the test clock is 40 ns, so
commit dc611cf gives the two test ports three periods into clk_reg.

After legalization and a second global route the block stood at
-1.338 ns, and the route stage's judgement (then -0.3 ns) stopped it. In
the functional mode alone the misses spread over the units:

=========  ======================  ==========
unit       violating endpoints     worst
=========  ======================  ==========
u_weight   156                     -1.338 ns
cmul       229                     -1.109 ns
u_input    144                     -1.035 ns
u_phase    137                     -1.026 ns
top        24                      -0.976 ns
u_engine   35                      -0.960 ns
u_regs     7                       -0.790 ns
u_seq      2                       -0.050 ns
=========  ======================  ==========

The worst paths are logic: a complex multiplier's partial-product tree
(``u_engine.g_cmul[1]``, 23 gates from ``b_sum[3]`` to ``shared_q[32]``),
the weight unit's divider (``u_weight.den_q[6]``) and the CORDIC stages of
the offset estimator and the phase tracker. Before repair, small gates on
those paths drove up to 74 fF with slews of 0.9 to 1.4 ns.

We resumed the route stage from its saved database
(``ROUTE_FROM=global_route``) to see what detailed routing and the ECO make
of it. Commit dc611cf then set the judgement at -1.5 ns.

Detailed route
--------------

The three antenna rounds on the global routes found 849, 683 and 56
violations, and their reroutes 29, 10 and 8. Detailed routing reached 0
violations in 20 iterations (75,843 at iteration 0, 4,100 at iteration 4,
162 at iteration 11), about an hour at 8 threads. 106 nets broke the
antenna rule after it, against 292 on the first converged layout.

Extraction and ECO
------------------

The extract stage took each corner in under 20 s. On those parasitics the
layout stood better than on the global routes::

   before the ECO       func     setup WNS  -0.907 TNS   -28.892  hold WNS   0.036
   antenna nets on the routed layout: 106
   repair pass 1        func     setup WNS  -0.107 TNS    -0.169  hold WNS   0.056
   eco: repair took 110 s
   eco: 308 cells added, 267 resized, 0 removed, 1227 nets to route again

The ECO's detailed route stopped at once::

   [ERROR DRT-1231] Pin _58014_/B does not have access point

Commit eceab0d routes the nets of such a cell again and retries. With it
the route went on (the run's stage was repeated with that script only),
but it did not converge:

=========  ==========
iteration  violations
=========  ==========
0          78,931
3          15,800
6          4,738
10         3,823
18 to 64   3,642
=========  ==========

The router ran all 64 iterations in 67 minutes at 8 threads and left
3,168 shorts, 469 metal spacing and 5 cut faults, most on met1 and met3
in the middle of the band (x 1,100 to 1,600 um, y 400 to 800 um), where
the layout is densest. Many are shorts between an untouched net's wire and
a cell that moved, or between two untouched nets. The first antenna round
then found 70 nets, and we stopped the stage there, so no ECO database
was written and the layout after the ECO has no sign-off.

Iteration 0 started with as many violations as the block's first route,
though only 1,227 nets had lost their wires. We suspected the ECO's
antenna repair, which runs before the timing repair and legalizes the
diodes with every cell free to move. A second ECO on the same database,
from a copy of the script without that repair (20 cells added, 267
resized, 1,095 nets to route again), started at 77,365 violations all the
same (53,947 and 50,139 in the next two iterations), so that is not the
cause of the start. It fell further (2,471 at iteration 11) but stood at
2,347 from iteration 20 on, so it does not converge either. What makes the router treat kept wiring as faulty is not found yet;
the violation map of the first ECO puts the stuck faults in the densest
part of the band.

Repair margins and area
-----------------------

To see how much of the repair area the margins cost, ``repair_design``
ran alone on the clock-stage database of this run after a fresh global
route, once with no margin and once with the route stage's 20%:

==============  ===========  ==========  ===========
margin          utilization  setup WNS   setup TNS
==============  ===========  ==========  ===========
before repair   43.62%       -4.153 ns   --
0%              46.29%       -3.562 ns   -1,302 ns
20%             48.68%       -2.956 ns   -965 ns
==============  ===========  ==========  ===========

The margins cost 2.4 points of utilization (32,000 um2) and gave 0.6 ns
before ``repair_timing``. Whether ``repair_timing`` gets the same slack
back more cheaply by sizing was not run.

Sign-off of the routed layout before the ECO
--------------------------------------------

.. image:: fitted_route_gds.png

The picture is of the GDS that was judged (``flow/lib/gds_image.py``).

The route stage's database was finished (fill, GDS) by itself in another
folder and judged by ``signoff run`` at 4 jobs (23 minutes)::

   FAIL  drc          fail pending/rule/npc.2: nothing fails under the pending row fde:drc:rule/npc.2: remove the row
   FAIL  rtl          fail pending/run: nothing fails under the pending row fde:rtl:run: remove the row
   OPEN  slack        fail setup/func/ss_100C_1v60: -0.90716 ns (at least 0), u_weight.noise_q[2]$_DFFE_PP_/Q to u_weight.den_q[30]$_SDFF_PP1_/D; 122 of 14567 endpoints miss, by 28.89 ns in all
   OPEN  clocks       fail slew/func/tt_025C_1v80: 377.22 ps (at most 150), ibuf_p1_rdata[63]$_DFFE_PP_/CLK; 44 of 6272 pins over
   OPEN  electrical   fail slew/func/ss_100C_1v60: 64 pins over; worst ANTENNA_18/DIODE 1.18 ns (at most 0.75)
   OPEN  antenna      fail nets: 106 nets break an antenna rule
   SIGNOFF FAIL fde (not signed off): 22 passed; failed: rtl, drc, record; open: antenna, slack, clocks, electrical

=========================  ========================  =========================
check                      layout A                  layout B, before the ECO
=========================  ========================  =========================
setup at ss                -3.136 ns, 926 endpoints  -0.907 ns, 122 endpoints
hold                       +0.001 ns                 +0.036 ns
DRC                        2 npc.2                   clean
rtl                        stopped on [[retimed]]    passes
antenna nets               4                         106
clock slew at tt           304 ps, 26 pins           377 ps, 44 pins
slew at ss                 11,909 pins               64 pins
capacitance at ss          339 pins                  passes
LVS, routing, IR           pass                      pass (IR 0.107%)
power                      123.3 mW                  129.4 mW
utilization                44.17%                    50.85%
=========================  ========================  =========================

The flow's own extraction gave the same setup figure to the picosecond.
The two rows that nothing fails under leave signoff/pending, and
``record`` fails because the layout's figures moved from those of
runs/signoff.csv, which is not renewed from a layout that is still to be
repaired. The worst clock pins are port-1 flops in the outer channels,
whose leaf nets also take the SRAM clock pins after the tree is built.

Clock slew
----------

The worst clock pin of the sign-off run, ``ibuf_p1_rdata[63]`` at 377 ps,
sits on ``clknet_5_14_0_clk_core_regs``, a branch net whose buffer at
(513, 806) drives twelve leaf buffers. The tree builder left that port-1
flop on the branch at (549, 1269), and the clock stage then hung
``u_ibuf1.u_macro/clk1`` (679, 1259) on the same net, because it takes the
net of the nearest ungated flop. The net carries 227 fF of wire.

The clock stage now hangs a macro only on a leaf net. We repeated the
clock stage on this run's placed database, globally routed the result and
read every clock pin's slew at ss on the global routes:

===============================  ===========  ==============================
clock stage                      pins over    worst pins
                                 0.25 ns
===============================  ===========  ==============================
as run (nearest flop)            71           u_ibuf1 clk1 0.857 ns,
                                              ibuf_p1_rdata[63] 0.645 ns,
                                              u_wgt1 clk1 0.543 ns
leaf nets only                   70           ibuf_p1_rdata[63] 0.609 ns,
                                              u_phase.corr_im_q[16] 0.494 ns
leaf nets and repair_clock_nets  87           datapath gate 0.445 ns
at 200 um
===============================  ===========  ==============================

No SRAM clock pin is among the worst with leaf nets only, and hold repair
and utilization did not change (332 hold buffers, 43.61%). Adding
``repair_clock_nets`` cut the worst pin but put 199 buffers into 77 clock
nets, raised the hold misses after the tree from 338 to 1,466 endpoints and
left some unrepaired, so it was not kept. Port flops left on branch nets
remain, and sign-off has not judged either tree.
