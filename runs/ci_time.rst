CI time with the RTL checks beside the flow
============================================

``make ci`` ran its steps one after another: the sign-off groups lock,
design, bench, coverage and mutants, the four-state check, the flow to
placement, the early run, the floorplan check and the scan flush. The
sixth run of run record ``ci_second`` took 21 minutes 14 seconds on an
otherwise idle machine, and the place stage alone took 15 minutes 52
seconds. The RTL checks need no database, yet the flow waited for them.

Structure
---------

``make ci`` now runs two sub-targets with ``make --jobs=2``:

* ``ci-rtl`` runs the sign-off groups on 6 cores (``CI_SIGNOFF_JOBS``) and
  then the four-state check.
* ``ci-flow`` builds the place stage on 8 threads (``CI_THREADS``) and then
  runs the early run, ``make check`` and the scan flush side by side.

The two sides use 14 of the machine's 15 cores. After placement the early
run takes 4 cores (``CI_EARLY_JOBS``) and the checks 2 each, within the
flow's 8. The early run is started from ``ci-early`` rather than from the
``early`` target, because the sign-off command takes every core by default.
Make waits for the other side when one fails, and ``make ci`` then fails.
Output is grouped by target, so the RTL side prints when it finishes.

The flow stops at the place stage. Global placement is part of that stage,
and the steps after it write what CI checks: the port flops, the scan
chains, the legal placement, and the checks for unconstrained endpoints,
unmatched constraints, macros and supplies. Every later step reads the
placed database:

==========================  ======================================================
step                        reads
==========================  ======================================================
early run                   ``place.odb``, and the SRAM views under ``build/fde``
floorplan check             ``place.odb``, the flow's settings, the limits file
density check               ``place.odb``, the flow's ``place_density``
scan flush                  ``place.odb`` and the chain report of the place stage
==========================  ======================================================

The sign-off configuration names the SRAM views under ``build/fde``, so
the early run needs the default build folder.

Measurements
------------

We kept to 6 cores while other runs shared the machine (load average 5 to
18 of 15 cores). ``.ci/run`` ran on a fresh clone of commit 0eb6801 with an
empty HOME, with 2 sign-off jobs, 4 flow threads and 2 early-run jobs. It
passed in 16 minutes 26 seconds::

   SIGNOFF PARTIAL fde (not signed off): 4 passed; not applicable: lock; ...
   XCHECK PASS
   floorplan check: all passed
   band density 0.553 and 90th percentile bin 0.621 are within 0.640
   DENSITY PASS
   SCAN PASS
   SIGNOFF PARTIAL fde (not signed off): 4 passed; not applicable: lock; ...

Times are taken from the end of each stage's log.

==================================================  ===================  ======================
part                                                sixth run, e9de2ef   this run, 0eb6801
==================================================  ===================  ======================
sign-off groups and four-state check                2 min 40 s           7 min 5 s, beside the
                                                                         flow
synthesis and scan replacement                      1 min 21 s           54 s
floorplan and power grid                            9 s                  7 s
place stage                                         15 min 52 s          14 min 8 s
early run, floorplan and density checks,            1 min 12 s, in turn  1 min 17 s, together
scan flush
whole run                                           21 min 14 s          16 min 26 s
==================================================  ===================  ======================

Two more runs measured each side alone:

* ``make ci-rtl`` with 6 jobs on commit 6004aff took 3 minutes 54 seconds
  (mutants 231 s).
* ``make ci-flow`` with 6 threads and 2 early-run jobs on commit 50fd7ac
  took 17 minutes 2 seconds beside 10 to 18 threads of other runs: the
  place stage 14 minutes 35 seconds, the checks after it 1 minute 25
  seconds, of which the early run took all.

Part of the gain comes from commit 50fd7ac, whose mapping leaves 54,601
cells instead of 95,699, so synthesis and placement are shorter. On commit
6004aff the same flow side on 6 threads took 20 minutes 26 seconds, with a
place stage of 16 minutes 49 seconds.

Placement hardly scales with threads. On 6004aff the place stage took
16 minutes 49 seconds on 6 threads beside other runs and 15 minutes 52
seconds on 8 threads alone, and on the present netlist 14 minutes 35
seconds on 6 threads and 14 minutes 8 seconds on 4. We therefore estimate
the full CI run (6 jobs, 8 threads, 4 early-run jobs, a quiet machine) at
about 16 minutes: 1 minute for synthesis, the floorplan and the power grid,
14 minutes for placement and about 1 minute for the checks after it. The
RTL side ends after about 4 minutes. Run in turn on the same commit, the
steps would take about 19 minutes. This estimate is scaled from the runs
above, and the full configuration was not run.

