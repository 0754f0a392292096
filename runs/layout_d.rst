Layouts D and FD: the cell-delay netlists
=========================================

Layout D is the base and layout FD the final revision, both built on clean
clones by the flow at commit b2fa455: the netlists of run record
``abc_delay_model``, the clock-port and clock-sink buffers of the clock
stage, 600 um wire buffering in the route stage's repair, a 10% slew
margin in the ECO, and the port-flop strips of the place stage. Layout C
(run record ``outline_c``) is the comparison. Threads: 8 for D, 6 for FD,
side by side.

Port flops
----------

The first placement of the base at commit bd39c64 put the east output
flop ``e_i[6]`` 103.8 um from ``e_ready``'s pin, over the 100 um limit;
the clock stage stopped on it, and CI's floorplan check failed on the same
flop (run record ``ci_time``). Legalizing the far port flops alone, with
every other cell locked, still moved them up to 60 um (worst after it
103.97 um): the placed east end leaves no gap of a scan flop's width
between the tap cells near the pins. The place stage now closes a strip
45 um deep along each of the west and east pin groups to global placement
and opens it before the port flops move in. With it the farthest port flop
was 87.85 um on D and on CI's placement; FD pulled one flop back at the
place stage and one at the clock stage.

Stages
------

=========================  ====================  ====================  ====================
stage                      C (before)            D                     FD
=========================  ====================  ====================  ====================
synthesis                  54,458 cells          63,479 cells          62,296 cells
placement, WNS (estimate)  --                    +0.67 ns              -0.39 ns
clock tree, WNS            +0.10 ns              +0.43 ns              -0.02 ns
clock tree, utilization    37.47%                38.42%                39.78%
clock sink buffers         --                    29                    20
global route               -3.61 ns              -3.86 ns              -4.50 ns
after repair               -0.84 ns              -1.42 ns              -2.55 ns
repair_design              --                    +3.0%, 3,026 buffers  +2.8%, 2,846 buffers
detailed route             0 violations          0 violations          0 violations
routed, estimate           --                    +1.04 ns              -0.25 ns
routed, utilization        43.12%                44.86%                45.77%
extracted, before the ECO  -0.21 ns              -0.79 ns              -1.54 ns
ECO round 1, extracted     -0.06 ns              -3.21 ns              -7.83 ns
ECO round 2, own estimate  -0.03 ns (sign-off)   -1.26 ns              not finished
=========================  ====================  ====================  ====================

D passed the route stage's judgement (setup within 1.5 ns). FD missed it by
1.05 ns and was resumed from its saved global route
(``ROUTE_FROM=global_route``), as FC was.

The faster netlist did not carry through to the global routes. On FD's
global-route database the placement estimate finds 3 endpoints under zero,
the global-route parasitics over a thousand. Two of the worst paths at
global route: ``u_weight.noise_q[2]`` to ``u_weight.den_q[29]`` (the
divider, 12.2 ns of cells and wire, launch clock 0.69 ns later than the
capture) and ``bank_rdata[97]`` to the butterfly's ``even_sum_re_q[16]``
(1.26 ns through four wire buffers from the SRAM capture flop in the outer
channel, then a ripple carry of twelve ``a21oi``/``nor2`` stages that the
relaxed mapping chose). Global routing put 48% of met1's capacity to use
and 13% of met4's; met1 and met2 have seven times the resistance of met3
and met4 in the fitted layer values.

Three global routes of FD's clock-tree database, on one thread each, tried
whether layer assignment was the cause:

==================================================  ===========  ============
global route                                        WNS          TNS
==================================================  ===========  ============
the flow's adjustments                              -4.45 ns     -2,572 ns
``-resistance_aware -critical_nets_percentage 30``  -4.18 ns     -2,537 ns
same, met1 0.55, met2 0.5, met3 and met4 0          -4.34 ns     -2,637 ns
==================================================  ===========  ============

Neither moves the total, so the cause is not the layers that the wires
take; it was not found in this session.

Utilization
-----------

Both routed layouts miss their utilization bars, in opposite directions:
the base at 44.86% against 43.5% within one point, the final at 45.77%
against 47% within one point. The cell-delay mapping made the base's
netlist 3.4% larger and left the final's as it was (run record
``abc_delay_model``), and the route stage's repair added about 3% of cell
area to each, most of it the buffers of the 600 um wire limit. Which part
of the 3% the wire limit added was not measured.

