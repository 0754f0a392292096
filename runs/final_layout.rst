Final revision's first layouts
==============================

The final revision ran through the base's flow in build/fde_final (``make
final-src`` and ``make finish BUILD_DIR=build/fde_final
DESIGN_JSON=eco/final/design.json UTILIZATION_TARGET=47``), in the base's
outline, pins and grid, at 5 to 6 threads beside the base's runs. The
first run (commit 79e4ec4) had the first noise unit. Its route stage's
judgement (then -0.3 ns) stopped it after repair on the global routes, and
we resumed it past that. We stopped it in the first iteration of its
detailed route (95,844 violations) once the smaller noise unit of commit
6ceb3b4 passed its RTL checks. The second run (commit eceab0d) has that
unit.

============================  ===================  ===================  ==================
figure                        base, layout B       final, first unit    final, shared
                                                                        multiplier
============================  ===================  ===================  ==================
synthesized cells             54,458               60,291               58,748
synthesized area              482,789 um2          532,994 um2          507,344 um2
utilization after placement   42.01%               47.78%               45.83%
utilization after the tree    43.62%               49.53%               47.70%
setup at global route         -4.290 ns            -5.706 ns            -4.524 ns
after repair, routed again    -1.338 ns, 50.16%    -2.372 ns, 55.54%    -3.819 ns, 53.84%
============================  ===================  ===================  ==================

With the shared multiplier the final stands at 1.09 times the base's
utilization after the tree, against the 1.08 that the targets of 43.5% and
47% imply. The first unit stood at 1.14, and after repair on the global
routes at 55.54%.

Both revisions miss their utilization targets in this outline for the
same reason (run record ``fitted_route``): repair with the fitted wire
parasitics adds about 15% of cell area after the tree. The final's first
run also missed setup by 2.372 ns after that repair, 1 ns more than the
base.

The second run's route stage stopped at its judgement (-1.5 ns) after
repair on the global routes, at -3.819 ns. In the functional mode the
misses lie mostly in logic that the patch does not touch:

=========  ======================  ==========
unit       violating endpoints     worst
=========  ======================  ==========
cmul       301                     -3.819 ns
u_phase    304                     -2.942 ns
u_input    199                     -2.535 ns
u_engine   63                      -2.429 ns
u_weight   170                     -2.338 ns
top        32                      -1.669 ns
u_seq      13                      -0.764 ns
=========  ======================  ==========

The complex multipliers are the same RTL as in the base, where they missed
by 1.1 ns. ABC's sizing steps (``upsize``, ``dnsize``) work against each
netlist's own critical delay, so a longer worst path in the final would
let them size its unchanged logic slower. We tried a fixed target of
11 ns on both revisions in a scratch copy of the script. ABC then reported
a critical delay before sizing of 10.87 ns for the base and 10.98 ns for
the final, both under the target, so it skipped upsizing altogether
(base 472,554 um2 against 482,789). A target at the period is therefore
not the fix, and the two delays before sizing differ by only 0.11 ns. Why
the final's unchanged logic ends slower after repair is not found.

Not run
-------

Neither final layout reached detailed routing's end or sign-off, so no
views of the final were built.