Inside the place stage, the log lines of global placement had all appeared
9 minutes 45 seconds after the stage started, so at least 4 minutes 23
seconds of the 14 minutes 8 seconds follow global placement. The lines of
the port buffers and of legalization, with scan stitching and repair
between them, appeared 4 minutes apart. OpenROAD's output reaches the log
in blocks, so only the first figure is a bound, and no step inside the
stage was timed.

Failures
--------

* With ``CI_SIGNOFF_JOBS=x`` the sign-off command stopped at once
  (``argument -j: invalid int value: 'x'``). The flow side still ran to its
  end and passed, and ``.ci/run`` exited with 2.
* ``make ci-flow`` on commit 6004aff failed in the density check
  (``90th percentile band bin 0.696 is over the limit``, with the limit
  then at 0.620), after the early run and the scan flush had passed.
* Make prints ``warning: -j3 forced in submake: resetting jobserver mode``
  when the checks after placement start. The checks still run side by side.

Not run
-------

* ``.ci/run`` with the CI's own core counts, and on an idle machine.
* The lock group, which is not applicable outside the project's workspace.

Flow through global placement
-----------------------------

The 20-minute aim was still missed on a clean clone of commit d3d19d7
(22 minutes 48 seconds on an idle machine), and the place stage is the
long side. The requirements ask CI for the flow through global
placement, so commit 1ad32af stops the place stage there for CI
(``PLACE_STOP=global``, ``make place-global``). After global placement,
the port-flop and channel steps, the incremental placement, the port
buffers and the scan chains, it legalizes the cells, runs the supply,
macro and constraint checks and writes ``place_global.odb``. The early
run, the floorplan and density checks and the scan flush read that
database. Repair of slew and capacitance, the tie fanout and mirroring
are left to the full place stage.

The first try wrote the database straight after the scan chains. The
floorplan check then failed it, because the global placer leaves cells
in the macro halos::

   FAIL keep_outs: place12059 lies in the halo of u_bank0.u_macro; ...

With legalization added, ``make ci-flow`` on that tree (3 flow threads,
2 early-run jobs, beside a route run and two other flow runs, load
average about 10) passed in 19 minutes 31 seconds, of which the place
stage took about 15 minutes::

   PASS keep_outs
   PASS port_flops farthest 89.1 um
   DENSITY PASS
   SCAN PASS
   SIGNOFF PARTIAL fde (not signed off): 4 passed; ...

``.ci/run`` with the CI's own core counts on an idle machine has not run
on this commit, so the 20-minute aim is not shown to be met.

Both sides on a clean clone, separately
---------------------------------------

* ``make ci-rtl`` with 2 sign-off jobs and an empty HOME on a clean clone
  of commit 30b5f37 passed in 7 minutes 55 seconds (mutants 473 s), beside
  two back-end runs.
* ``make ci-flow`` with 5 flow threads and 2 early-run jobs on a clean
  clone of commit e51de15 passed in 14 minutes 18 seconds, beside an
  8-thread detailed route::

     floorplan check: all passed
     band density 0.549 and 90th percentile bin 0.615 are within 0.640
     SCAN PASS
     SIGNOFF PARTIAL fde (not signed off): 4 passed; ...

Side by side with CI's own counts (6 jobs, 8 threads) the run is set by
the flow side, so we expect ``make ci`` to take about 15 minutes on an
idle machine. That configuration was not run as one.

Whole run on an idle machine
----------------------------

``.ci/run`` on a clean clone of commit aa7fa11, with an empty HOME and a
bare environment (PATH, PDK_ROOT and PYTHON_EXE only) and nothing else
running, passed in 13 minutes 42 seconds with CI's own counts (6 sign-off
jobs, 8 flow threads, 4 early-run jobs)::

   PASS  mutants      2 of 2 items passed, 211 s
   XCHECK PASS
   PASS keep_outs
   PASS port_flops farthest 91.4 um
   DENSITY PASS
   SCAN PASS
   SIGNOFF PARTIAL fde (not signed off): 4 passed; ...

The 20-minute aim is met on that commit.

The 500-row outline
-------------------

The flow half of CI (``make ci-flow CI_THREADS=3``) on clean clones, beside
other runs, after the outline grew to 500 rows:

=========  ===================================  ========  ======================
commit     change                               time      result
=========  ===================================  ========  ======================
bf60b98    outline, channel-cell move, 1.25     20 min    pass, 35.36% placed
           growth in the floorplan check
