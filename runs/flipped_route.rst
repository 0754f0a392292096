First converged detailed route
==============================

One ``make signoff`` on a fresh clone of commit 50fd7ac, with an empty
build folder, 12 threads for every stage (``THREADS=12
BACK_END_THREADS=12``) and no cap on the router or the antenna rounds. It
is the first run of the choice-mapped netlist and the floorplan with port 0
at the band (run record ``floorplan_flipped``) from synthesis to sign-off.
Two helper jobs of three and four threads ran beside it for most of the
time.

Stages
------

==========================  ==============  ==========================================
stage                       wall clock      result
==========================  ==============  ==========================================
synthesis and scan          1 min           54,601 cells, 475,446 um2; 6,271 scan flops
floorplan and power grid    under 1 min     core 2538.74 x 1275.68 um
placement                   17 min          41.58% (project script), WNS -0.43 ns
clock tree and repair       1 min           43.14%, setup +0.07 ns, hold +0.10 ns
global route, repair,       5 min           -0.709 ns at global route, -0.010 ns and
global route again                          hold +0.097 ns after repair, no overflow
antennas on global routes   under 1 min     3,582 diodes
detailed route              40 min          0 violations after 19 iterations
antenna round 1             about 58 min    292 nets, 968 diodes, 0 violations after 23 iterations
antenna round 2             about 44 min    53 nets, 132 diodes, 0 violations after 17 iterations
antenna round 3             about 13 min    15 nets, 58 diodes, 0 violations after 13 iterations
finish (fill, GDS)          1 min           utilization 44.17%, 4 antenna nets left by OpenROAD's check
==========================  ==============  ==========================================

The router's violation count by iteration was::

   first route     52,895 34,429 31,874 8,060 2,202 1,161 494 308 253 211
                   132 74 68 38 21 19 19 106 0
   antenna round 1 21,571 8,126 6,852 4,154 2,739 1,383 797 601 467 413
                   202 166 166 143 143 135 134 220 75 6 1 1 0
   antenna round 2 6,982 2,565 2,027 1,322 829 403 330 306 280 271 121
                   112 78 64 64 64 0
   antenna round 3 2,222 852 726 484 371 253 134 79 31 23 1 1 0

The route stage ended at +0.205 ns of setup and +0.063 ns of hold on
placement parasitics of the routed layout (the flow's two-corner view).
The whole route stage took 2 hours 37 minutes, of which the antenna rounds
took almost two hours.

The first route fell below 5,000 by iteration 4 and reached zero at
iteration 18, against 88,800 and 65,906 after two iterations of the
previous netlist and floorplan (run record ``clean_signoff``). Each antenna
round reroutes the whole block from its guides, so every round cost almost
as many iterations as the first route, with fewer violations to start.
The antenna repair on global routes uses one iteration at a ratio margin of
10, a setting chosen when global routing of the previous netlist took four
minutes. On this netlist global routing takes 21 seconds, so more repair
there, ahead of detailed routing, is the cheaper place to remove the 292
nets that the first route left.

Sign-off
--------

``make signoff`` ran the sign-off command on the finished layout straight
after the route stage (``signoff run signoff/fde.toml`` with six jobs). The
lines below are the command's own.

::

   OPEN  antenna      0 of 1 items passed
         fail nets: 4 nets break an antenna rule: net11543 on met3 at
         _86672_/A1 (ratio 655.69, at most 400.00), ...
   FAIL  slack        65 of 67 items passed
         fail setup/func/ss_100C_1v60: -3.1361 ns (at least 0),
         u_input.in_carrier_q[1]$_DFF_P_/Q to w_ready$_DFF_PN0_/D;
         926 of 14565 endpoints miss, by 743.9 ns in all
         fail pending/hold/*/ff_n40C_1v95: nothing fails under the pending
         row fde:slack:hold/*/ff_n40C_1v95: remove the row
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row fde:routing:*
   FAIL  lvs          11 of 12 items passed
         fail pending/shorts: nothing fails under the pending row fde:lvs:shorts
   OPEN  clocks       21 of 24 items passed
         fail slew/func/tt_025C_1v80: 304.18 ps (at most 150),
         u_ibuf0.p0_wdata_q[8]$_DFF_P_/CLK; 26 of 6271 pins over
   OPEN  electrical   9 of 28 items passed
         fail slew/func/ss_100C_1v60: 11909 pins over; worst ANTENNA_10/DIODE
         2.394 ns (at most 0.75)
   ERROR rtl          0 of 1 items passed
         error run: nothing behind [[retimed]] changed in the random cycles
         (u_wgt0.p0_addr_q[8], u_wgt1.p0_addr_q[8])

Routing, LVS and hold at every corner and mode are clean, so three pending
rows were removed. Bench, gate-level simulation, equivalence, crossings,
placement, grid, IR drop, power, coverage and mutants pass.

=================================  =====================  =====================
figure                             previous layout        this layout
=================================  =====================  =====================
router violations                  65,906                 0
LVS shorts                         4,444                  0
DRC (sign-off deck)                14,701                 2 (npc.2)
antenna nets                       1,202                  4
setup at ss_100C_1v60              -3.23 ns, 356 ends     -3.14 ns, 926 ends
hold at ff_n40C_1v95               -0.009 ns              met
clock slew at tt (150 ps)          328 ps, 11 pins        304 ps, 26 pins
slew over 0.75 ns at ss            9,025 pins             11,909 pins
utilization                        40.39%                 44.17%
=================================  =====================  =====================

Setup is the main miss. The route stage judged the layout on placement
parasitics (+0.205 ns) and global-route parasitics after repair
(-0.010 ns), while sign-off's extracted parasitics give -3.14 ns. On the
worst path a ``nand4_1`` drives 62.6 fF in 1.77 ns and an ``a31oi_1``
follows at 1.22 ns; the other failing paths are in the engine's complex
multipliers (``u_engine.g_cmul[1].u_cmul``, -3.08 ns). The slew misses at
ss point the same way: the flow's ``repair_design`` has only ever seen
estimated wires. The fix is the ECO stage on this routed database with
sign-off's parasitics (``flow/fde/eco.tcl``), which has not yet run on this
layout.

The ``rtl`` check no longer reports joined registers; it stops because the
weight memories' port-0 address bit 8 is constant. The RTL register
``u_regs.ref_wr_addr[8]`` has no reset and only loads 1, synthesis ties it,
and the random runs that ``[[retimed]]`` relies on can never move what it
feeds.

With the pending list renewed, ``signoff run signoff/fde.toml --record`` on
the same layout, in the same clone moved to commit 4315207, wrote
runs/signoff.csv and ended::

   SIGNOFF OPEN fde (not signed off): 22 passed; open: rtl, antenna, drc,
   slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
   levels, faults, record

The project's own checks after that run's ``make signoff`` passed (floorplan
and scan check, XCHECK, TARGETS, SCAN on final.odb) except the utilization
verdict of commit 50fd7ac, which then allowed at most 43.5%. The two-sided
verdict of later commits passes the same database at 44.17%, and the
density check passes its placement (band 0.553, 90th percentile 0.621).

