Reset domains of the register port
==================================

Before the register port's resets became synchronous qualifiers, each
domain's reset pin cleared flops of the other domain asynchronously.
``rst_reg_n`` cleared ``u_regs.u_reg_seen``, a reset synchronizer on
``clk_core``, and through ``req_rst_n`` the core's request synchronizer
``u_regs.u_req_sync``. ``rst_core_n`` cleared ``u_regs.u_core_seen`` on
``clk_reg`` and through ``ack_rst_n`` the acknowledge synchronizer
``u_regs.u_ack_sync``. Such a reset falls at any moment of the other clock's
cycle, so the flops of one access could take different verdicts. A
zero-delay simulation never shows that, so we added a structural check.

Check
-----

``scripts/reset_domains.py`` reads the RTL that ``design.json`` lists with
Yosys (read_slang, the kit's Liberty cells and the SRAM ports as black boxes),
flattens it and reads the JSON netlist. It gives each flop with an
asynchronous clear or set the clock port that its clock pin traces back to
through buffers and the kit's clock gate. It then traces the flop's reset
back through combinational logic. The only sources allowed are the flops of
that domain's own ``fde_reset_sync``, and that synchronizer's own reset pin
(``rst_core_n`` for ``clk_core``, ``rst_reg_n`` for ``clk_reg``) or
``test_mode`` through its bypass mux. The synchronizer's own flops may be
cleared by that pin directly. The check fails when a flop breaks the rule,
when a clock does not trace back to a clock port, when a domain lacks
exactly one such synchronizer, and when Yosys, the kit, a source file or the
netlist is missing or unreadable. It takes about a second. ``make ci`` runs
it after the four-state check, and ``make signoff`` runs it on each revision.

Results
-------

On a copy under ``build/checks/old_resets/`` with ``rtl/fde_regs.sv`` and
``rtl/fde.sv`` from the commit before the change, the check failed and exited
with 1::

   u_regs.u_ack_sync.stage1_q (clk_reg, 1 bit): reset from flop u_regs.u_core_seen.stage2_q, port rst_core_n through the bypass of u_regs.u_core_seen, port test_mode through the bypass of u_regs.u_core_seen
   u_regs.u_core_seen.stage1_q (clk_reg, 1 bit): reset from port rst_core_n
   u_regs.u_reg_seen.stage1_q (clk_core, 1 bit): reset from port rst_reg_n
   u_regs.u_req_sync.stage1_q (clk_core, 1 bit): reset from flop u_regs.u_reg_seen.stage2_q, port rst_reg_n through the bypass of u_regs.u_reg_seen, port test_mode through the bypass of u_regs.u_reg_seen
   flops reset from outside their own domain's reset synchronizer: 8 of 245
   RESET DOMAINS FAIL

The second stage of each of the four synchronizers was reported in the same
way. On the present RTL, and on the final revision's sources from
``make final-src`` with ``eco/final/design.json``, it passed::

   clk_core: 589 flop bits with an asynchronous clear or set, reset synchronizer u_core_reset
   clk_reg: 9 flop bits with an asynchronous clear or set, reset synchronizer u_reg_reset
   RESET DOMAINS PASS

===============================  ================  ========  ========  =======
sources                          clk_core bits     clk_reg   failing   verdict
===============================  ================  ========  ========  =======
before the change                591               9         8 flops   FAIL
base, present RTL                589               9         0         PASS
final revision                   669               9         0         PASS
===============================  ================  ========  ========  =======

The bad inputs below each gave ``RESET DOMAINS FAIL`` and exit 1.

=========================================  ==========================================================
input                                      what the script printed
=========================================  ==========================================================
no ``yosys`` on the path                   ``yosys is not installed``
``PDK_ROOT`` empty                         ``PDK_ROOT is not set``
a missing design file                      ``cannot read the top, files and macros of ...``
a missing source file                      ``rtl/missing.sv does not exist``
a truncated source file                    ``yosys could not elaborate fde, see ...``
a netlist cut at 100 kB                    ``cannot read the netlist ...: Expecting value: ...``
a top with no asynchronous flop            ``no flop with an asynchronous clear or set in ...``
a flop cleared by ``rst_core_n`` directly  ``q (clk_core, 1 bit): reset from port rst_core_n``
a flop on a clock gated by data            ``p (1 bit): clock does not trace back to clk_core or clk_reg``
a clock-gated ``clk_core`` flop cleared    ``q (clk_core, 1 bit): reset from flop u_reg_reset.stage2_q, ...``
by the ``clk_reg`` synchronizer
no reset synchronizer                      ``0 reset synchronizers on clk_core are cleared by rst_core_n alone, expected one``
=========================================  ==========================================================

The small tops were written for these runs under ``build/checks/bad_resets/``
and are not kept. In the same top, a flop behind the kit's clock gate and
cleared by the ``clk_core`` synchronizer passed.

Not checked
-----------

* The check reads the RTL, not the synthesized or final netlist, where the
  synchronizers become kit cells. The netlists are left to the sign-off
  command's crossing check.
* Memories have no reset and are not traced.
* Neither ``make ci`` nor ``make signoff`` has been run with the check in
  it. The script was run by hand.