The ECO
-------

D's first round sized 251 cells, added 329 diodes and 38 hold buffers
(``repair_design`` with its new 10% margin resized 84 cells and added no
buffer), claimed -0.005 ns, and rerouted 1,000 nets. Its extraction then
gave -3.211 ns. The worst path starts at ``u_engine.coefficient_diff_q[1][1]``,
whose Q pin drives 0.709 pF with two loads (3.6 ns and 5.4 ns of slew at
ss), into the complex multiplier ``g_cmul[1]``. This is the detour that
the final's first ECO met on layout FC (0.271 pF between cells 45 um
apart, run record ``eco_access``): a net that the ECO's incremental
detailed route takes far round. The second round took D to -1.264 ns in
its own estimate, without removing the detour.

FD's first round resized 3,054 cells and rerouted 9,928 nets, and its
extraction gave -7.826 ns. Its second round was stopped during its route
(6,158 nets), for the session's time, and FD was finished from its route
stage, as FC was.

No check of routed length against the half-perimeter of each net exists
in the ECO; one that reroutes such nets is the next step there.

Sign-off of D
-------------

``make signoff-revision SIGNOFF_ARGS=--record`` on D's clone of commit
b2fa455, the whole chain from synthesis by make (no stage resumed by
hand):

::

   SIGNOFF FAIL fde (not signed off): 24 passed; failed: crossings, record;
   open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
   levels, faults

* crossings and record fail only on their pending rows, under which
  nothing fails now: scan chain 0 no longer ends on a synchronizer, and
  ``--record`` renewed runs/signoff.csv from D. Both rows are removed.
* slack: -1.5339 ns on 21 of 14,567 endpoints (the complex multipliers
  behind the detour), TNS -9.9 ns. Hold +0.049 ns.
* clocks: 200.6 ps at tt on 12 of 6,272 clock pins, worst
  ``u_regs.ack_seen`` on clk_reg's leaf (C: 305 ps on 23). The clock-sink
  buffers cleared every branch-net sink; what is left is clk_reg's leaf
  net and sinks that the estimate after the tree put under 0.15 ns.
* electrical: slew over 0.75 ns on 158 pins at ss and capacitance over on
  4, all on the detoured nets (``coefficient_diff_q[1][1]`` 667.8 fF
  against 341.5 fF) except ``u_bank2.u_macro/dout1[10]`` (58.9 fF against
  27.56 fF). The clk_core port, 0.78 ns on C, is no longer among them.
* DRC, LVS, routing, antennas, IR drop, power (133.56 mW) and the ``rtl``
  check pass. Cell area 701,140 um2, wire 3.21 m.
* The project's utilization script gives 45.19% on D's final database,
  outside 43.5% within one point.

Layout C stays the best base layout (-0.026 ns). D is the first in which
every stage ran from make on a clean clone. Picture: ``layout_d_gds.png``.

Sign-off of FD
--------------

FD was finished from its route stage (``FINISH_STAGE=route``, by hand with
the flow's script) and judged with ``make signoff-revision`` and the
final's variables, ``SIGNOFF_ARGS=--record``:

::

   SIGNOFF FAIL fde_final (not signed off): 25 passed; failed: clocks,
   record; open: antenna, slack, electrical; not applicable: lock, rebuilt,
   levels, faults

* clocks and record fail only on their pending rows: clock slew at tt
  passes on the final (the rows are removed), and ``--record`` wrote the
  final's first rows into runs/signoff.csv.
* slack: -1.5403 ns on 626 of 15,588 endpoints (FC: -1.624 ns on 679),
  worst ``u_engine.stage_pass[3][3]`` to the butterfly's
  ``even_sum_re_q[16]``. Hold +0.031 ns.
* antenna: 124 nets at the route stage, which only the ECO repairs.
* electrical: slew over 0.75 ns on 11 pins at ss (FC: 19).
* The frozen check passes against D's outline, pins and grid; DRC, LVS,
  IR drop and power (131.86 mW) pass. Cell area 710,192 um2.
* The project's checks: utilization 45.77%, outside 47% within one point;
  the floorplan check stopped with an error on a ``bufinv_8`` in a scan
  net, fixed at commit ade381f and passing on FD's placement when run
  again; four-state check, cycle targets and scan flush pass.
