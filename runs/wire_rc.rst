Wire values before global routing, and detours after it
=======================================================

Layout D (runs/layout_d.rst) met setup by +0.43 ns on its clock-tree
database in the flow's estimate and missed it by 3.86 ns at global route.
This record finds the main cause of that gap, and the cause of the detour
that its ECO made. The runs below read layout D's own databases (commit
b2fa455) at ss_100C_1v60, four threads each, with scripts outside the
repository; the fixes went into the flow at the commit that adds this
record.

The wire values that the estimates used
---------------------------------------

``set_parasitics`` sourced the fitted layer values of run record
``layer_rc`` (``set_layer_rc -corner ss`` and ``-corner ff``) and then set
the placement wire values with ``set_wire_rc -signal -layers {met2 met3}``
and ``set_wire_rc -clock -layers {met3 met4}``. ``set_wire_rc -layers``
takes each layer's values from the technology LEF, not from
``set_layer_rc -corner``. The global-route estimate and sign-off's
extraction used the fitted values; placement, the clock tree and every
repair before global routing used the LEF's, about a quarter of the fitted
product of resistance and capacitance.

On the clock net from the clock port buffer (``clk_core_port13020``, three
pins, 703 um of half-perimeter):

=====================================  ==================
parasitics                             wire capacitance
=====================================  ==================
estimate, LEF values (the flow)        0.054 pF
estimate, fitted values (new flow)     0.126 pF
sign-off extraction, routed layout D   0.342 pF
=====================================  ==================

Setup of layout D's clock-tree database (``cts.odb``):

=======================================  =========  ===========  ===================
parasitics                               WNS (ns)   TNS (ns)     failing endpoints
=======================================  =========  ===========  ===================
estimate, LEF values (the flow)          +0.43      0.00         0
estimate, fitted values (new flow)       -3.02      -485.9       579 (-2.94 ns run)
global route, flow's adjustments         -3.94      -1,511.7     1,174
=======================================  =========  ===========  ===================

(The 579 endpoints come from a run with the same values typed by hand,
which gave -2.94 ns; the committed file gives -3.02 ns.)

Clock latency of ``clk_core`` at ss, smallest to largest over all sinks:
0.94 to 3.03 ns in the flow's estimate of the clock-tree database, 1.16 to
4.13 ns with the fitted values, and 0.71 to 5.02 ns in sign-off's
extraction of the routed database. Stage by stage, the extracted load of
each clock buffer in the tree was 1.5 to 5 times what the clock stage had
balanced.

Fix: ``scripts/fit_layer_rc.py`` now writes ``set_wire_rc`` for each
corner as well, signals on met3 across and met2 up and clocks on met3
across and met4 up, with the fitted values of those layers, and
``set_parasitics`` no longer calls ``set_wire_rc -layers``.
``flow/lib/layer_rc.tcl`` was generated again by the script from layout D's
routed database (DEF written from ``route.odb``) and its extraction at ss
and ff: 24,833 nets, median error 6.5% (ss) and 5.5% (ff) on capacitance
and 0.3% on resistance. The layer values moved by less than 4% from the
earlier fit. Every stage from synthesis on runs again on the new values.

Not measured: how much of the remaining gap between the fitted estimate
(-3.02 ns) and global route (-3.94 ns) comes from the leaf clock nets. The
flow sets clock layers met3 to met4, yet the global router gave each leaf
net guides on li1, met1 and met2, and layout D's leaf nets are 87% met1 and
met2 (64.8 of 75.4 mm), whose fitted resistance is seven times met3's.

Detours
-------

A net whose routed length is over three times its half-perimeter plus
50 um, and over 200 um, counted with a script on the routed databases of
layout D: 26 of 71,454 nets after the route stage, 38 after the first ECO
round. Most are repair buffers' nets across the band at y 500 to 600 um,
whose guides run down a gap to the south outer channel (y 0 to 36 um) and
back (``net10766``: eight pins, 461 um of half-perimeter, guides down to
y = 0). At the first global route of the clock-tree database the same
count on guides finds 7 such nets with the flow's layer adjustments, and 1
with less or none (-3.94, -3.72 and -3.55 ns), so the detours come with
the repair's buffers and the second global route.

