Mutants of the first passing bench
==================================

``signoff run signoff/fde.toml --only mutants`` on the first RTL that passed
all twelve bench runs (commit c732694) met both bars with seven survivors.
Each survivor was read against the RTL to see whether any legal stimulus at
the ports shows it. Two were caught by new cases, 91 by the malformed sweep
and later 108 by ``slot_reuse`` (see Mutant 108 below). The rest are listed
here with the reason. The design was not changed for any of them.

=====================  ===============  ===============  ==================================
draw (seed 0)          all modules      control logic    run
=====================  ===============  ===============  ==================================
first passing bench    27 of 30 (90%)   16 of 20 (80%)   commit c732694
malformed sweep        27 of 30 (90%)   17 of 20 (85%)   ``make ci`` on commit 040ebd4
slot_reuse             27 of 30 (90%)   18 of 20 (90%)   ``--only mutants`` on commit
                                                         8d5cb8a, ``--out
                                                         build/signoff/mut108-mutants``
bar                    26 of 30         14 of 20
=====================  ===============  ===============  ==================================

=========  ===================================================  ===============================================
survivor   mutant                                               verdict
=========  ===================================================  ===============================================
91         ``f0_done`` at the end of every pass                 caught: the malformed case now drops a waiting
           (``rtl/fde_engine.sv``)                               training job in every issue slot of a pass; a
                                                                 spurious release in the drop's cycle wins the
                                                                 release mux and a later burst hangs
108        ``active_ctx`` follows the waiting training slot     caught by ``test=third_burst,then=slot_reuse``:
           (``rtl/fde_seq.sv``)                                  another context's training job starts in the
                                                                 slot that the weight unit has freed with its
                                                                 last read, 20 cycles before its last write,
                                                                 the weights are marked ready for that context,
                                                                 and the first burst's block 1 is held until
                                                                 the watchdog stops the run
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
the figures of the second row. Other seeds have not been run.

Mutant 108
----------

The mutant loads ``active_ctx`` from the slot that the weight unit waits
for in every cycle without a weight start, instead of at the start only. The
two differ only when that slot is taken by a job of the other context while
the unit is still writing. A training job's slot is freed when the weight
unit has read the last bin, and the last weight is written 20 cycles later,
so such a job must start in those 20 cycles and in that slot. No earlier
case reached that, so the mutant survived.

The ``slot_reuse`` case (*Bench cases*, section Cases) sweeps the second
burst's replay end across that window in 4-cycle steps. The bench plays it
in the ``third_burst`` run after a core reset, since sign-off allows twelve
runs. We applied the mutant's change to a copy of ``rtl/fde_seq.sv`` in a
scratch folder and built both benches as the targets check builds them
(Verilator, one thread):

=========================================  ==============  =================
run                                        RTL             mutant 108
=========================================  ==============  =================
``+test=third_burst``                      pass            pass
``+test=third_burst +then=slot_reuse``     pass, 0.73 s    fail at pair 6
=========================================  ==============  =================

::

  RTL     8960 east symbols checked, 79585 cycles, 0 errors
          BENCH PASS
  mutant  BENCH FAIL at 920077.983 ns: watchdog: no west or east transfer
          for 30000 cycles (west line 10411, east line 2688)

Sign-off gave the same verdicts:

============================================  =========================================
command                                       result
============================================  =========================================
``signoff run signoff/fde.toml --only``       bench 16 of 16 items, lines 97.6%,
``bench,coverage -j 4 --out``                 branches 95.6%, ``rtl_simulation_s``
``build/signoff/mut108-bench``                5.60 (4.75 before)
``signoff run signoff/fde.toml --only``       108 caught by
``mutants -j 4 --out``                        ``test=third_burst,then=slot_reuse``,
``build/signoff/mut108-mutants``              control 18 of 20, all 27 of 30
============================================  =========================================

The case adds about 0.85 s of simulation to every bench pass. It also raises
``bench_max_latency_cycles`` from 660 to 663. The largest latency comes from
a carrier 12 block end that is accepted while the carrier 13 training job
finishes. It stays within the 700-cycle target but, like the 660 before it,
exceeds the 650-cycle bound of *SC-FDE burst demodulator: block
specification*, section Latency, which no run checks.
