ECO route on layout B
=====================

The ECO stage's detailed route on layout B (run record ``fitted_route``)
had started from about 78,000 violations and stalled at 2,347 to 3,642.
We traced the cause to the stage's own retry after DRT-1231 and changed the
retry. The ECO then routed clean. Runs were made on layout B's routed
database of commit 9d476e5, with the ECO script of commit 559a877, at 6
threads, beside other runs.

Cause
-----

Four short sessions on the unchanged routed database, each stopped after
the router's first iterations, gave the following.

===================================================  ==============================
session                                              router
===================================================  ==============================
detailed_route, nothing changed                      DRT-1231 at ``_58014_/B`` in iteration 0, no other violation up to 60%
incremental global route, then detailed_route        same
``-no_pin_access``                                   same
``_58014_``'s three nets unrouted, then routed       11 violations after iteration 0, 1 after iteration 1
detailed_route fails, the nets are unrouted and the  whole block routed again: 18,462 violations at 30%
route is run again in the same session               of iteration 0, as in the route stage's first route
===================================================  ==============================

So the router keeps the existing wires in a new session, and the DRT-1231
stop does not come from the ECO's edits: the pin ``_58014_/B`` (an
``xor2_2``) finds no access point in any session on this database. The
stage's retry, a second ``detailed_route`` in the session that had failed,
is what routed the whole block from the start. With guides from the
incremental global route only, that full route then stalled.

Fix
---

A route that stops on DRT-1231 now writes the pin to
``reports/eco_access_pins.txt`` and ends the session with status 3. The
make recipe runs the stage again, up to six times, and each attempt routes
every net of the listed pins' cells again together with the changed nets.

::

   eco: _58014_/B has no access point, the next attempt routes its nets again
   attempt 1 status 3
   eco: routing _12456_ again for pin access at _58014_/B
   eco: 308 cells added, 267 resized, 0 removed, 1230 nets to route again
   eco: detailed route took 1469 s
   antenna round 1: 6 nets
   eco: antenna round 1 took 318 s
   antenna round 2: 0 nets
   attempt 2 status 0

=========  ============  ==============
iteration  ECO route     antenna round
=========  ============  ==============
0          7,448         398
1          2,339         68
2          2,013         57
3          526           0
4          182
5          104
6          67
7, 8       63
9          0
=========  ============  ==============

The route stage's full route of the same block had 75,843 violations after
its first iteration.

Result
------

``reports/eco_summary.rpt`` of the second attempt:

::

   func     setup WNS  -0.907 ->  -0.401  TNS   -28.892 ->    -3.292  hold WNS   0.036 ->   0.004
   capture  setup WNS  15.814 ->  15.814  TNS     0.000 ->     0.000  hold WNS   0.036 ->   0.004
   cells_added 308
   cells_resized 267
   nets_rerouted 1230
   diodes_added 304
   drc_report_entries_eco 0

The routed layout had 106 nets over the antenna ratio. The repair ahead of
the ECO's route left 6 after it, and one antenna round cleared them.

The figures after the ECO are the flow's, on sign-off's extraction for
untouched nets and global routes for rerouted ones. The repair had reached
-0.107 ns before the reroute, so the reroute of the repaired nets gave back
about 0.3 ns. Every attempt repeats the repair, which takes about two
minutes, and a pin access pass, about two and a half.

Sign-off of that ECO
--------------------

The finished layout of that ECO was judged by ``signoff run`` on its own
(commit 9d476e5's configuration). Antennas, DRC, LVS and the ``rtl``
check passed, but setup read -1.9426 ns on 171 endpoints against -0.907
before the ECO:

::

   fail setup/func/ss_100C_1v60: -1.9426 ns (at least 0),
     u_engine.coefficient_sum_q[2][9]$_DFF_P_/Q to
     u_engine.g_cmul[2].u_cmul.im_term_q[33]$_DFF_P_/D; 171 of 14567 endpoints miss
   fail slew/func/ss_100C_1v60: 125 pins over; worst ANTENNA_3992/DIODE 2.13 ns,
     clone17286/A 2.13 ns

The worst path runs through ``_60644_`` (``xor2_1``), whose net the repair
had given a clone (``clone17286``, ``clkbuf_4``) 220 um away. The stage
times the layout with extracted parasitics only, so a net that the repair
creates has no wire at all in its view. The routed net came to 67.75 fF
and a slew of 2.13 ns.

Sizing only
-----------

Setup repair in the ECO now sizes cells and swaps pins only
(``-skip_buffering -skip_gate_cloning -skip_buffer_removal``), so every
net keeps its extracted wire. On layout B's routed database, in a session
of its own, that took setup from -0.907 to -0.066 ns with 390 cells
upsized. Hold repair still inserts buffers, next to their loads.

On layout C (run record ``outline_c``) the first round took setup from
-0.210 ns to +0.011 ns before its reroute and to -0.063 ns on the
extraction of its result. On the final's layout FC it took -1.623 ns to
-0.898 ns before the reroute, but the reroute of 8,703 nets left
-7.341 ns on extraction: one rerouted net, between two cells 45 um apart
that had not moved, came to 0.271 pF. A sizing change that moves many pins
in a crowded band therefore needs its reroute checked as well.

Not run or not known
--------------------

* Why ``_58014_/B`` has no access point on the routed database, when the
  route stage's router connected it, is not known.
* The first ECO record (``eco_converged``) also started from about 69,000
  violations, with a script that had no retry. That run was not examined
  again.
* A session that mixes extracted nets with placement estimates for the
  new ones was tried for the repair. Without an incremental global route
  it crashed at its first move (a sizing-only run without one crashed in
  the global router's callback), and with one its first pass had not
  finished after 17 minutes, so it was stopped.
* Setup repair with buffering allowed (cloning still off) on layout C's
  ECO database stopped at its first buffer move with RSZ-0074 ("Failed to
  build tree from global routes ... found route to 1 pins, expected 4"),
  since the routed nets have no global routes in the incremental session.
* The second ECO round was run on layout B only up to its repair. On
  layout C it ran to the end (7 cells resized, 49 nets rerouted, 285 s of
  detailed route) and took setup from -0.063 to -0.026 ns at sign-off.
