Layouts FD7 to FD9: the final placed without routability
========================================================

The final revision has been placed routability-driven since layout FD2,
whose placement put a 50 um bin at 0.98 below the port-0 face of
``u_bank2`` and overflowed 1,948 tracks there at global route. That was
before the global-route reserve of 0.2, 0.1, 0 and 0 (run record
``route_reserve``). These runs are clean clones built by make on one
machine, with the final's netlist of commit 1ac38f3 (the noise unit's
reciprocal lookup in a cycle of its own, run record ``final_relax``).

FD7, at commit 1ac38f3
----------------------

Six threads, the final's make variables (``PLACE_ROUTABILITY=1``).

=====================  ===========  ===========  ===========  =============  ==========
stage                  WNS (ns)     TNS (ns)     hold (ns)    utilization    overflow
=====================  ===========  ===========  ===========  =============  ==========
placement              -3.10        --           --           --             --
clock tree, repaired   -1.15        -12.23       --           49.24%         --
global route           -1.84        --           --           --             --
after repair           -1.91        --           +0.08        --             0
=====================  ===========  ===========  ===========  =============  ==========

The route judgement stopped it (setup below -1.5 ns). After the clock
tree, all 18 endpoints below -0.2 ns were in the engine's four complex
multipliers (``u_engine.g_cmul``), a unit that the drop does not change and
that the base, on layout D4, meets there at -0.10 ns.

FD8 and FD9, at commit 0d8dc49
------------------------------

FD8 is FD7 again at three threads, to have its placed database on this
machine; its placement reads -3.10 ns as FD7's did. FD9 is the same
clone with ``PLACE_ROUTABILITY=0`` on make's command line, also at three
threads, and nothing else changed.

The worst path into a complex multiplier in each placed database, in the
placement estimate (scratch script, outside the repository):

========  ===============================  ==========  ================  =======================================================
layout    endpoint                         slack (ns)  cells on path     buffers on path
========  ===============================  ==========  ================  =======================================================
D4, base  ``g_cmul[2]`` ``shared_q[27]``   -0.881      18 logic, 1 flop  8 placement buffers
FD8       ``g_cmul[2]`` ``shared_q[29]``   -3.098      18 logic, 1 flop  6 placement buffers, 4 long-wire buffers, 1 slew buffer
FD9       ``g_cmul[1]`` ``im_term_q[27]``  -1.010      24 logic, 1 flop  6 placement buffers
========  ===============================  ==========  ================  =======================================================

FD8's path has the same logic depth as the base's, and its five wire and
slew buffers (``wire39906`` to ``wire39922``, ``load_slew39924``) add
1.72 ns between them: the routability-driven placement inflates the
cells of crowded bins and spreads each multiplier so far that
``repair_design`` buffers wires inside it. Endpoints below -0.3 ns in the
placement estimate fell from 116 in ``g_cmul`` and 32 in ``u_weight`` on
FD8 to 58 and 15 on FD9.

=====================  ===========  ===========  ===========  =============  ==========
FD9 stage              WNS (ns)     TNS (ns)     hold (ns)    utilization    overflow
=====================  ===========  ===========  ===========  =============  ==========
placement              -1.35        --           --           --             --
clock tree, repaired   -0.48        -10.19       --           47.90%         --
global route           -1.72        -689.0       +0.04        --             0
after repair           -16.64       -612.4       -0.13        --             547
=====================  ===========  ===========  ===========  =============  ==========

Without routability the first global route did not overflow, and the
clock stage ended 1.34 points lower in utilization, within the final's
band of 47% within one point. The repair on the global routes then took
the estimate from -1.589 to -1.034 ns (4,753 cells sized up, 72 cloned,
220 buffers for slew), still on ``g_cmul[3]``, and the second global route
overflowed::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            361464        186660           51.64%             3 /  1 / 230
  met2            398555        168612           42.31%             0 /  2 / 152
  met3            328964        135074           41.06%             3 /  1 / 89
  met4            232071         29384           12.66%             0 /  4 / 84
  Total          1321054        519730           39.34%             6 /  8 / 555

Of the 464 congested gcells in ``reports/route_congestion_repair.rpt``,
448 lie at x 700 to 1,200 um and y 800 to 1,100 um, about the south face
of ``u_bank2`` (769 to 1,249 um, face at y 946 um). The -16.64 ns path
was not read; a setup figure so far from the others comes with such an
overflow.

The placed density of a 46 um strip along each macro's band face (scratch
script, cell area over strip area):

