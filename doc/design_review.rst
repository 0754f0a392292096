SC-FDE burst demodulator: design review
=======================================

The plan was reviewed before design work by readers who had no part in it
and had only the requirements and the plan. Each row gives a failing case
that they worked through, its severity, the fix now in the specification
and the test or run that covers it. Rows D1 to D10 come from the first
review of the plan, rows P1 to P4 from a second review of the plan, and
rows S1 onwards from a review of the specification itself, and rows F1 to
F9 from a review of the floorplan with port 0 at the band, by a reader who
had only the requirements and the floorplan note. That review ran beside
the synthesis and placement of the floorplan's first full run, and before
its routing. Rows O1 to O6 come from a review of the outline derived again
at 500 rows, by a reader with the same two documents, which ran beside the
first run in that outline (run record ``outline_c``). Rows R1 to R9 come
from a review of the register port's synchronized reset crossing and of
the SRAM input drivers, by a reader with the requirements and the
specification, interface and floorplan notes. A cover that does not exist
yet, or does not pass yet, says so.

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
       Latency bound 650, restated as 687 in S17.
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
     - The ``clk_reg`` side sees the core reset through its own
       synchronizer and takes no new access meanwhile. ``r_ack`` rises
       during a core reset only for an access that the core had finished
       before it, and an access not finished is performed once after the
       reset.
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
       growth to routing and derived again from a routed run. The first
       estimate came out at 50.85% on layout B with fitted wire values; the
       500-row outline derived from it routed at 43.17%.
     - ``scripts/utilization.tcl`` on layout C (run record ``outline_c``)
   * - D7
     - Short bursts cannot hold one block per 650 cycles, since the
       per-burst work is 832 cycles.
     - moderate
     - The specification tabulates cycles per block against burst length;
       the target holds from 15 data blocks (see S15).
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
   * - S1
     - An access acknowledged just before a core reset sees ``r_ack`` fall
       while ``r_req`` is still high, and runs again after the reset.
     - serious
     - The ``clk_reg`` side keeps the access done until ``r_req`` falls and
       withdraws the request at the edge at which it raises ``r_ack``;
       ``r_ack`` stays high through a core reset.
     - bench ``test=reset_core``
   * - S2
     - The throughput table counted engine time only; one carrier with
       back-to-back bursts of 11 blocks leaves the engine idle in its own
       replay and weights and gives about 674 cycles a block.
     - serious
     - The table is restated from measured costs (see S15).
     - bench ``test=short_burst`` (two carriers, 15 blocks since S15) and
       ``test=workload``
   * - S3
     - With no stated priority, a replay could take the input buffer from a
       data job's first pass and push its latency to about 900.
     - moderate
     - Fixed grant order for each shared memory; no replay starts while a
       job waits.
     - bench ``test=latency`` and ``test=workload``
   * - S4
     - A registered ``w_ready`` with a registered ``w_valid`` cannot know
       whether the sample before was taken, so the exact list cannot be
       built.
     - moderate
     - ``w_ready`` looks one sample ahead and may fall one sample early.
     - every bench run (latency bound, no sample lost)
   * - S5
     - A registered ``e_ready`` cannot drive a valid/ready output correctly.
     - moderate
     - ``e_ready`` drives only the load enables of the output register and
       its skid register.
     - bench ``test=backpressure``
   * - S6
     - A first sample on an open carrier while two bursts are open had two
       outcomes (overflow or abort).
     - moderate
     - The abort applies, and the new burst opens in the freed context.
     - bench ``test=malformed``
   * - S7
     - At unit channel gain the smoothed estimate's main tap reaches 32768
       and clips, so every weight of the burst is wrong by the clip.
     - moderate
     - Reference scaled to ``2^25 / Y`` (unit channel ``H = 1024``) and the
       weight shift moved by one, which keeps unit weight at 16384 and gives
       6 dB of headroom.
     - model checks; bench ``test=first_block`` (bursts at -6 to +6 dB)
   * - S8
     - The reference word for "bin n" could be read at the bin's digits or
       the position's, which differ for 240 of 256 bins.
     - moderate
     - The word for position ``n`` holds bin ``K``, the digit reverse of
       ``n``.
     - every bench run (bit-exact comparison)
   * - S9
     - The sentence that data blocks never wait behind a training job
       contradicted the hold rule.
     - minor
     - Sentence replaced by the order that the hold rule gives.
     - specification text only
   * - S10
     - A ``REF_DATA`` write interrupted by a core reset can leave its bin in
       the now active copy.
     - minor
     - Memory writes survive a reset; the host reloads both copies after a
       reset that interrupted a reference load.
     - specification text only; not tested
   * - S11
     - The commit edge is uncertain by one ``clk_core`` cycle, so the
       ``rst_reg_n`` outcome rule could not be exact.
     - minor
     - The rule is counted from the sampling edge: a write takes effect if
       the reset asserts after the second ``clk_core`` edge after it, none
       if before the first, and either between them, always whole.
     - bench ``test=reset_reg``
   * - S12
     - A register write and an event at the same edge had no stated order.
     - minor
     - The event sees the value from before the write.
     - specification text only; not tested
   * - S13
     - ``w_last`` on sample 287 could leave ``w_ready`` low for a replay that
       never comes.
     - minor
     - An aborted burst has no estimate and no replay.
     - bench ``test=malformed``
   * - S14
     - ``BURSTS`` did not say whether dropped or aborted bursts count.
     - minor
     - Opened bursts count, aborted ones too; overflow drops do not.
     - bench ``test=malformed`` and ``test=registers``
   * - S15
     - Found by the bench, not by reading: two carriers that change bursts
       together, with bursts of 11 data blocks, gave 674.6 cycles a block
       against 650. Both carriers' preamble work falls in the same window,
       so neither covers the other's, and each burst change costs about
       1,125 cycles a burst instead of 832.
     - moderate
     - The throughput table is restated from the measured cost for aligned
       carriers, and the shortest burst that holds the target is 15 data
       blocks. The sustained workload (16 blocks, 642.8) is unchanged.
     - bench ``test=short_burst`` at 15 blocks; the 11-block measurement is
       kept in the run records
   * - S16
     - Found by global routing, not by reading: about 190 nets cross the
       north macro row and 130 the south row (port-0 nets, scan links,
       clock and high-fanout trees, and a write-data flop that synthesis
       shared between two wrappers), against gaps sized for about 60
       signals each. Global routing overflows over the macros (5,433 to
       17,389 gcells).
     - serious
     - Mostly fixed in the floorplan and placement. The gaps are 80.96 um.
       Every cell in the outer channels (beside every macro) that is not on
       a macro net is placed again in the band before scan stitching, so no
       chain runs through them. The south face follows the gcell rule of
       the north face. Logic in the 37 um row ends detoured around the
       macros (-3.47 ns setup at global-route parasitics after repair in
       the first route), so the row ends are cleared too. The congestion
       trial of the placed block then routes with no overflow and no setup
       miss. The route stage on it leaves 13 to 21 overflows over the outer
       edge of ``u_wgt1`` after repair. The 2 kbyte macro is 416.54 um
       tall, so with its band face on the gcell rule its outer face sits
       3.34 um above a gcell line (runs/route_repair_groute.rst). Open.
     - runs/gap81_congestion.rst (three trials); runs/route_first.rst
   * - S17
     - Found by the bench, not by reading: the latency table gave a bound of
       650, but blocks took 660 in the ``back_to_back`` and ``registers``
       runs and 663 in the ``third_burst`` run (``slot_reuse`` pairs 0 and
       1). Each was accepted in the last 16 slots of another burst's
       training job. That burst's weight unit then ran beside the data job,
       and its reads and writes held back forward pass 3 by 89 cycles,
       against the 56 drain reads that the table counted. The table also
       left out host reference writes in forward pass 3 (2 of the 663).
     - moderate
     - The table counts the larger of the drain and another burst's weights
       (89), and up to 4 host reference writes. The bound is 687, 13 below
       the target, and the table gives the largest measured figure of each
       step beside its bound.
     - bench ``test=back_to_back`` and ``test=third_burst`` with
       ``then=slot_reuse`` (``FIGURE latency_cycles``, 660 and 663), with
       ``+latency_trace`` for each block. The bench checks 700 in
       ``test=latency``, and sign-off checks 700 over all runs. No run
       checks 687.
   * - S18
     - Found by sign-off, not by reading: the ``rtl`` check of the first
       routed layout left 859 RTL registers without a partner by name
       (for example the words of ``u_phase.landing_entry_q``), and 26
       registers that differ and 484 undecided behind them.
     - moderate
     - Cause found. Yosys's memory pass joined neighbouring words of
       register arrays under one name and moved a table's address register
       behind the table. With ``-nowiden -nordff`` and the register that
       synthesis tied to a constant (``u_regs.ref_wr_addr[8]``) kept as a
       flop by a start value, no register differs. Both are in the flow.
     - ``rtl`` passes at sign-off on the routed layout of run record
       ``fitted_route``
   * - F1
     - The final drop's 8% more logic, all in the band, raises the band's
       density from about 57% to 61.7% on the same basis, against the
       62.9% at which the previous floorplan did not route, and above the
       placer's 0.55 target at placement.
     - serious
     - Open. The final revision may move macros, so its floorplan can take
       height from the outer channels. Its own placement density check and
       route decide.
     - ``scripts/density.tcl`` on the final's placement; the final's route
       (not run)
   * - F2
     - The gcell rule read as "north face 0.8 um above a line" would place
       the south row's top edge so that its 1.06 um pins straddle the line,
       the case that overflowed 428 gcells.
     - minor
     - The note now names the row and the edge. The script was right.
     - placement of the base (runs/floorplan_flipped.rst, no overflow)
   * - F3
     - With the final's flops (about 8% more) at the east end, chains 6
       and 7 would exceed 1,000 if chains were cut by equal width.
     - minor
     - No change. Chains are cut by equal flop count (about 954 each with
       the final) and only the scan pins sit at equal-width slice
       middles, from the outline.
     - floorplan and scan check, scan flush on the final (not run)
   * - F4
     - The note gave the IR limit and macro current at 1.8 V; the slow
       corner is 1.60 V (48 mV, 2.5 mA).
     - minor
     - Restated at 1.60 V.
     - sign-off ``ir`` check
   * - F5
     - The LEF table gave 74 bottom pins for the 512x32 macro (72) and put
       port 1's east-edge address pins high on the edge; seven of them sit
       next to the band.
     - minor
     - Table and text corrected. The flow moves only cells on outer-face
       pins into the channels, so those address flops stay in the band.
     - placement of the base
   * - F6
     - The width table did not add up (gaps of 60.26 to 61.18).
     - minor
     - Every gap is 61.18 um after snapping to the met4 pitch, which gives
       2538.74 um and a symmetric row.
     - ``reports/floorplan.rpt`` of each run
   * - F7
     - An outer channel is lower than the 54.4 um between straps, so one net
       may feed its rails through a gap, up to about 340 um of met1.
     - minor
     - The note says so. The channel's load is small (about 150 uA,
       1 to 2 mV by the reviewer's estimate).
     - sign-off ``ir`` check
   * - F8
     - Wrapper flop counts did not match the pins.
     - minor
     - Listed by kind.
     - none needed
   * - F9
     - "Power grid unchanged" cannot hold for met4 if macros move, since
       macros cut the stripes.
     - minor
     - The note defines it as the met5 straps and the stripe positions.
     - the final's ``[frozen]`` table (not run)
   * - O1
     - The gcell rule is applied to band faces only. The west pins of
       ``u_bank1`` and ``u_bank3`` (met3, 1.06 um deep) span x = 1310.08 to
       1311.14 um across the gcell line at 1311.00, and the east face of
       ``u_bank0`` and ``u_bank2`` ends on the line at 1248.90.
     - minor
     - No change. These x positions are those of layouts A, B and C, whose
       global routes had no overflow and whose detailed routes converged.
     - run records ``flipped_route``, ``fitted_route``, ``outline_c``
   * - O2
     - A channel cell's mean position can fall over a macro, the middle gap
       or the north row (a north pin with a mid-band load gives y = 1036 um),
       where only the channel case is handled, and a cell with no
       connection outside the channels keeps its place.
     - minor
     - No change yet. Legalization places such cells, and the placement's
       density report counts what stays in the channels and gaps (10,988
       um2 in the north channel of layout C, mostly port-1 cells).
     - ``scripts/density.tcl`` on the placed base
   * - O3
     - The final's band density is not derived: 729,000 um2 at 97% over
       1.18 mm2 gives about 60%, over the 0.55 aim and near the 62.9% at
       which no route converged.
     - serious
     - Measured instead. The final's band stood at 0.491 after placement
       and 0.569 after global-route repair (90th percentile bin 0.710),
       against 0.459 and 0.531 for the base.
     - ``scripts/density.tcl`` on both revisions; the final's detailed
       route (run record ``outline_c``)
   * - O4
     - The note gives no utilization for the placed design, which CI
       checks, and at placement the base stands about 5 points under 43.5%.
     - minor
     - The floorplan check holds the placed design between the target and
       the target over the largest expected growth, and the 43.5% band
       applies to the final layout only. The growth allowed was 1.2, which
       layout C's placement (36.00%) broke, so it is now 1.25 (34.8 to
       43.5%), from the measured 1.21 of layout B.
     - CI floorplan check
   * - O5
     - The busiest gap also carries ``u_bank3``'s nine west-face port-0
       nets and about seven port-1 address crossings, 147 nets against 165
       tracks, a margin of 1.12 against the 1.2 claimed.
     - minor
     - No change. Layout C's global routes had no overflow (usage 33.6%).
     - run record ``outline_c``
   * - O6
     - Figures: macro footprints 1,901,004 um2 (not 1,901,021), die
       3,535,896 um2, aspect 1.87 (core) and 1.85 (die), the strap
       sentence for the outer channels, and no position for chain 0's pins.
     - minor
     - Corrected in the note.
     - none needed
   * - R1
     - A core reset just after the first ``clk_reg`` edge after the finish
       edge, at its minimum length, ends before the request is withdrawn at
       the third edge, so the core commits the acknowledged write again.
     - serious
     - The rule gives either outcome between the first and third edges
       after the finish edge, and "acknowledged, not performed again" only
       after the third, where the core cannot leave its reset before the
       withdrawal even when the acknowledge's synchronizer takes an extra
       cycle.
     - bench ``test=reset_core`` sweep of every ``clk_reg`` cycle around
       the acknowledge
   * - R2
     - ``rst_reg_n`` during a ``REF_DATA`` write's memory wait, with
       ``r_req`` held, lets the next access meet the waiting write, and
       the outcome was not stated.
     - serious
     - Stated: the waiting write is still performed, and the next access
       is committed only after it, which the core does because it commits
       nothing while a write waits.
     - specification text; the bench cannot time a reset against the wait
       from the ports, so not tested
   * - R3
     - Both resets on one access: a core reset just before the sampling
       edge and ``rst_reg_n`` after it. The ``rst_reg_n`` rule counted from
       the sampling edge gave an effect that the core, still in reset,
       cannot give.
     - serious
     - The ``rst_reg_n`` rule counts from the later of the sampling edge
       and the core's release, and a row for both resets says that the
       access is not acknowledged and that a core reset after the commit
       undoes it.
     - bench ``test=reset_both``
   * - R4
     - "A request still high when ``rst_reg_n`` ends" read two ways for a
       request dropped between the release and the first sampling edge.
     - minor
     - The rule now names the first sampling edge after the reset.
     - specification text
   * - R5
     - The window edges are given at the pins, with no allowance for the
       block's reset and clock insertion delays.
     - minor
     - A reset within 2 ns of such an edge may give either outcome.
     - specification text; the bench places its resets away from the edges
   * - R6
     - Job order ranks host reference writes above the reads of forward
       pass 3, while the interface said that a ``REF_DATA`` write waits for
       pass 3.
     - minor
     - The interface now says that the write takes one cycle ahead of the
       pass's reads and waits only for the weight unit's writes. Its bound
       on that wait is derived from the weight unit's write order, which
       reaches each memory in pairs of cycles.
     - specification text; the bound is read from event probes in a
       simulation copy of the RTL on the bench runs
   * - R7
     - The floorplan note described a pair of driver cells where the flow
       places a chain of three.
     - minor
     - The note describes the chain, its area and its delay.
     - floorplan note
   * - R8
     - "The cells and their nets are dont_touch" could include the long net
       from the address flop into the chain, which repair must be free to
       buffer.
     - minor
     - Only the nets inside each chain and its last two cells are held. The
       first cell and its input net stay open to repair and to the 0.75 ns
       limit.
     - floorplan note; sign-off ``electrical``
   * - R9
     - The row end's routing capacity with its stripe pair was not derived:
       about 36 tracks against 32.5 crossing nets at the band end of a west
       row end, 1.10 against the 1.2 asked of the gaps.
     - minor
     - Judged on the first layouts' global routes: E and FE2 routed with no
       overflow anywhere, the row ends included, before and after repair.
       The router's last marker reports of their capped routes (E's 15th
       iteration, FE2's 9th) hold no marker in a row end. A converged
       route is still to show it.
     - run records ``layout_e`` and ``route_capped``