0bf0f51    stitcher traces through buffers      13 min    pass, chain 0 starts
                                                          at ``u_ack_sync``
=========  ===================================  ========  ======================

With the 1.2 growth allowed before, the 35.36% of CI's placement would
have failed the floorplan check (36.25% at least). The RTL half (``make ci-rtl``,
6 sign-off jobs) passed on the clone of 0bf0f51 in 3 min 34 s with an empty
HOME (lock not applicable, design, bench, coverage, mutants and the
four-state check). A whole ``.ci/run`` on a clean clone of commit 85e3138,
with an empty HOME and a bare environment and nothing else running, passed
in 14 minutes 46 seconds.

The cell-delay netlist
----------------------

Fifteen whole ``.ci/run`` runs on clean clones with an empty HOME and a bare
environment; the third and the seventh had the machine to themselves, and
the others shared it with layout runs:

=========  ===========================================  ==============  ==============================
commit     change                                       time            result
=========  ===========================================  ==============  ==============================
f92ef66    ABC maps with the cells' delays              17 min 15 s     fail: port flop 103.8 um from
                                                                        ``e_ready``'s pin
e31d47e    port flop strips and pull-back               20 min 49 s     pass, 36.40% placed, farthest
                                                                        port flop 87.8 um
531865f    records and documents only since e31d47e     14 min 54 s     pass, same figures; nothing
                                                                        else ran on the machine
e71b13a    fitted wire values before global routing     15 min 54 s     pass, 40.45% placed, farthest
                                                                        port flop 87.7 um, band 90th
                                                                        percentile bin 0.624
19398c7    routability for the final, clock-sink and    22 min 51 s     pass
           repair changes (base placement unchanged)
1dcc5d1    records, README and pending rows only since  19 min 15 s     pass
           19398c7
29f1fdf    setup repair's moves set once in setup.tcl   18 min 37 s     pass
4cd377f    route reserve, margins, ECO leftovers        18 min 46 s     pass
9c0dcb2    records, pending rows, clock stage reverted  17 min 27 s     pass
0d8dc49    ECO stage and final patch only since         21 min 40 s     pass, 40.45% placed, farthest
           9c0dcb2, on a new machine                                    port flop 87.7 um
67d7962    face strips (unset for the base), the        28 min 16 s     pass, same figures
           final's placement settings, records
680f6e7    records, README, pending rows only since     25 min 11 s     pass, same figures
           67d7962
f388aa9    routability option removed from the place    25 min 18 s     pass, same figures
           stage, ECO route uncapped, records
29bd55d    ECO antenna rounds, records only since       25 min 6 s      pass, same figures
           f388aa9
3572887    ECO antennas on global routes, records       28 min 3 s      pass, same figures
=========  ===========================================  ==============  ==============================

The second run shared the machine with the global routes and repair of
two layouts (8 and 6 threads), so its time is no measure of the 20-minute
aim. The third, on an idle machine, meets it.

The fourth shared the machine with layout D2's global-route repair (eight
threads) and FD3's placement (six threads). Its
placement is larger than before (40.45% against 36.40%), because the
global placer's timing-driven rounds keep the resizer's buffers and these
now see the fitted wire values (runs/wire_rc.rst); the density check
passes at 0.624 against its limit of 0.640.

The fifth shared the machine with layout D2's ECO round (eight threads),
the sign-off of D2's route stage (``signoff run -j 6``) and the global
route and repair of another base clone (six threads); its 22 min 51 s
say nothing of the 20-minute aim on an idle machine, which was last
measured on commit 531865f.

The sixth ran on a machine shared with D2's ECO round and the global-route
repair of the base clone of commit 19398c7.

The seventh had the machine to itself: the last layout job was stopped
when it started.

The eighth shared the machine with the global-route repair of layout D4
(eight threads) and the clock stage and global route of FD6 (eight
threads).

The ninth shared the machine with layout D4's first ECO round (eight
threads).

The tenth ran on a machine that had been replaced, with an empty build
cache, beside the synthesis and placement of a base clone (eight threads)
and of two final clones (three threads each).

The eleventh shared the machine with layout D4's fourth ECO round (twelve
threads) and the detailed route of FD10 (eight threads), and ran at a
nice level of 5; its time says nothing of the 20-minute aim.

The twelfth shared the machine with the rip-up passes of D4's fourth ECO
round (one thread busy most of the time).

The thirteenth shared the machine with the antenna round of D4's fifth ECO
round (eight threads) and the detailed route of the base's rebuild on
commit 5b9bb92 (six threads). It is the first whole run since commit
25630d5 took the routability option out of the place stage; the run on
that commit was stopped unfinished with the session.

