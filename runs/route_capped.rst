Capped routes of E and FE2
==========================

Neither E nor FE2 converges in the detailed route of one session (run
record ``route_resume``). To get the first figures of the present RTL on
routed layouts, both route stages were capped with ``ROUTE_END_ITER``,
finished from the route stage (``FINISH_STAGE=route``, fill and GDS, no
ECO) and signed off. The violations that the router left stand as misses.

First attempt, lost
-------------------

Both stages were started by make at 15:24 on 2026-12-28 with the flow of
commit 3fd6506: E resumed (``ROUTE_FROM=global_route``, 8 threads,
``ROUTE_END_ITER=14``) and FE2 in one session (7 threads,
``ROUTE_END_ITER=8``). Each repeated the counts of the session before
exactly, iteration by iteration, up to its cap::

   E     76,430 53,309 52,180 19,341 9,928 6,134 3,959 3,362 2,836 2,551
         1,607 1,420 1,078 961 931
   FE2   99,839 74,935 70,407 31,608 17,597 12,318 9,461 7,947 6,654

So a resumed route of E, like FE2's, repeats at a fixed thread count; the
differences that record ``route_resume`` reports came from the different
global-route databases that the resumes started from.

After the router, both stages stopped in their last lines::

   Error: route.tcl, 160 invalid command name "NDS)"

The route script had been edited on disk (commit e17058f) while the
stages ran, and OpenROAD reads its script command by command as it runs
it, so the rest of the file no longer lined up. Neither database was
written. Only the router's last reports were kept, binned by the scratch
script of record ``route_resume``::

   E, 15th iteration    931 markers: band 890, gap M north 19,
                        over u_bank2 22; met1 579, met2 302;
                        680 in the bin x 1,200 to 1,300, y 900 to 1,000 um
   FE2, 9th iteration   6,654 markers: band 6,229, gap E north 419;
                        met1 4,944, met2 1,544; 1,136 in the bin
                        x 1,700 to 1,800, y 900 to 1,000 um

Neither report has a marker in a row end or within 3 um of an SRAM input
chain.

The knots
---------

Both knots sit in the top rows of the band, within about 15 um west of
the south-east corner of a north-row bank, at the mouth of the gap beside
it: ``u_bank2`` and gap M for E, ``u_bank3`` and gap E for FE2. A query of
the clock-stage databases gives the cells there:

* E: the register file's read data flops (``u_regs.rdata_core[4]`` and
  ``[7]``, ``sedfxbp_2``) and the decode of its read select, whose nets
  (``net34010``, ``net34011``, ``net33728``) carry many of the markers.
  Gap M is the way down from the register port's pins on the north edge.
* FE2: the weight unit's divider (``u_weight.low_step``,
  ``u_weight.div_m_q``) with its buffers.

The 20 um bin at the E knot holds cells at 0.95 of its area with 129 pins,
which is dense but not the densest of the band. Several bins elsewhere
read over 1.0 with no knot, so the knot is cell density where the gap's
through-traffic turns into the band, not density alone.

A global route of E's clock-stage database in a scratch run (no repair)
counted 155 nets with guides in a 20 by 26 um box at ``u_bank2``'s corner
and 141 at ``u_bank3``'s west corner across the same mouth. Two changes
to the global route were tried there and neither was taken:

===========================================  ========  ===========  ============
global route                                 overflow  wire (m)     nets at the
                                                                    corner
===========================================  ========  ===========  ============
flow (met1 0.2, met2 0.1)                    0         4.197        155
met1 0.4, met2 0.3, met3 0.1                 278       4.450        146
0.5 on met1 to met4 at six gap-mouth boxes   144       4.278        124
===========================================  ========  ===========  ============

Most of the nets at the corner end on cells there (156 pin guides in the
box), so the global router cannot take them away from it. The change that
the knots call for is at placement, where record ``gap_mouths`` showed
that a cap on the whole mouth only moves the register file south and
fills the gap. It is still open.
