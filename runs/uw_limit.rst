UW sample at the corner of the 12-bit range
===========================================

The offset estimator formed each UW term in 13 bits. A sample at
(-2048, -2048) is legal, and its ``sI + sQ`` is -4096. Where the UW symbol
is -1-j the term in ``Cr`` is ``-(sI + sQ)``, and where it is -1+j the term
in ``Ci`` is, so both wrapped to -4096 instead of +4096. That breaks the
exact sum of *SC-FDE burst demodulator: block specification*, section
Frequency offset. Commit 7786f12 widened ``sum_plus``, ``sum_minus``,
``term_r``, ``term_i`` and their registers to 14 bits. No bench case had
such a sample, so every run gave the same verdict on both widths. The case
``uw_limit`` was added to catch it, and the ``third_burst`` run now plays it
after ``slot_reuse``.

What was run
------------

Every bench below was run by ``signoff run signoff/NAME.toml --only
design,bench`` (with ``lock`` on the head, and only ``bench`` for the final
revision), on RTL with one of two widths.

* Old terms: a copy of the tree under ``build/`` with ``rtl/fde_offset.sv``
  from commit 7786f12's parent (13-bit terms) and everything else from the
  commit that adds the case.
* Old terms against a 13-bit model: the same copy, its ``uw_limit_east``
  replaced by the model's output with every UW term wrapped to 13 bits, and
  only the ``third_burst`` run.
* Head: the committed RTL, all twelve runs, for the base and, after
  ``make final-src``, for the final revision.

Results
-------

On the old terms the run stopped at the first symbol of burst 0, whose
sample is at symbol 7 of UW 0::

  BENCH FAIL at 1082015.781 ns: east line 0 (block 0, symbol 0): expected first 1
  last 0 carrier 1 tag 50 i 52 q 48, seen first 1 last 0 carrier 1 tag 50 i 41 q 50

Against the 13-bit model the same RTL passed all 4,032 symbols of the case,
so it behaves exactly as the model with wrapped terms. That model differs
from the exact one in every burst (``model/check_model.py``, check
``uw_limit needs 14-bit UW terms``), so each of the six bursts catches the
narrow terms by itself.

=====  ====  ==  ======  ====  ===========================
burst  tag   UW  symbol  u     symbols changed by the wrap
=====  ====  ==  ======  ====  ===========================
0      0x50  0   7       -1-j  649 of 672
1      0x51  0   4       -1+j  660 of 672
2      0x52  1   0       -1-j  143 of 672
3      0x53  1   30      -1+j  527 of 672
4      0x54  2   17      -1-j  286 of 672
5      0x55  3   13      -1+j  216 of 672
=====  ====  ==  ======  ====  ===========================

The run ``test=third_burst,then=slot_reuse,uw_limit`` on both widths:

============================================  =====================  ==================
expected east file                            old terms              head
============================================  =====================  ==================
base, exact model                             BENCH FAIL, 8 errors   BENCH PASS, 12,992
                                              from east line 0       symbols
base, 13-bit model                            BENCH PASS, 12,992     --
                                              symbols
final revision with LLRs on, exact model      not run                BENCH PASS, 12,992
                                                                     symbols
============================================  =====================  ==================

The other eleven runs passed on the old terms as well, apart from
``test=reset_core`` and ``test=reset_reg``, which fail on the head RTL too
(below). The largest latency of the ``third_burst`` run is still a
``slot_reuse`` block, 663 cycles in the base and 666 in the final revision,
and the twelve base runs took 3.43 s of simulation against 3.38 s before
the case.

What is unchecked
-----------------

``test=reset_core,seed=5`` and ``test=reset_reg,seed=7`` fail on the head
RTL in both revisions, on the register port's reset behaviour that the same
commit changed, and not on this case. The final revision's bench was not
run on the old terms. Gate-level runs, coverage and mutants were not run
with the new case.
