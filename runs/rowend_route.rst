Route stage on the placement with cleared row ends
==================================================

With the row ends cleared (commit 8d782b5), ``make route`` ran in the
working build on eight threads, at low priority beside the sign-off run of
the first route. The placement moved 18,779 cells off the channels and row
ends. The clock stage came out at +0.96 ns setup and +0.10 ns hold after
repair (187 hold buffers, utilization 40.34%).

Global routing after the tree::

   met3            310803        123852           39.85%             1 /  0 /  9
   met4            211646         40702           19.23%             1 /  1 /  3
   Total          1252900        493777           39.41%             2 /  2 / 25
   global route           setup WNS   0.254 TNS     0.000  hold WNS   0.074
   after repair           setup WNS  -0.996 TNS    -8.675  hold WNS   0.078
   global route overflow after repair: 16
   Error: route.tcl, 88 global route: overflow 16, setup -0.996 ns, hold 0.078 ns

Setup at global-route parasitics is positive before repair, against -7.45
ns on the first route's placement. The overflow (25, then 16) lies over the
outer edge of ``u_wgt1`` again (x = 2,000 to 2,500 um, y = 1,200 to 1,300
um), as in the first route. The repair on global routes left setup 1.25 ns
worse than it found it, so the repair itself (its hold buffers or the
legalization that follows) moved cells onto critical paths; that is not yet
read from the paths. The stage stopped at its judgement, and its
global-route database is saved for a resume.

==========================  ================  ================
item                        first route       row ends cleared
==========================  ================  ================
overflow after the tree     55                25
WNS at global route         -7.45 ns          +0.25 ns
WNS after repair            -3.47 ns          -1.00 ns
overflow after repair       54                16
==========================  ================  ================
