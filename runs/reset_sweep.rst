Reset runs of the bench after the reset change
==============================================

Once the register port's cross-domain resets became synchronous
qualifiers (commit 7786f12), ``signoff run signoff/fde.toml --only
lock,design,bench`` failed the two reset runs that still checked the old
rules::

   fail run/test=reset_core,seed=5: BENCH FAIL at 213287.300 ns: r_ack rose within two clk_reg cycles of the core reset release
   fail run/test=reset_reg,seed=7: BENCH FAIL at 211248.300 ns:   rst_reg_n in handshake cycle 1, 47.7 ns after r_req rose, commit edge at 66.3 ns: REF_ADDR reads 0000001e, expected 00000000

The new rules allow both. In the first run an access committed before the
core reset was acknowledged soon after the release, and in the second a
register reset after the second ``clk_core`` edge after the sampling edge
left the write taken whole.

Sweep
-----

Each reset run now sweeps its reset (``rst_core_n``, ``rst_reg_n`` or both)
across one access at a time, with the west port idle. The reset is placed
in each of the five ``clk_core`` cycles before the commit edge and the five
after it, and in each ``clk_reg`` cycle from two before the sampling edge to
past the end of the handshake, which covers the acknowledge. The host holds
``r_req`` for two cycles after ``r_ack`` here, so a reset can also meet a
high ``r_ack``. The position inside each cycle comes from the run's seed
and keeps clear of both clocks' edges. Each position is run with four
accesses:

* a ``NOISE`` write that changes every bit,
* a ``CONTROL`` write that flips ``enable`` and ``ref_active`` together,
* a ``REF_DATA`` write of a bin's right value over its inverse, and
* a ``NOISE`` read, for the core reset and both resets.

The bench reads the outcome back and fails on any value that is neither
outcome, and on the outcome that the rules exclude at that position. The
second half of the case then takes the copy that the sweep wrote, so a bin
that a write reported but missed, or took in part, changes the east output.
``reset_reg`` now plays the case in two halves like the other two runs, with
its register reset in mid-traffic during the first half and the sweep
between the halves. Every reset lasts its minimum length, and an access
starts in the first ``clk_reg`` cycle after each reset in mid-traffic and
after each register reset of the sweep.

While building the sweep we found that ``now_ps()`` gave whole nanoseconds
in Verilator, which takes ``$realtime`` inside an integer cast as ``$time``.
The bench's edge distances were therefore off by up to a nanosecond. It now
reads the time through a real variable.

Results
-------

==========================  ===============  =========  =============  ===========  ========
run                         accesses swept   early      late           either zone  verdict
==========================  ===============  =========  =============  ===========  ========
``reset_core`` (seed 5)     92               41         51             18           PASS
``reset_reg`` (seed 7)      69               15         54             5            PASS
``reset_both`` (seed 11)    92               --         --             --           PASS
==========================  ===============  =========  =============  ===========  ========

The table is from the sweep's first version, whose core-reset zone ran to
the first ``clk_reg`` edge after the later possible commit edge. A review
of the rules then showed that a core reset of minimum length just after
that edge can end before the request is withdrawn (review row R1), and the
zone now runs to the third such edge. The bench passed again with the
wider zone (16 of 16 items).

Every access that met both resets left the reset values. For
``rst_core_n``, early means performed after the reset and late means
acknowledged before it and undone. For ``rst_reg_n``, early means without
effect and late means taken whole. The whole bench passed on the base (16 of
16 items, 18.6 s) and on the final revision (16 of 16, 23.1 s). Seeds 1 to 80
of each reset run also passed on the base.

==========================  ================  ================  ==============  ==============
run                         wall time before  wall time after   simulated       simulated
                                                                before          after
==========================  ================  ================  ==============  ==============
``reset_core``              0.128 s           0.181 s           296 us          433 us
``reset_reg``               0.144 s           0.190 s           307 us          434 us
``reset_both``              0.156 s           0.183 s           306 us          439 us
==========================  ================  ================  ==============  ==============

The bench was also seen to fail on bad inputs, in copies under ``build/``:

=========================================  ======================================================================
input                                      failures
=========================================  ======================================================================
``fde_regs.sv`` and ``fde.sv`` from        all three runs from 607.3 ns: r_ack rose at clk_reg edge 6 after the
before 7786f12                             release of rst_reg_n; ``reset_core``: a NOISE write 82.6 ns after the
                                           sampling edge reads ffffffff where 00000000 was expected;
                                           ``reset_reg``: a NOISE write 18.8 ns after it reads 00000000 where
                                           ffffffff was expected
one bin's inverse left in place            ``east line 901 (block 4, symbol 5)`` differs, in ``reset_reg`` and
                                           in ``reset_core``
a swept ``REF_DATA`` write that flips      ``east line 954 (block 4, symbol 58)`` differs
8 data bits
=========================================  ======================================================================

Open
----

A ``REF_DATA`` write waits for its weight memory while the weight unit
writes the same memory, and the RTL acknowledges it only after that memory
cycle. In a copy of the bench that timed the reset from inside the block
(``test=workload``, bin 52 of the second copy), ``rst_core_n`` asserted
42.5 ns after the sampling edge, after the first ``clk_reg`` edge after both
possible commit edges, while the write still waited. The write was then
performed again after the reset and ``REF_ADDR`` read 1. The rules as first
written counted from the commit edge and gave an acknowledged write that is
not performed again (``REF_ADDR`` 0). The bin had not been written when the
reset came, so the RTL's outcome is the sensible one, and the specification
(Resets) now counts from the edge at which the core finishes the access,
which for a ``REF_DATA`` write is the end of its memory wait. The bench
cannot time a reset against that edge from the ports, and the sweep's writes
never wait, so this case stays untested. In the traffic runs a waiting write
held ``ref_wait`` for at most three ``clk_core`` cycles.

``--only lock,design,bench,coverage,mutants`` passed on the base (lines
97.6%, branches 95.6%, mutants 28 of 30 and 18 of 20). Not run: the
gate-level runs (``gatesim``), ``make ci`` as a whole and the final
revision's coverage and mutants.
