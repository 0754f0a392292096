Synthesis: ABC choice mapping against the delay script
======================================================

Detailed routing of the 95,700-cell netlist does not converge in a session
(runs/route_repair_groute.rst), so we measured how much of the cell count
the timing needs. Each variant re-ran ABC on a saved copy of the netlist
just before ABC, from the synthesis of commit 31e5ee5, in a scratch clone;
the best ones went through the flow's own placement stage on four threads.
None of this is in the flow yet.

Findings
--------

- The delay target does nothing with a script file. Yosys passes ``-D`` only
  to its own default scripts, so the flow's ``map -B 0.9`` maps every cone
  for least delay without a required time. The netlist is mostly small
  gates (32,071 ``nand2_1``, 11,794 ``inv_1``, 10,571 ``nor2_1``), and the
  same with or without ``-D``.
- With the stock script, ``-D`` from 6,000 to 12,121 ps gives the same
  54,248 cells, and ABC's own estimate stays at 12.16 ns. Its ``dc2`` step
  rewrites the Kogge-Stone carry trees into ripple chains. Without ``dc2``
  the estimate falls to 8.89 ns.
- ABC's choice mapper (``&dch`` and ``&nf``) without ``dc2``, with the
  existing buffering and sizing and a second ``upsize -c -W 5``, gives 54,681
  cells and 487,574 um2, against 95,699 cells and 569,958 um2.

Results
-------

Timing at placement parasitics, ideal clocks, func mode, ss_100C_1v60.

==============================  ===========  ==============  ==========
item                            flow script  choice mapping  change
==============================  ===========  ==============  ==========
cells after synthesis           95,699       54,681          -43%
cell area after synthesis       569,958 um2  487,574 um2     -14%
placed cell area                646,232 um2  567,066 um2     -12%
utilization (project script)    39.05%       34.27%
WNS / TNS at placement          +1.37 / 0    -0.34 / -1.33
failing endpoints               0            6
==============================  ===========  ==============  ==========

The worst placed path runs in the phase tracker's rotator
(``u_phase.u_rot.r_q[1][13]`` to ``u_phase.u_rot.y_q[0][56]``) through a
``maj3_1`` at 0.99 ns and a long wire. After the clock tree and repair the
same netlist met setup in func mode (+0.07 ns, 59 endpoints repaired, 310
hold buffers). Global routing of the first form of the script (without the
second upsize) had no overflow, with met1 use falling from 43.7% to 36.7%
and wire length from 4.52 m to 3.52 m, at -0.60 ns.

Other variants, each stopped once its synthesis figures showed it could not
win: the flow script without ABC's sizing (-2.4% cells, -2.36 ns without
wires); ``map -B 0.9 -D 12121`` (-16% cells); the stock script at any
``-D`` (-2.84 ns in the phase tracker's angle path); the choice mapper on
every module before flattening (a path from the offset estimator into the
vectoring CORDIC that ABC cannot see, -1.23 ns); the flow script on the
CORDIC modules alone (-26% cells).

What the change needs
---------------------

The script change is::

   strash
   &get -n
   &dch
   &nf
   &put
   buffer -c
   upsize -c
   dnsize -c
   upsize -c -W 5

- The placed utilization drops to 34.27%, under the floorplan check's
  36.25% to 43.5% window, so CI would fail on the present outline. The
  outline must be derived again from the new area. A core near 3.20 mm2
  (about 2,520 x 1,260 um) is a first estimate; the macro rows and gaps
  bound the width.
- The farthest east port flop was 98.6 um from its pin and one variant broke
  the 100 um limit after the clock tree, as the memory-pass change did
  (runs/rtl_check.rst). The port-flop placement needs margin first.
- Not run on the new netlist: routing, hold at the fast corner, the test
  modes, equivalence, the rtl check and the bench on the netlist.
