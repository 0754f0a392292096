Final revision: slower logic from synthesis
===========================================

The final revision's layouts miss setup by more than the base's, mostly in
logic that the LLR patch does not change (run record ``final_layout``). We
found that the difference is already in the synthesized netlist, before
placement. The runs below used the netlists of commit a0f56e4 (base 54,458
cells, 482,789 um2; final 58,748 cells, 507,344 um2) and their placed
databases after the clock tree.

Netlists
--------

OpenSTA on each synthesized netlist at ss_100C_1v60 with the ``func``
constraints, ideal clocks and no wires, counting ``clk_core`` endpoints:

==================================  ======  =======
                                    base    final
==================================  ======  =======
endpoints with slack under 0        45      20
endpoints with slack under 0.5 ns   45      265
endpoints with slack under 1 ns     78      628
==================================  ======  =======

Every base endpoint under 0.5 ns is a register-port endpoint (``ref_wr_data``,
``u_regs.ref_wr_addr``), which the tree and repair serve. The final's lie in
the datapath: ``u_engine.weight_q`` 60, the complex multipliers 56,
``u_input.u_offset`` 45, the weight unit's divider 35, ``u_phase.u_rot`` 21,
the butterfly 14, and only 10 in the new LLR and noise logic.

After the clock tree, with placement parasitics, the base had 5 endpoints
within 0.3 ns of zero slack and the final 275. The same endpoint,
``u_input.u_offset.angle_q[0][13]``, met by 0.807 ns in the base and missed
by 0.581 ns in the final. Its carry runs through eight ``maj3_2`` cells of
about 0.7 ns each in the final, against five with carry-lookahead cells
between them in the base.

ABC's view
----------

With ``stime -p`` added to the mapping script:

=================================  ============  ======================
                                   base          final
=================================  ============  ======================
delay after ``&nf``                37,228 ps     41,781 ps
delay after buffering and sizing   8,903 ps      10,381 ps
critical path after sizing         ``u_input``   ``u_engine.g_cmul[3]``
=================================  ============  ======================

The delay that ``&nf`` maps to comes from unbuffered high-fanout nodes (a
flop output with 295 loads, an ``xor2_1`` with 143), so its area recovery
treats nearly all of the datapath as non-critical. The buffering and sizing
after it then start from wherever the mapping fell. In the base that left
the datapath clear of the period; in the final it left the complex
multiplier at 10.38 ns and many cones close to it. We read this as the
cause. It was not shown by a mapping that sees buffered fanout.

Tried
-----

=====================================================  ==================================
change                                                 result
=====================================================  ==================================
``&nf -D 9000`` and ``-D 10000``                       netlists identical to the default
``set_driving_cell`` buf_4 or buf_8 in abc.constr      same ``&nf`` mapping; final 10,206
                                                       and 10,170 ps after sizing
``&nf -p``                                             base 8,903 ps, 474,945 um2; final
                                                       10,450 ps, 506,210 um2, 288
                                                       endpoints under 0.5 ns
=====================================================  ==================================

None of these closes the gap, and each would change the base's netlist as
well. The base's run of this session (run record ``outline_c``) keeps the
flow's script, so the final keeps it too, and its layout carries the miss.

Next
----

A mapping step that works on a netlist whose high-fanout nets are already
buffered, so that ``&nf``'s delay comes from the datapath, for both
revisions. It changes the base's netlist, so it waits for a new base run.

The cause turned out to be another: the genlib that ``&nf`` maps on gives
every cell a delay of 1.00. Run record ``abc_delay_model`` finds it and
gives the fix that the flow took.
