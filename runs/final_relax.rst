The final's netlist against the base's at the same delay relaxation
===================================================================

The final revision placed 2 to 3 ns worse than the base on every layout
since the fitted wire values (runs/layout_d2.rst), over units that the drop
does not touch. This record compares the two synthesized netlists of
commit 6f0d0b7, which differ only in the final's patch, and reads ABC's
own report of its critical path (``stime -p`` in place of ``stime``, in a
copy of the flow outside the repository).

ABC maps both revisions with ``&nf -R 40``: 40% above the best delay that
it finds for the whole design, which it then spends on area. The target is
relative, so one cone that maps deeper in one revision slows every other
cone of that revision as well.

==============================  ==========  ===========  ====================================================
netlist                         ABC delay   ABC area     ABC's critical path
==============================  ==========  ===========  ====================================================
base, ``-R 40`` (the flow)      7,992 ps    354,496 um2  ``u_input.u_offset.u_rot`` stage 6 to 7, 22 cells
final, ``-R 40`` (the flow)     9,671 ps    351,437 um2  not read
final, ``-R 0``                 7,998 ps    432,760 um2  ``u_engine.g_cmul[2]`` product, 16 cells
==============================  ==========  ===========  ====================================================

At ``-R 40`` the final's netlist is smaller than the base's, although its
RTL has about 8% more logic, and 21% slower. Mapped for delay alone, its
deepest cone is a complex multiplier of the engine at 7,998 ps, which is
the delay that the base reaches after its own 40% relaxation. The RTL of
that multiplier is the same in both revisions, so the difference lies in
how the structural choices (``&dch``) come out for the whole of each
design; that was not traced further.

On the placed final of layout FD6 (commit 4cd377f), 357 endpoints were
below -0.5 ns in the placement estimate: 41 in ``u_input.u_offset``, 126 in
the four ``g_cmul`` units, 39 in ``u_phase`` (``u_noise`` 19, ``u_rot`` 15,
``u_vec`` 5), 14 in the butterfly, and the rest in ``u_weight``.

Earlier, layout FD5 mapped the final at ``-R 20``, with 32 endpoints within
1 ns of the period at ideal clocks against the base's 31 and 5.4% more
area, and reached -4.19 ns after the clock tree at 52.08% (runs/layout_d2.rst).
A relaxation that brings the final's delay to the base's costs area that
the outline does not have (``-R 0``: 22% more than ``-R 40``).

Not done: a structural mapping of the multipliers that does not depend on
the rest of the design (for example, a separate synthesis of the engine),
which would let both revisions share one target.