The first ECO round routed ``u_engine.coefficient_diff_q[1][1]``, three
pins within 173 um, over 3,980 um (0.70 pF), and sign-off's extraction
read -3.21 ns where the round had estimated -0.005 ns. Its incremental
global route, repeated on layout D's routed database with the reserve of
the route stage (0.3, 0.2, 0.1, 0.05 on met1 to met4), gave 132 of the
1,000 rerouted nets guides longer than three times their half-perimeter
plus 100 um; with no reserve 118, and the detour of
``coefficient_diff_q[1][1]`` was gone (guides 5,913 um against none over
that limit).

Fixes in ``flow/fde/eco.tcl``:

- the incremental global route has every track that the detailed routes
  leave free (no layer adjustment);
- before its repair, each round lists the signal nets on failing setup
  paths whose extracted wire capacitance is more than 1.5 times their
  half-perimeter plus 100 um would carry at 0.25 fF/um, in
  ``reports/<round>_detours.rpt``, and routes them again with the repaired
  nets. On layout D's routed database the list held five nets (0.33 to
  0.42 pF on 368 to 610 um); on its first round's output it held
  ``coefficient_diff_q[1][1]`` among 13.

Whether the reroute of a listed net comes out shorter is not yet measured;
the next layout's ECO records give the counts.

First layouts on the fitted values
----------------------------------

Both revisions were started from clean clones of commit 6e2fcc0: D2 (base,
eight threads) and FD2 (final, six threads). Utilization after the clock
tree, by ``scripts/utilization.tcl``'s definition, and the stage's own
figures:

======================  ==========  ==========  ==========  ==========
figure                  D           D2          FD          FD2
======================  ==========  ==========  ==========  ==========
placement, worst slack  --          -0.88 ns    --          -2.66 ns
clock tree, WNS         +0.43 ns    0.00 ns     -0.02 ns    -6.52 ns
clock tree, hold        +0.10 ns    +0.09 ns    +0.10 ns    +0.08 ns
utilization             38.42%      44.09%      39.78%      47.71%
buffers of placement    5,608       12,218      6,739       18,957
clock sink buffers      29          1,483       20          1,989
======================  ==========  ==========  ==========  ==========

(D and FD are the LEF-valued runs of runs/layout_d.rst.) With realistic
wires the placement's ``repair_design`` found 4,819 slew violations in the
final's first timing-driven round, against a few hundred before, and the
global placer raised its target density from 0.55 to 0.61 (D2) and 0.63
(FD2) to hold what repair had added. ``scripts/density.tcl`` on the placed
databases: 90th percentile of the band's 50 um bins 0.640 on D2 and 0.681
on FD2 (limit 0.64), against 0.582 on D; the densest bin of FD2 after the
clock tree is 0.98 at (1031, 899) um, just below the port-0 face of
``u_bank2``.

FD2's first global route overflowed on 1,948 edges and read -17.17 ns: in
that corner a ``nor2_1`` 66 um from its one load drove 0.365 pF of global
route, and the clock-tree stage's setup repair had left a chain of 25
``buf_1`` rebuffers on one ``u_weight`` path (-6.52 ns after the tree).
FD2 was stopped there. D2's first global route read -1.99 ns (TNS
-392.6 ns, 26 overflows), against -3.86 ns on D.

The clock stage gave 1,454 of D2's sinks their own ``clkbuf_2``, because
its 0.15 ns limit on a sink's estimated slew was set while the estimate
used the LEF's values. From commit 10eb657 the limit is 0.20 ns at ss: the
kit's ``clkbuf_16`` tables give 0.65 times the ss transition at tt (0.181
and 0.118 ns into 0.1 pF), so 0.20 ns at ss is about 130 ps at tt, under
sign-off's 150 ps. From commit 8aca040 the final revision is placed
routability-driven; the base is not.
