Layouts D4 and FD6: the global-route reserve of 0.2, 0.1, 0 and 0
=================================================================

Both are clean clones of commit 4cd377f built by make at eight threads
(the final's resumed stages at six), on one machine. They carry the fixes
of run record ``route_reserve``: the global-route reserve of 0.2 and 0.1 on
met1 and met2 and none on met3 and met4, the route stage's 10% slew margin
without a wire-length limit, its antenna repair on global routes with
congestion allowed, and the ECO's handling of leftover violations. Their
clock stage also held the area recovery that the next commit took out
again (``route_reserve``). D4's placed database is D3's byte for byte,
since the placement's inputs did not change.

D4, the base
------------

=====================  ===========  ===========  ===========  =============  ==========
stage                  WNS (ns)     TNS (ns)     hold (ns)    utilization    overflow
=====================  ===========  ===========  ===========  =============  ==========
placement              -0.88        -22.7        --           41.80%         --
clock tree, repaired   -0.10        -0.11        --           43.67%         --
global route           -1.36        -479.8       +0.04        --             0
after repair           -0.66        -72.3        -0.05        45.14%         0
=====================  ===========  ===========  ===========  =============  ==========

Against D3, whose clock-tree database had the same placement, the first
global route gained 3.5 ns (-4.85 ns there) and overflowed nowhere, and
the repair that followed added 1.47 points of utilization where D3's had
added 2.90: ``repair_design`` found 685 slew violations and 9 capacitance
violations (D2: 1,897, 85 and 454 long wires), and inserted 141 buffers
where D2's had inserted 934. Setup repair resized 3,800 cells and cloned
58.

The antenna repair on the global routes inserted 4,150, 160 and 15
diodes in its three rounds (GRT-0015), from 1,075 violations to 5. At
2.5 um2 each they add about 0.7 points of utilization.

FD6, the final
--------------

=====================  ===========  ===========  ===========  =============  ==========
stage                  WNS (ns)     TNS (ns)     hold (ns)    utilization    overflow
=====================  ===========  ===========  ===========  =============  ==========
placement              -2.93        -428.4       --           --             --
clock tree, repaired   -1.22        -68.5        --           49.20%         --
global route           -2.51        -788.7       +0.04        --             0
after repair           -2.19        -568.3       +0.09        50.35%         0
=====================  ===========  ===========  ===========  =============  ==========

The route judgement stopped it at -2.19 ns, whose worst 40 endpoints are
almost all in the engine's complex multipliers (``shared_q`` and
``re_term_q``, 45 to 54 cells deep with little wire), then ``u_weight``'s
divider and ``u_phase``. Run record ``final_relax`` gives the cause in
the netlist. The run was resumed by hand from its global routes
(``ROUTE_FROM=global_route``, six threads) to give the final a routed
layout on the current flow.