==========  ========  ========  ========  ========  ========  ========  ========  ========
layout      u_bank0   u_bank1   u_bank2   u_bank3   u_ibuf0   u_ibuf1   u_wgt0    u_wgt1
==========  ========  ========  ========  ========  ========  ========  ========  ========
D4, base    0.41      0.50      0.56      0.64      0.34      0.22      0.34      0.40
FD9         0.52      0.49      0.81      0.83      0.49      0.36      0.45      0.56
==========  ========  ========  ========  ========  ========  ========  ========  ========

The two banks of the north row have the densest faces in both revisions,
and the base's ECO hotspot (record ``layout_d4``) lies at the east end of
``u_bank2``'s face. Those two banks stand either side of the north gap
(x 1,249 to 1,310 um), and the register port's 83 pins, both clocks and
both resets sit on the north edge above it (x 1,224 to 1,342 um), so the
register file and what it feeds are drawn to the gap's mouth. Besides the
banks' own port-0 flops (8,700 um2 in both revisions), the flops in the
strip under the two banks are mostly ``u_regs`` (``blocks``, ``bursts``,
``rdata_core``, ``cfg_noise``) and the weight unit's divider
(``div_m_q``, ``div_rem_q``, ``noise_q``): 3,200 um2 of flops not on a
macro net and 11,400 um2 of logic on D4, against 6,900 and 15,100 um2 on
FD9. The nets in the base's ECO hotspot were ``u_regs.rdata_core`` and
``u_regs.bursts``, and FD9's overflowed gcells list ``u_regs.bursts`` and
``cfg_noise`` nets among their sources. Many of those gcells lie over the
macro's edge (y 950 to 1,035 um), where the capacity is 0. The routability-driven placement relieved these
strips by inflating cells over the whole band, which cost the
multipliers their compactness.

FD10, the face strips
---------------------

The place stage can now put a partial blockage over the strip along each
macro's band face during global placement (``PLACE_FACE_DENSITY``, a
fraction of the free area; removed again before legalization). A test
placement of FD9's power-grid database without timing, with one strip
under ``u_bank2`` at 20%, placed the strip's 50 um bins to 0.06 to 0.12
against 0.42 to 0.50 without it, so the global placer reads the blockage's
maximum density. FD10 is FD9 with ``PLACE_FACE_DENSITY=0.7``, which sets
the strips' target to 0.39 against the band's 0.55; FD9's densest strips
ended about 1.5 times over the band's target.

=====================  ===========  ===========  ===========  =============  ==========
FD10 stage             WNS (ns)     TNS (ns)     hold (ns)    utilization    overflow
=====================  ===========  ===========  ===========  =============  ==========
placement              -2.80        --           --           --             --
clock tree, repaired   -0.25        -0.96        --           49.15%         --
global route           -1.65        -615.9       +0.04        --             0
after repair           -0.90        -250.8       +0.09        --             0
=====================  ===========  ===========  ===========  =============  ==========

The strips placed to 0.70 and 0.75 under ``u_bank2`` and ``u_bank3``
(0.34 to 0.49 at the other faces), and the global route after repair had
no overflow, at the best setup figure of any layout of the final so far
(FD6 -2.19 ns, FD7 -1.91 ns). The placement estimate read worse than
FD9's and the clock stage ended 1.25 points higher, at 49.15%, outside
the final's band; the clock stage's repair then took setup to -0.25 ns
where FD9's reached -0.48 ns. The worst placed paths were not read by
unit.

The final's make variables are now ``PLACE_FACE_DENSITY=0.7`` without
routability. FD10 passed the route judgement and its detailed route was
started by hand from its global routes (``ROUTE_FROM=global_route``,
eight threads, outside make). It read 110,456 and 105,012 violations in
its first two iterations (FD6: 105,627 in its first) and was stopped in
its third, after about 90 minutes at a low priority beside D4's ECO
round, so that the ECO had the machine; the session could not have
finished it.

D5, the base with the face strips
---------------------------------

The base was built the same way at four threads (``PLACE_FACE_DENSITY=0.7``
on make's command line, commit 4f505c8's flow), to judge the strips on
the base. Its strips under ``u_bank2`` and ``u_bank3`` placed to 0.50 and
0.57 (D4: 0.56 and 0.64), and it ended the clock stage at -0.13 ns and
43.94% (D4: -0.10 ns, 43.67%). Its global route read -1.27 ns with no
overflow (D4: -1.36 ns), but the repair that followed left -1.13 ns
(TNS -83.9 ns) where D4's left -0.66 ns (TNS -72.3 ns), so the base keeps
its placement, and D4 stays the base's layout. The worst paths after
D5's repair were not read.

Picture: ``final_routability_fd10.png`` (``make image-place`` on FD10's
placed database, cell density in 20 um bins). The dark line along the
top of the band is the strip under the faces of ``u_bank2`` and
``u_bank3`` beside the north gap, still the densest place after the cap.
