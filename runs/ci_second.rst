CI run after the floorplan changes
==================================

``.ci/run`` ran on a fresh clone of commit e984f60 with an empty HOME and
an empty build folder, beside a detailed route on eight threads. It passed
in 30 minutes 18 seconds (wall clock), against 24 minutes 22 seconds for
the first passing run, which had the machine to itself.

=====================================  ===========================================
step                                   result
=====================================  ===========================================
lock, design, bench, coverage,         ``SIGNOFF PARTIAL``, 4 passed, lock not
mutants                                applicable outside the project's workspace
four-state reset check                 ``XCHECK PASS``
flow to placement                      81 um gaps, channels cleared, south face
                                       on the gcell rule
early run on the placed database       ``SIGNOFF PARTIAL``, 4 passed
floorplan and scan check               all passed, port flops at most 71.2 um
                                       from their pins, chains 90, 6 x 884, 880
scan flush                             ``SCAN PASS``, every chain
=====================================  ===========================================

The bench in this run includes the ``slot_reuse`` case (played by the
``third_burst`` run) and the latency trace option, off by default.

Third run
---------

``.ci/run`` ran again on a fresh clone of commit 82098b5, which adds the
cleared row ends and signoff/pending.
It passed in 19 minutes 50 seconds, beside a sign-off run on six jobs and a
route stage at low priority: the bench and the sign-off groups as before,
``XCHECK PASS``, the floorplan and scan check all passed, and ``SCAN PASS``.

Fourth and fifth runs
---------------------

``.ci/run`` on a fresh clone of commit 133b61e, which ran the memory pass
with ``-nowiden -nordff`` (runs/rtl_check.rst), failed in its floorplan
check::

   FAIL port_flops: e_i[3] flop e_i\[3\]$_DFFE_PP_ is 104.0 um away
   floorplan check: 1 failed

Commit 31e5ee5 took the synthesis change out again. ``.ci/run`` on a fresh
clone of it, with an empty HOME, passed in 28 minutes 9 seconds beside a
route stage on eight threads and a synthesis study on four: the floorplan
and scan check all passed (chains 90, 6 x 884, 880) and ``SCAN PASS``.

A sixth run, on a fresh clone of commit e9de2ef with an empty HOME and the
machine otherwise idle, passed in 21 minutes 14 seconds with the same
results.
