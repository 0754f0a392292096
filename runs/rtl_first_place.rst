First placement of the RTL
==========================

The first RTL that elaborated was taken through synthesis, floorplan, power
grid and placement with the outline of the floorplan document (2668.00 x
1332.80 um core). It was read from a file list of our own under
``build/flowtrial``, because the design JSON did not exist yet. The run
decided the outline and two flow constraints.

.. image:: rtl_first_place.png

Picture: ``make image-place`` (macros grey, soft blockages hatched, cell
area per 20 um bin from light to dark blue in steps of 20%).

Size
----

=================================  ==========
item                               value
=================================  ==========
cells after synthesis              97,728
synthesized cell area              0.582 mm2
flops, clk_core                    6,186
flops, clk_reg                     90
cell area after scan replacement   0.627 mm2
placed utilization                 39.17%
=================================  ==========

The cell count is 2.6 times the plan's 37,000 and near the 111,000 that
sign-off allows a synthesized netlist of a 74,000-cell limit. ABC's delay
mapping alone gives about 1.8 times the cells of an area mapping, and
12,359 of the cells are ``inv_1``. The area (0.627 mm2 with scan) is 27%
over the plan's 0.495 mm2, so the outline was sized from it.

Slack
-----

The first report, at ss_100C_1v60 with 5% OCV and 0.364 ns setup
uncertainty, ideal clocks and LEF wire RC::

   tns max -4621.87
   wns max -5.57
   u_ibuf0.p0_addr_q[0]$_DFF_P_/SCE (sky130_fd_sc_hd__sdfxtp_4)   11.41   16.97   -5.57 (VIOLATED)

Every one of the worst 1,000 endpoints was a scan enable pin. The flow times
``scan_en`` at the functional period, so its 6,276-load tree (about 6 ns)
plus a 4.85 ns input delay missed 12.121 ns. In every mode of sign-off the
path is either held constant (func, capture) or timed at 40 ns (shift). The
flow now times ``scan_en`` over three clk_core periods and no longer times
``test_mode`` at all, which is static; both stay free for buffering and hold
repair. The same database, timed again with that change:

=========================  ======  ======
item                       before  after
=========================  ======  ======
WNS (ns)                   -5.57   +0.92
TNS (ns)                   -4621   0.00
=========================  ======  ======

The worst path now runs in the engine's complex multiplier, from
``u_engine.u_butterfly.even_sum_re_q[1]`` to
``u_engine.g_cmul[0].u_cmul.b_re[16]`` (10.30 ns of 11.22 ns required), through
a 30-stage carry chain of ``nand2`` and ``o21ai`` cells.

Sign-off early run
------------------

``signoff run --early`` on this database first failed the ``sdc`` check
because no port entry gave drivers, loads, the scan ports' budgets or any
budget in the test modes. The configuration now gives them, and the run
passed lock, sdc, constrained, exceptions and taps (SIGNOFF PARTIAL).

A crossings run on the same database listed the register handshake, the
held access and read data, and the two resets, and drafted the
``[[crossing]]`` entries of the sign-off configuration. With them it passed
10 of 10 items; the test-mode reset bypass stands as ``other``, which
sign-off takes on its reason alone.

Open points
-----------

- ``e_ready`` reaches only load enables through logic in the phase tracker's
  east port (``rtl/fde_phase.sv``, port_load), so it has no port flop and the
  floorplan check fails on it.
- One ``dout0`` pin of ``u_wgt1`` was left over its 0.03 pF capacitance limit
  (0.04 pF) after repair.
- ``test_mode`` kept a 1.18 ns slew (limit 0.75 ns) because it was under case
  analysis in this run, which stops its buffering. The flow no longer holds it.
- Timing rests on ideal clocks, LEF wire RC and the typical-only SRAM views,
  so it is an estimate.
