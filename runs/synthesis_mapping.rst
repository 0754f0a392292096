Synthesis mapping: area script against the delay script
=======================================================

The first synthesis of the full RTL (commit ac63133) came out at about
100,000 cells with the flow's ABC script, against the plan's 37,000. We
synthesized the same RTL a second time with Yosys's stock ABC script at
the clock period (``abc -D 12121``, no buffering or sizing script of our
own) and took both through scan replacement, floorplan, power grid and
placement on the same outline (2,668.0 x 1,332.8 um core) to see which
one the placed timing allows. Both runs read assertions out of the RTL
(``read_slang --ignore-assertions``) and used Kogge-Stone adder maps. The
area run used a scratch copy of ``flow/fde/synth.tcl`` under ``build/``;
it is not committed.

Timing was read at placement with ``constraints/fde_func.sdc`` (scan enable
and test mode held low, 5% OCV, 3% setup uncertainty, ideal clocks) at
ss_100C_1v60, with placement parasitics. No ``repair_timing`` had run.

Results
-------

================================  ==================  ==================
item                              stock ABC script    flow's ABC script
================================  ==================  ==================
cells after synthesis             55,009              99,830
cell area after synthesis (um2)   467,020             595,716
cell area after scan (um2)        512,446             616,441
flops (all scan)                  6,276               6,276
placement density (GPL-0019)      36.2%               47.8%
setup WNS, func (ns)              -2.98               +0.92
setup TNS, func (ns)              -384.8              0.0
================================  ==================  ==================

The worst path of the area run is a two-step stage of the input rotator's
CORDIC (``u_input.u_offset.u_rot``), 14.26 ns against 11.28 ns required::

   u_input.u_offset.u_rot.r_q[5][5]/CLK  -> ... 5 x maj3_1 ... -> 7 x maj3_1 ...
   u_input.u_offset.u_rot.x_q[1][56]/D   14.26  data arrival
                                         -2.98  slack (VIOLATED)

The stock script turned the 19-bit add and subtract of each micro-rotation
into ripple chains of ``maj3`` cells, because without wires its delay model
put the cone inside the period. The phase tracker's rotator and its angle
accumulator failed the same way (-2.41 and -2.38 ns). The flow's script
keeps fast adders in those cones, and its worst functional path is a
complex multiplier stage of the engine with +0.92 ns.

Decision
--------

We keep the flow's script. It meets the placement bar (worst slack no
worse than -0.6 ns) with margin, at 1.8 times the cells and 1.2 times the
area of the stock script. The plan's 37,000 cells was an estimate; the
block is about 55,000 cells with an area-oriented mapping and about
100,000 with the delay-oriented mapping that its clock needs, and the
README reports both. The outline follows the delay-oriented area.

Not done: a delay target for the stock script below the period, which
might keep fast adders with fewer cells (one run at ``-D 8000`` gave the
same 54,208 cells and was stopped before placement).
