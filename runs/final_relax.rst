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

The deepest cone
----------------

ABC's own figures (``&nf -v``, in a copy of the flow outside the
repository) show where the two targets part. Its best mapped delay, which
``-R`` then relaxes, was 6,634 for the base and 8,515 for the final. Yosys's
``ltp -noff`` on the generic gates ahead of ABC found the final's longest
path at 54 levels against the base's 36 (``u_input.ready_next``)::

    Longest topological path in fde (length=54):
        0: \u_phase.u_noise.residual_q[10]
       11: \u_phase.u_noise.floored[0]
       12: $procmux$482_Y[0]
       ...
       54: \u_phase.u_noise.reciprocal[5]
       ff: \u_phase.u_noise.table_q[5]

That cone is the noise unit's reciprocal lookup: the residual floored, its
bit length found by a priority loop over 33 bits, which maps to a chain of
33 muxes, the shift that normalises it, and the table, all in one cycle.
The unit's two other bit-length searches (the magnitude and the gain
product) were written the same way over 23 and 18 bits.

The fix is in the final's patch (1ac38f3) and leaves the arithmetic as it
was. The three searches find the leading one by a prefix OR in five levels
and encode it with OR trees, and the floored residual is held at step 8 and
looked up at step 9, which the gain product reaches at the earliest eleven
cycles later. The check that the gain product never meets a residual step
now covers steps 1 to 9.

=================================  ==========  ==========  ===========  ===========  ============
netlist                            ltp levels  &nf best    ABC delay    ABC area     synth cells
=================================  ==========  ==========  ===========  ===========  ============
base (the flow)                    36          6,634       7,992 ps     354,496 um2  63,479
final before 1ac38f3               54          8,515       9,671 ps     351,437 um2  62,296
final at 1ac38f3                   37          6,616       8,111 ps     379,675 um2  69,571
=================================  ==========  ==========  ===========  ===========  ============

The synthesized cell area of the final is now 536,184 um2 against the
base's 499,326 um2 (7.4% more, where it was 1.5%), which is what the drop's
logic should cost. The final's RTL checks of the sign-off command (design,
bench, coverage and mutants on ``signoff/fde_final.toml``) passed on the
patched RTL, at 642.8 cycles a block and 626 cycles of latency (run in a
clone of 1ac38f3, ``--only design,bench,coverage,mutants``). The mutants'
four survivors in the final's draw (11, 18, 21 and 95) are the base's
unreachable ones of runs/mutants.rst: the test-mode inversion in the
register-reset copy, ``theta_last_q`` and ``pending_ctx_q`` never reset, and
the rotator's first valid stage never reset. Its layout is run FD7
(runs/runs.rst).
