RTL check: register names after synthesis
=========================================

The ``rtl`` check of the first routed layout (runs/route_first.rst) found
859 RTL registers without a partner, 1,202 netlist registers found only in
the final netlist, 26 registers whose next state differed, 98 unmatched
SRAM inputs and 484 undecided points. ``equiv`` (final netlist against
synthesis) and the gate-level bench passed. The synthesized netlist of that
run gave the same list, line for line, so the back end added nothing.

Cause
-----

Yosys's ``memory`` pass treats an unpacked array of registers as a memory.
``memory_share`` joined the write ports of neighbouring words into one wide
port, so ``memory_map`` named one register for a group of words, and word 1
bit 0 of ``logic [1:0] landing_entry_q [3]`` became
``u_phase.landing_entry_q[0][2]``. The same happened to the CORDIC stage
registers (``x_q``, ``y_q``, ``r_q``, ``tag_q``) and the weight divider
(``div_q_q``, ``div_nhi_q``, ``div_m_q``, ``div_rem_q``). The check reads the
RTL without that widening, so those registers found no partner. Separately,
``memory_dff`` merged the address register of the phase tracker's unique-word
tables (``tap_index_q``) into the read port, which put a register after the
table (``u_phase.uw_i_negative``) that the RTL does not have.

The 26 registers that differed sat next to these orphans, where the check
pairs small groups of registers as recoded state machines. The values
themselves were equal: ``landing_entry_q[0][0]`` takes ``drain_entry[0]`` on
both sides. Registers named after a top-level net (``bank_rdata``) pair by
their alias names and were unmatched only because their inputs were.

Fix
---

Synthesis runs Yosys's coarse steps itself, with ``memory -nomap -nowiden
-nordff`` in place of the plain ``memory -nomap``, and the rest of ``synth``
as before. In ``flow/fde/synth.tcl`` the ``synth`` line becomes::

   set synth_args [list -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v]
   synth {*}$synth_args -run begin:coarse
   yosys proc
   check
   flatten
   opt_expr
   opt_clean
   check
   opt -nodffe -nosdff
   fsm
   opt
   wreduce
   peepopt
   opt_clean
   booth
   alumacc
   share
   opt
   memory -nomap -nowiden -nordff
   opt_clean
   synth {*}$synth_args -run fine:

These are Yosys 0.69's own coarse steps for these options, with only the
``memory`` flags added (``proc`` is called through ``yosys`` because Tcl has
a ``proc`` of its own). One register remains without a partner: bit 8 of the
reference-spectrum write address (``u_regs.ref_wr_addr[8]``) has no reset and
only ever loads 1, so ``opt_dff`` ties it to 1. It is listed under
``[[retimed]]`` in the sign-off configuration, so what it feeds rests on the
random runs.

Results
-------

Each row is ``signoff run --only rtl`` on a synthesized netlist, linked into
a database without placement, with the configuration's files pointed at it.

==================================  =========  =======  ========  =========  ======
netlist                             unmatched  differs  one side  undecided  macros
==================================  =========  =======  ========  =========  ======
before (same as the routed layout)  859        26       1,202     484        98
``-nowiden``                        44         0        2         803        0
``-nowiden -nordff``                2          0        1         763        0
same, with ``[[retimed]]``          0          0        0         765        0
==================================  =========  =======  ========  =========  ======

The last run ended ``PASS rtl`` in 189 seconds, with 765 of 19,741 compare
points resting on 20,000 random cycles. Those points are the
multipliers of the engine, the CORDIC rotators and the weight unit's
products and divider. Synthesis gives 95,226 cells and 570,027 um2 against
95,699 cells and 569,958 um2 before, with 6,271 flops for 6,274 (the copies of
the table address register are gone).

Not in the flow yet
-------------------

The change was committed (133b61e) and taken out again before landing.
``.ci/run`` on a clean clone of that commit failed the floorplan check::

   FAIL port_flops: e_i[3] flop e_i\[3\]$_DFFE_PP_ is 104.0 um away
   floorplan check: 1 failed

The flop serves e_i[3] and, on its load enable, e_ready, so the placement
step moves it to the centre of both pins. With the new netlist the
legalizer then pushed it 65 um south, out of a crowded east end. The
synthesis change waits for a placement step that keeps every east flop
within the limit. Not run: the ``rtl`` check on a routed layout.
