Resumed route stage
===================

Layout E's and FE2's route stages had been started again from their saved
global-route databases (``ROUTE_FROM=global_route``) after a router fault
and a flow fault (run record ``layout_e``). This session ran both again
that way, E at eight threads and FE2 at seven, from commit 69173a8.

Neither converged. The router's counts, iteration by iteration::

   E resumed     93,367  72,600  69,770  28,265  15,947  11,636  8,997
                  7,951   7,228   6,766   5,222   4,526   4,109
   FE2 resumed  139,723 115,605 108,922  55,938  39,006  32,307
   D4, one run   75,455  53,586  49,959  17,323  ...     1,723 in the 8th

E's thirteen iterations took 3 h 50 min, and from the eighth on each
removed only 7 to 20% of what was left, where D4 had 1,723 in its eighth
and 101 in its 22nd. At that rate E would have needed tens of further
iterations, so both runs were stopped.

The router's report after E's second iteration (a scratch run of the
same resume at seven threads, with a report after every iteration) put
20,020 of its 20,328 markers in the band (the report holds at most 10,000
of one type), 63 within 3 um of an SRAM input chain, 150 in the north
outer channel and 62 in the middle north gap, mostly met1 shorts and
spacing. So the markers lay where the logic is, not at the chains or the
row ends.

Picture: ``route_resume_markers.png``, E's clock-stage density picture
(``make image-cts``) with those 20,328 markers in orange, drawn by
``flow/lib/layout_image.py`` from the scratch run's report. They spread
over the band, with a cluster at the mouth of the middle north gap.

The cause: the resume itself
----------------------------

The same database was then routed in one session, from E's clock-stage
database with the route stage as committed (scratch build folder, seven
threads, capped at two iterations). Its global route and repair gave
E's figures to the picosecond (-1.737 ns, then -0.750 ns with no
overflow), and the router's counts were::

   E, one session   70,694  54,470

against 93,367 and 72,600 for the resume. Session 14's first route of E,
in one session, had also read 54,470 in its second iteration. A resumed
session has no global routes of the router's own, only the guides saved
in the database, and its antenna repair and detailed route worked from
those (1,005 antenna violations found in both, then 682 left against 693,
371 jumpers against 361, 3,674 diodes against 3,685); the detailed route
that followed started a third worse and fell behind from there. FD's resumed route in session 13 (105,627 falling to 8,008 in
eleven iterations, run record ``layout_d4``) fits the same pattern.

Change
------

From commit d73e793 the resumed route stage routes the block globally again,
with the same layer adjustments, before its antenna repair (flow/fde/
route.tcl, RESUMED GLOBAL ROUTE), and the router writes its markers every
fifth iteration (``-drc_report_iter_step 5``), so that a stalled route
leaves a map.

The changed stage was tried on a copy of E's global-route database
(scratch build folder, seven threads, stopped in its second iteration).
Its global route came to 4,256,996 um of wire against the one-session
stage's 4,260,122 um, with no overflow, and its first iteration left
70,329 violations, against 70,694 in one session and 93,367 for the old
resume.

