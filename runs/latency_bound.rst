Latency above the 650-cycle bound
=================================

The bench gave ``FIGURE latency_cycles`` 660 in the ``back_to_back`` and
``registers`` runs and 663 in the ``third_burst`` run with
``then=slot_reuse``, against the 650-cycle bound of the latency table in
*SC-FDE burst demodulator: block specification*, section Latency. The
700-cycle target held. We traced these blocks to find the step that the
table had wrong.

What was run
------------

The bench was built as ``scripts/targets.sh`` builds it (Verilator 5.046,
``--threads 1``, ``-j 4``) on the RTL of commit c732694, and the twelve runs
of ``design.json`` were played with ``+latency_trace``, which prints the
latency of every block. A second build used a copy of the RTL with
``$display`` probes in the sequencer: job starts, the last issue slot of
each job with the slots it lost by cause, the weight unit's start and end,
and the phase tracker's start. The probes are not committed, and the
committed RTL gave the same figures in all twelve runs.

The 660 block of ``back_to_back``, carrier 12 block 5 (cycles of
``clk_core``)::

  PROBE 15036 last_taken ctx 1 job_waiting 0 busy 1 near_end 1 weight_busy 0 ...
  PROBE 15048 job_start  data ctx 1 slot 0 carrier 12
  PROBE 15050 engine busy
  PROBE 15055 job_done train slot 1
  PROBE 15057 weight_start slot 1 ctx 0
  PROBE 15285 engine enters the weighted pass
  PROBE 15331 weight_done
  PROBE 15651 engine last issue after 601 cycles, lost: drain 0 weight_reads 50 weight_port 39 (host 0) ...
  PROBE 15658 job_done  data slot 0
  PROBE 15659 phase_start slot 0 carrier 12 first 0
  LATENCY block 7 burst 1 carrier 12 tag c0 number 5: last sample at cycle 15035, first symbol at cycle 15695, 660 cycles

Diagnosis
---------

The block's last sample was accepted while the carrier 11 training job was
in its last 16 slots, which the hold rule allows. The data job started as
that job ended, and the weight unit then computed the carrier 11 weights
beside it. Its 64 reads took 50 bank read slots from the engine, and its
writes held port 0 of the weight memories, so forward pass 3 waited from
cycle 15285 to the last write at cycle 15330. The job issued for 601 cycles
instead of 512. The table counted 56 drain reads for this step, but no drain
falls in a data job that follows a training job, and it had no term for the
weights.

The 663 blocks of ``slot_reuse`` (pairs 0 and 1, carrier 12, after the
carrier 13 training job) show the same 89 cycles and 2 more, which host
writes to ``REF_DATA`` took in forward pass 3 while the bench loaded its
second reference copy. The table had no term for those either. The other
steps stayed well inside their rows. Over the 256 blocks that report a
latency, 20 met the weights and none met both the weights and a drain. The
measured column gives the largest figure of each step over those blocks,
and the bench's own largest latency as the total.

================================  ============  ===========  ========
step                              table before  table after  measured
================================  ============  ===========  ========
rotator and end of current job    26            26           16
passes                            512           512          512
drain or another burst's weights  56            89           49 or 89
host reference writes             --            4            3
last write after last read (L)    12            12           8
UW angle and first symbol         44            44           37
total                             650           687          663
================================  ============  ===========  ========

Fix and what is unchecked
-------------------------

The specification's latency table now counts the larger of the drain and
another burst's weights, and up to 4 host reference writes, for a bound of
687. The RTL and the bench's checked target (700 in ``test=latency``) are
unchanged, and every run passes as before. No run checks 687, and no case
places four host writes in one forward pass 3; the bench's host commits
them 26 cycles apart, so at most 3 meet a pass. The ``backpressure`` and
reset runs hold the east port back and report no latency.
