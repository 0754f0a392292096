SC-FDE burst demodulator: design review
=======================================

The plan was reviewed before design work by readers who had no part in it
and had only the requirements and the plan. Each row gives a failing case
that they worked through, its severity, the fix now in the specification
and the test or run that covers it. Rows D1 to D10 come from the first
review of the plan, rows P1 to P4 from a second review of the plan, and
rows S1 onwards from a review of the specification itself. A cover that
does not exist yet, or does not pass yet, says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - cover
   * - D1
     - A burst's first data block waits for the estimate, the replay, the
       training job and the weights, about 1,300 cycles, and its latency
       then exceeds 700.
     - serious
     - The west port holds back a data block's last sample until the block
       can start, so the latency bound holds for every block. The
       preamble wait becomes a first-block delay with its own bound of
       2,200 cycles.
     - bench ``test=first_block`` (``FIGURE first_block_cycles``) and
       ``test=latency``
   * - D2
     - A lone block pays the per-pass turnaround and the previous block's
       drain, 692 cycles in the base and over 700 with the final drop.
     - serious
     - Passes run back to back in an order in which every operand is
       written at least 16 slots before it is read (turnaround up to 15).
       Latency bound 650.
     - engine assertion (no read of a word with a write in flight);
       bench ``test=latency``
   * - D3
     - With two job slots and first-come admission, a new burst's data
       blocks take both slots ahead of its smoothing and the block
       deadlocks.
     - serious
     - One job at a time. Data blocks are held at the west port until they
       can start, so they never queue ahead of a training job.
     - bench ``test=back_to_back``
   * - D4
     - A core reset during a register access lets ``r_ack`` rise with
       reset data, or loses the request.
     - serious
     - The ``clk_reg`` side's acknowledge copy is cleared by the core reset
       and ``r_ack`` cannot rise while the core is in reset. An access not
       yet acknowledged is performed after the reset.
     - bench ``test=reset_core``
   * - D5
     - Two macro rows at 2:1 and 43.5% leave 16 um gaps for about 60
       signals each.
     - serious
     - The core width is set by gap demand, and the aspect is stretched
       before the banks are turned. The choice is made on a placement and
       global-route trial.
     - floorplan trial in runs/, derivation in the floorplan document
   * - D6
     - An outline sized from synthesized area measures 52 to 56% after
       routing.
     - serious
     - The outline is estimated from the scan-inserted area times the
       growth to routing and frozen from the first routed run.
     - utilization script on the first routed run (not yet run)
   * - D7
     - Short bursts cannot hold one block per 650 cycles, since the
       per-burst work is 832 cycles.
     - moderate
     - The specification tabulates cycles per block against burst length;
       the target holds from 11 data blocks.
     - bench ``test=workload`` and ``test=short_burst``
   * - D8
     - A host rewriting the single reference spectrum during traffic mixes
       old and new bins in a burst's estimate.
     - moderate
     - Two copies; each burst takes the active copy at its first sample.
     - bench ``test=registers``
   * - D9
     - A scan shift through a reset synchronizer resets the domain.
     - moderate
     - In ``test_mode`` each synchronizer passes its reset pin through.
     - scan shift simulation (not yet written); sign-off in ``capture`` and
       ``shift``
   * - D10
     - With two bursts open, a third burst's first sample blocks the port
       and neither open burst can end.
     - moderate
     - A first sample while two bursts are open is accepted and dropped,
       and ``STATUS.overflow`` is set.
     - bench ``test=third_burst``
   * - P1
     - A context released at the last block's weighted pass is reused by a
       new burst while that block still drains, and its symbols leave with
       the new burst's tag or phase.
     - serious
     - Carrier, tag, first and last flags travel with the bank slot, and
       the phase tracker takes ``theta_prev = 0`` from the block's own first
       flag. The context is free at the burst's last sample; its weights
       and buffers are protected by the job order.
     - bench ``test=back_to_back`` and ``test=workload``
   * - P2
     - The host makes copy 1 active and reloads copy 0 while an open burst
       that took copy 0 has not yet read it.
     - serious
     - A copy is busy from the first sample of a burst that took it until
       that burst's forward pass 3 has read it. Writes to a busy copy are
       refused and flagged, and the busy state is in ``STATUS``.
     - bench ``test=registers``
   * - P3
     - The first five blocks of a lone burst exceed 700 cycles, and a
       latency figure that omits them passes.
     - serious
     - The west hold rule of D1 applies to every data block, and the
       latency run measures every block of a lone burst.
     - bench ``test=latency``
   * - P4
     - The sample at which a later frequency estimate takes effect depends
       on engine timing, so equal inputs give different symbols.
     - moderate
     - Each estimate takes effect 32 samples after its UW ends, with an
       interlock on ``w_ready`` if it is not ready.
     - reference model and every bench run (bit-exact comparison)