E's route stage was then started again by make in one session, from its
clock-stage database, at eight threads, with commit d73e793's flow (whose
one-session path is unchanged). It followed session 14's one-session
route at nine threads iteration by iteration (70,694, 54,470, 51,314,
18,845 and 9,158 against 76,883, 54,470, 51,317, 18,848 and 9,158) and
stopped at the end of its fifth iteration on the same fault::

   Completing 100% with 9158 violations.
   Error: net36438 1 pin not visited #guides = 114
   Error: checkConnectivity break, net net36438
   INSTTERM: (INST/CELL/TERM/NET) u_phase.u_rot.y_q\[2\]\[5\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_2 SCE net36438
   [ERROR DRT-0206] checkConnectivity error.

The pieces that the check could not reach are a short met1 and met2
path from the SCE pin of that flop, so the router left the pin's own
stub apart from the rest of the scan-enable net. The fault repeats at
eight and at nine threads. E's route stage was started again in a
scratch build folder with the router's seed for the order of its rip-up
and reroute set to 7 (``-or_seed 7``, through a ``ROUTE_SEED`` variable of
commit 1e97ecb's route stage), at eight threads.

It gave the same counts, iteration by iteration (70,694, 54,470, 51,314,
18,845), and stopped on the same fault at the end of its fifth: this
router's seed does not move it, and the variable was taken out of the
flow again. A resumed stage with its new global route
starts from a slightly different state (70,329 against 70,694) and was
not taken past its first iteration.

FE2 in one session
------------------

FE2's route stage was run the same way, in one session from its
clock-stage database (scratch build folder, seven threads, capped at two
iterations). Its global route and repair gave FE2's figures again
(-1.891 ns, then -0.975 ns with no overflow), and its first iteration
left 92,723 violations, against 139,723 for its resume.

Resumed route with its own global route, and FE2 in one session
---------------------------------------------------------------

Both routes were started by make at commit e5d017f, side by side, at
07:44 on 2026-12-28, and were still routing when the session ended,
so neither route database is kept and neither revision has a sign-off:

* E, ``ROUTE_FROM=global_route make route BACK_END_THREADS=8`` (the
  resumed stage, which routes the block globally again; 4.26 m of wire,
  no overflow).
* FE2, ``make route BACK_END_THREADS=7`` with the final's variables, in
  one session from its clock-stage database.

E's resumed route passed the point where every one-session route of E
had stopped on DRT-0206 (its fourth optimization iteration, the fifth in
all), and ran 27 iterations without a router fault (counts to 14:44)::

   E, resumed   76,430 53,309 52,180 19,341 9,928 6,134 3,959 3,362 2,836
                2,551 1,607 1,420 1,078 961 931 906 827 1,848 966 635 534
                531 498 498 436 1,195 704
   D4           75,455 53,586 49,959 17,323 ...  1,723 in the 8th, 101 in
                the 22nd, none in the 42nd

So it falls, but slower than D4: 436 violations after 25 iterations,
where D4 had 101 after 22. Its first iteration left 76,430, against
70,329 on the copy resumed in session 15 and 70,694 in one session, so
the resume's first global route does not give the same state from run
to run. The later iterations ran on about one thread (7 to 23 minutes
each), so the violations sit in few routing windows.

The router's marker files were binned by a scratch script, which is not
in the tree (regions by the floorplan's coordinates, 100 um bins, nets
counted over all markers). E's 25th iteration
(``reports/route_drc.rpt-25.rpt``)::

   markers 1,195: band 1,052, gap M north 127, over u_bank2 16
   types   Short 960, Metal Spacing 231, cut 3, Min Hole 1
   layers  met1 618, met2 452, met3 110, met4 12
   densest 100 um bin: x 1,200 to 1,300, y 900 to 1,000 um, 1,121 markers
   within 3 um of an SRAM input chain: none

and its 20th: 534 markers, 430 in the same bin. The bin is the north
mouth of the middle gap, beside the south-east corner of ``u_bank2``,
where D4's fifth ECO round's last violations also stood (1,249 by
946 um). Among the nets with most markers overall are
``u_regs.rdata_core[5]`` and ``[13]``, register read data.

FE2's route, counts to 14:44::

   FE2          99,839 74,935 70,407 31,608 17,597 12,318 9,461 7,947
                6,654 5,509 3,785 3,055 2,005 1,744 1,652 1,553 1,402
                2,889 1,171 821

Its 15th iteration's markers: 1,553, of which 1,313 in the band and 236 at
the north mouth of the east gap, 909 in the bin at x 1,700 to 1,800,
y 900 to 1,000 um beside that mouth, and none near a chain.

Both routes' crowding is at a north gap mouth, in one 100 um bin each,
and not at the chains or the row ends. A soft blockage or a lower
placement density at those mouths, judged at global route, is the change
that the maps point to; it was not tried. No new picture was drawn for
these routes; ``route_resume_markers.png`` is the session-15 resume's.