The fourteenth shared the machine with the antenna round of D4's fifth
ECO round, the base rebuild's detailed route and the global-route repair
of layout D6 (one to two threads).

The fifteenth shared the machine with the second ECO round of D4's fifth
round (ten threads) and a sign-off run of its first round's database
(four jobs). CI runs no ECO stage, so the ECO changes of commits ed0777f
and c1e2411 do not reach it.

The final revision in CI
------------------------

``make ci`` checked the base alone. The final revision's bench, coverage,
mutants and four-state check ran only by hand, and so did the bench run
``+test=workload +llr=0``, which holds the final's east port with
``LLR_CONTROL.enable`` clear to the base's expected vectors bit for bit
(*SC-FDE burst demodulator: block specification*, section LLR output
(final revision)).
An edit of the final patch could land without any of them.

``make ci`` now starts three targets with ``make --jobs=3``:

* ``ci-rtl`` runs lock, design, bench, coverage and mutants of
  ``signoff/fde.toml`` into ``build/signoff/ci``, then the four-state check.
* ``ci-rtl-final`` runs ``make final-src`` and then the same groups of
  ``signoff/fde_final.toml`` into ``build/signoff/ci_final``, and the
  four-state check with ``eco/final/design.json`` and ``build/fde_final``,
  the variables that ``make signoff-final`` uses. Its Yosys log reads the
  patched files, ``build/fde_final/src/rtl/fde_noise.sv`` among them.
* ``ci-flow`` is unchanged apart from its thread count.

Each revision's four-state check now runs even when its sign-off groups
fail. Both revisions take 2 sign-off jobs each and the flow 2 threads,
against 6 jobs and 8 threads before.

Times of the parts
~~~~~~~~~~~~~~~~~~

We kept to 4 cores while other runs shared the machine. Two bench runs,
``reset_core`` and ``reset_reg``, fail on both revisions since the reset
rules changed at commit 7786f12. Coverage and mutants stop after the first
failing bench run, so the RTL parts were timed on a scratch copy whose two
bench lists leave out those runs and are otherwise those of commit 6adcedf.
Group times are counted from the start of the run, and mutants start with
it.

==============================================  =====  ===========  ============
part                                            cores  time         load average
==============================================  =====  ===========  ============
base groups (mutants 262 s)                     4      4 min 23 s   3 to 6
final groups (mutants 251 s)                    4      4 min 12 s   4 to 6
base mutants alone                              2      6 min 35 s   4 to 8
both revisions side by side, with               2 + 2  7 min 42 s   5 to 9
``final-src`` and both four-state checks
four-state check, each revision                 1      2 s          5
synthesis, scan replacement, floorplan, grid    2      1 min 13 s   5 to 6
place stage to ``place_global.odb``, on the     2      11 min 25 s  4 to 10
clean clone below
place stage to ``place_global.odb``, alone      4      13 min 20 s  2 to 4
early run, floorplan and density checks and     4      2 min 30 s   4 to 5
scan flush, side by side (1, 2 and 1)
==============================================  =====  ===========  ============

The place stage ran no faster on 4 threads than on 2, which agrees with
the placement figures above. Both revisions' checks on 2 jobs each end in
under 8 minutes, well before placement does, so CI gives each revision 2
jobs and the flow 2 threads. The early run keeps its 4 jobs, since the RTL
checks have ended by then.

A failing input
~~~~~~~~~~~~~~~

In a scratch copy with the shortened bench lists, one line of the final
patch swapped the I and Q soft symbols on the output path. Only blocks sent
with the enable clear pass through it. ``make ci-rtl-final`` then failed::

   FAIL  bench        12 of 14 items passed, 51 s
           fail run/test=workload,llr=0: BENCH FAIL at 131311.565 ns: east line 0 (block 0, symbol 0): expected first 1 last 0 carrier 3 tag 30 i 43 q 45, seen first 1 last 0 carrier 3 tag 30 i 45 q 43, ...
           fail run/test=malformed,then=final_llr: BENCH FAIL at 1444912.095 ns: east line 672 (block 3, symbol 0): ...
   ERROR coverage     1 of 2 items passed, 52 s
   ERROR mutants      0 of 1 items passed, 53 s
   SIGNOFF FAIL fde_final (not signed off): 1 passed; failed: bench, coverage, mutants; ...
   XCHECK PASS
   make[1]: *** [Makefile:127: ci-revision] Error 1
   make: *** [Makefile:123: ci-rtl-final] Error 2

