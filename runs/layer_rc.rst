Wire parasitics of the flow against sign-off's extraction
=========================================================

The first converged layout (run record ``flipped_route``, commit 50fd7ac)
met setup at global route after repair (-0.010 ns) and missed it by
3.136 ns at sign-off, with slew over 0.75 ns on 11,909 pins. We read the
same netlist both ways in one session: ``global_route.odb`` of that run
with ``estimate_parasitics -global_routing``, and then sign-off's
``ss_100C_1v60.spef`` of the routed layout.

=========================================================  ============  =============
figure                                                     global route  sign-off SPEF
=========================================================  ============  =============
setup WNS at ss                                            -0.010 ns     -3.131 ns
wire capacitance, 2,825 nets of the 200 worst paths (sum)  20.9 pF       42.2 pF
=========================================================  ============  =============

On the 716 of those nets with more than 5 fF of wire, sign-off's wire
capacitance is 2.09 times the flow's estimate (median; 1.44 at the 10th
percentile and 2.67 at the 90th). The flow took its wire values from the
technology LEF (nominal), whose met2 gives 0.078 fF/um and 0.89 ohm/um, while
sign-off extracts with the kit's calibre rules at each corner.

Fit
---

``scripts/fit_layer_rc.py`` reads each net's routed length per layer and
its via cuts from the DEF, and its total capacitance and summed resistance
from the SPEF, and fits capacitance per micron for each layer and
resistance per micron and per cut by least squares, over the 20,161 nets
of 20 um and more. It writes ``flow/lib/layer_rc.tcl``, which
``set_parasitics`` now sources for both of the flow's corners, with wire
values for placement from met2 and met3 (signals) and met3 and met4
(clocks).

=====  ======================  ======================  ==================
layer  ss pF/um, kohm/um        ff pF/um, kohm/um       LEF pF/um, kohm/um
=====  ======================  ======================  ==================
met1   2.03e-4, 1.67e-3        1.67e-4, 0.94e-3        0.85e-4, 0.89e-3
met2   1.69e-4, 1.67e-3        1.38e-4, 0.94e-3        0.78e-4, 0.89e-3
met3   2.31e-4, 0.23e-3        1.92e-4, 0.13e-3        0.86e-4, 0.16e-3
met4   1.81e-4, 0.23e-3        1.60e-4, 0.13e-3        0.80e-4, 0.10e-3
=====  ======================  ======================  ==================

The median error of a net's fitted capacitance is 6.2% at ss and 5.3% at
ff, and of its resistance 0.3%. At ss the product of the two is about four
times the LEF's, which is what the route stage had not seen.

The same run gave the antenna figures for the global routes: three rounds
of ``repair_antennas`` at a ratio margin of 30 left one violation and
added 5,970 diodes in 70 s, where one round at 10 had added 3,582 and left
292 nets after detailed routing.

Not checked
-----------

The fit is of one layout. Its values hold for this block's mix of wire
widths and neighbours, and a layout with other congestion can differ by the
fit's error and more.
