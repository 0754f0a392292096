Mutants of the first passing bench
==================================

``signoff run signoff/fde.toml --only mutants`` on the first RTL that passed
all twelve bench runs (commit c732694) met both bars with seven survivors.
Each survivor was read against the RTL to see whether any legal stimulus at
the ports shows it. One was caught by a new case and the rest are listed
here with the reason. The design was not changed for any of them.

=================  ===================  ===================
draw (seed 0)      all modules          control logic
=================  ===================  ===================
before             27 of 30 (90%)       16 of 20 (80%)
after              27 of 30 (90%)       17 of 20 (85%)
bar                26 of 30             14 of 20
=================  ===================  ===================

=========  ===================================================  ===============================================
survivor   mutant                                               verdict
=========  ===================================================  ===============================================
91         ``f0_done`` at the end of every pass                 caught: the malformed case now drops a waiting
           (``rtl/fde_engine.sv``)                               training job in every issue slot of a pass; a
                                                                 spurious release in the drop's cycle wins the
                                                                 release mux and a later burst hangs
108        ``active_ctx`` follows the waiting training slot     reachable, no test yet: it shows only when
           (``rtl/fde_seq.sv``)                                  another context's training job finishes in the
                                                                 20 cycles between the weight unit's last read
                                                                 and last write, with the first burst not yet
                                                                 holding its block 1 last sample
95         the phase rotator's first valid stage never reset    unreachable: the stage before it is reset, and
                                                                 every legal core reset spans at least six
                                                                 clk_core edges, so the first edge loads 0
17         ``theta_last_q`` never reset                         unreachable: read only for a burst's later
                                                                 blocks, after its block 1 has written it
20         ``pending_ctx_q`` never reset                        unreachable: used only while ``pending_q`` is
                                                                 set, and every start that sets it loads it
111        ``entry_delta`` written every cycle                  unreachable: only the entry at the push
                                                                 pointer changes, and at most three blocks are
                                                                 queued, so the entry being drained is never it
10         test mode inverted in the register-reset copy in     unreachable in functional mode: the request
           clk_core (``rtl/fde_reset_sync.sv``)                  cannot reach the core before the clk_reg side
                                                                 leaves reset two clk_reg edges later; capture
                                                                 mode is not simulated by the bench
=========  ===================================================  ===============================================

The CI run of commit 040ebd4 (``make ci``) drew the same mutants and gave
the same figures. Other seeds have not been run.