The same copy without that line passed all four groups and the four-state
check.

Whole runs
~~~~~~~~~~

``.ci/run`` ran on a clean clone of commit 6adcedf with an empty HOME and
a bare environment, on 1 sign-off job per revision, 2 flow threads and 1
early-run job. It failed after 12 minutes 38 seconds, as expected on the
bench and also in the flow::

   fail run/test=reset_core,seed=5: BENCH FAIL at 213287.300 ns: r_ack rose within two clk_reg cycles of the core reset release, ...
   fail run/test=reset_reg,seed=7: BENCH FAIL at 211248.300 ns:   rst_reg_n in handshake cycle 1, ...
   Warning: There is 1 unconstrained endpoint.
     u_regs.u_core_seen.stage1_q$_DFF_PN0_/D
   Error: place.tcl, 286 timing setup is incomplete (see check_setup above)
   make: *** [Makefile:117: ci] Error 2

The unconstrained endpoint is the first flop of the clk_reg synchronizer
of the core reset, which commit 7786f12 added. ``check_setup`` reports its
data pin although the reset pins carry a maximum delay. Commit 6adcedf
changes no input of the flow, so the flow half of CI fails in the same way
from commit 7786f12 on. In the same run the final's target was
ended by a SIGTERM from outside the run (``make[2]: *** [Makefile:127:
ci-revision] Terminated``) after its sign-off groups had written their
report, so its four-state check did not run there.

A second whole ``.ci/run``, with the same counts and environment, ran on a
scratch copy with the shortened bench lists and with the flow's
unconstrained-endpoint check printing instead of stopping. It passed in
16 minutes 26 seconds at a load average of 4 to 7, with the flow the long
side::

   PASS  mutants      2 of 2 items passed, 830 s
   XCHECK PASS
   PASS port_flops farthest 87.7 um
   floorplan check: all passed
   DENSITY PASS
   SCAN PASS
   PASS  mutants      2 of 2 items passed, 903 s
   XCHECK PASS
   SIGNOFF PARTIAL fde (not signed off): 4 passed; ...

=========================================  ======================
part                                       time from the start
=========================================  ======================
synthesis to power grid                    1 min 14 s
base RTL checks, on 1 job                  13 min 53 s
place stage to ``place_global.odb``        13 min 56 s
final RTL checks, on 1 job                 15 min 5 s
early run and the other checks             16 min 26 s
=========================================  ======================

With CI's own counts (2 and 2 sign-off jobs, 2 flow threads, 4 early-run
jobs) the RTL checks should end after about 8 minutes and the run after
about 15, an estimate from the parts above. That configuration was not
run as one, because it takes more than the 4 cores that we kept to.

CI's own counts on a clean clone
--------------------------------

A clean clone of commit 7d0eca6, with the reset runs rewritten and the
endpoint check mended, ran ``.ci/run`` with CI's own counts beside the
route stage of two layout runs (nine and six threads). Every RTL check of
both revisions passed (bench 16 of 16, coverage, mutants, four-state and
reset-domain checks), as did the early run and the floorplan check. The
scan flush failed::

   [ERROR ODB-0372] Attempt to disconnect iterm u_bank0.u_macro/wmask0[3] of dont_touch net sram_driver_19_net2
   SCAN FAIL
   exit 2 after 1189 s

since its shift netlist drops cells and the SRAM pin chains' nets are
dont_touch. The flush now clears dont_touch first (commit 511a8d9), and on
that clone's ``place_global.odb`` it passed (``SCAN PASS``, 49 s). The
density check passed on that database, which has no repair buffers; layout
E's repaired placement reads 0.645 against 0.640 (a pending row). The whole
run took 19 minutes 49 seconds, the final's mutants the long pole (606 s on
2 jobs).

A clean clone of commit 0391329 passed ``.ci/run`` in 17 minutes 19 seconds
beside two detailed routes (load about 15), and one of commit 6c353a3,
after the flow's antenna changes, in 24 minutes 40 seconds beside two
detailed routes at ten and five threads (load 14 to 15), and one of commit
2e64d7a, after a clean-up of the place stage, in 23 minutes 10 seconds
beside the same routes. On such a load CI runs past its 20-minute aim.

A clean clone of commit f32a011, after the resumed route stage's change,
passed ``.ci/run`` in 23 minutes 26 seconds beside one detailed route at
eight threads (load about 15), the final's mutants again the long pole
(752 s); placed at 41.29%, band density 0.525 and 90th percentile bin
0.633 against 0.640, every chain flushed.
