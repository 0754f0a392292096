SC-FDE burst demodulator: integration
=====================================

``fde`` is a flat hard block on sky130hd, 2558.98 um wide and 1381.76 um
tall, that the hub's return-link demodulator chip places four times, one per
carrier group. Samples come from the channelizer on the west edge, soft
symbols leave for the LDPC decoders on the east edge, and the register port,
clocks and resets are on the north edge. The test ports are on the south
edge. The block routes signals on met1 to met4 only. Its supply straps on
met5 are also the chip's straps over the block.

What is seen at the ports and registers is specified in *SC-FDE burst
demodulator: interface*, and the floorplan is derived in *Floorplan and
clocking*. This note gives what the chip team needs to place, connect and
time the block.

Every layout figure below comes from the ``final.odb`` of layout C, the base
in the 500-row outline (run record *Layout C: the 500-row outline*), unless
another layout is named. Pin positions were read from that database by the
pin table of ``make handoff``, and the timing-model figures come from the
models that ``make handoff`` wrote from it with its sign-off parasitics. The SRAMs have a typical Liberty view only, so every
timing figure is an estimate. The block is not signed off (see Known
misses). Layout C was built from the RTL before commit 7786f12, which
mended the offset correlator's overflow and the register port's
cross-domain resets, and with the SRAM pins' 0.04 ns slew limit waived.
Layouts E and FE2 of the present RTL have been routed only with the router
stopped early, so they still carry shorts, and ``make handoff`` wrote their
views for a check of the flow and not for use (run record *Capped routes of
E and FE2*). Every view of this note is therefore of the earlier design.
Its ports, pins, straps and register map are those of the present design,
and the reset outcomes of the register port are those of the
specification's Resets section.

Revisions
---------

======================  ==========================================  ======================
revision                what it is                                  layout
======================  ==========================================  ======================
base (``fde``)          the frozen RTL of commit c732694, with      layout C
                        8-bit soft symbols on the east port
final (``fde_final``)   the base with LLR scaling from a per-block  layout FC
                        noise estimate
======================  ==========================================  ======================

Both revisions have the same outline, pins, met5 straps and cell name
(``fde``), so a chip built around the base takes the final without
changes outside the block. The final revision adds ``LLR_CONTROL`` at
address 0x0020. Its bit 0 (``enable``) selects LLRs in place of soft
symbols. It resets to 0 with ``rst_core_n`` and keeps its value through
``rst_reg_n``. With ``enable`` at 0 the final revision sends exactly what
the base sends, in the same cycles. The base reads ``LLR_CONTROL`` as 0, so
software tells the revisions apart by writing 1 there and reading it back.
The LLR format is a proposal that the hub customer has not approved yet
(*SC-FDE burst demodulator: block specification*, LLR output).

Hand-off views
--------------

``make handoff`` writes the views of one revision into
``BUILD_DIR/handoff`` from the finished layout and the parasitics of a
sign-off run on it::

   make handoff
   make handoff BUILD_DIR=build/fde_final DESIGN_JSON=eco/final/design.json \
     SIGNOFF_OUT=build/signoff/fde_final

The target reads only ``final.odb``, ``final.gds`` and the sign-off SPEF
files, and it stops if one of them is missing. It never starts a flow
stage.

========================  ==================================================
file                      content
========================  ==================================================
``fde.gds``               the streamed layout, top cell ``fde``
``fde.lef``               abstract: pins, obstructions on every layer up to
                          met4 over the whole outline, supply pins on met5
``fde_CORNER.lib``        timing model at ss_100C_1v60, tt_025C_1v80 and
                          ff_n40C_1v95 (see Timing models)
``fde.v``                 netlist without supplies, fill and tap cells
``fde_power.v``           netlist with ``VPWR`` and ``VGND`` and every cell
                          of the layout, for LVS
``fde_CORNER.spef``       the sign-off parasitics at each corner
``fde_MODE.sdc``          the constraints of the modes ``func``, ``capture``
                          and ``shift``, written out with every name and
                          reference resolved
``fde_pins.rpt``          pin and supply-shape positions from the database
========================  ==================================================

After writing, the target reads every view back and fails if one is
missing, empty or unreadable. Each Liberty model must hold the cell
``fde`` with exactly the abstract's signal pins and directions, and some
timing arcs. The abstract must have its supply pins on met5 only and
obstructions on met1 to met4. Both netlists must link with ports equal to
the abstract's pins, each SDC must be read on the logical netlist without a
warning, and the GDS must have the single top cell ``fde``. On the base
database every view passed. The SDCs refer to registers inside the block
(see Port budgets), so the logical netlist is the one to read them with.

Pins
----

All signal pins are 0.3 um wide and reach 1.2 um into the die from its
edge. West and east pins are on met3 at a pitch of 2.72 um, north and south
pins on met2 at a pitch of 1.84 um. Positions are the centres of the pin
shapes, in um from the lower left corner of the die, listed from the first
to the last bit named. The first table gives the y positions of the west
and east edges (x = 0.60 and x = 2558.38).

==============  =====  ====  ==================  ==================
bus             edge   dir   first bit           last bit
==============  =====  ====  ==================  ==================
``w_i``         west   in    [11] at 638.18      [0] at 668.10
``w_carrier``   west   in    [3] at 670.82       [0] at 678.98
``w_valid``     west   in    681.70
``w_first``     west   in    684.42
``w_last``      west   in    687.14
``w_ready``     west   out   689.86
``w_tag``       west   in    [7] at 692.58       [0] at 711.62
``w_q``         west   in    [11] at 714.34      [0] at 744.26
``e_carrier``   east   out   [3] at 649.06       [0] at 657.22
``e_i``         east   out   [7] at 659.94       [0] at 678.98
``e_valid``     east   out   681.70
``e_first``     east   out   684.42
``e_last``      east   out   687.14
``e_ready``     east   in    689.86
``e_tag``       east   out   [7] at 692.58       [0] at 711.62
``e_q``         east   out   [7] at 714.34       [0] at 733.38
==============  =====  ====  ==================  ==================

The second table gives the x positions of the north and south edges
(y = 1381.16 and y = 0.60).

==============  =====  ====  ==================  ==================
pin or bus      edge   dir   first bit           last bit
==============  =====  ====  ==================  ==================
``r_wdata``     north  in    [31] at 1183.81     [0] at 1240.85
``r_addr``      north  in    [15] at 1242.69     [0] at 1270.29
``r_write``     north  in    1272.13
``r_req``       north  in    1273.97
``rst_reg_n``   north  in    1275.81
``clk_reg``     north  in    1277.65
``clk_core``    north  in    1279.49
``rst_core_n``  north  in    1281.33
``r_ack``       north  out   1283.17
``r_rdata``     north  out   [31] at 1285.01     [0] at 1342.05
``scan_in``     south  in    see Scan
``scan_out``    south  out   see Scan
``test_mode``   south  in    1267.53
``scan_en``     south  in    1269.37
==============  =====  ====  ==================  ==================

The handshake pins ``w_ready`` and ``e_ready`` sit at the middle of their
edges. The west and east buses are not mirror images, because the east
symbols are 8 bits wide against 12 in the west. Note that ``clk_core`` has
``clk_reg`` and ``rst_core_n`` as its neighbours at 1.84 um, so the chip's
clock route to the pin should be spaced or shielded on its last stretch.

Supply and power grid
---------------------

The supply pins are ``VPWR`` and ``VGND``. The SRAMs' ``vccd1`` and
``vssd1`` are joined to them inside the block and are not pins. The pins
are the block's met5 straps, 3.2 um wide, which run east to west across
the whole die and alternate between the nets every 54.4 um. Each
full-width strap also has a 1.6 um square shape at each end, at the die
edge.

=======  =====================================  ==========================
net      y of the strap (lower edge, um)        x extent (um)
=======  =====================================  ==========================
VGND     36.48 + 108.8 k, k = 0 to 12           0 to 2558.98
         (36.48 to 1342.08)
VPWR     90.88 + 108.8 k, k = 0 to 11           0 to 2558.98
         (90.88 to 1287.68)
VPWR     20.50                                  10.12 to 2548.86
VGND     27.30                                  10.12 to 2548.86
VPWR     1356.70                                10.12 to 757.27
VPWR     1353.30                                758.87 to 2548.51
VGND     1360.10                                758.87 to 2548.51
=======  =====================================  ==========================

The last five rows are straps near the south and north edges that run
over the core only. pdngen leaves the northern ones in pieces at
different heights, with a break from x = 757.27 to 758.87 um. Below met5
the block has met4 stripes of 1.6 um at a pitch of 54.28 um, a pair more
in each row end beside the outer macros, and met1 rails on every row, none
of which are pins.

The abstract obstructs every layer up to met4 over the whole outline and
leaves met5 free apart from the supply pins, so the chip can meet the
straps with its own and route met5 between them. The block has no other
met5 shapes.

The sign-off run on layout C measured these figures on the sustained
workload (``test=workload``, mode ``func``, corner tt_025C_1v80):

==========================================  ==========================
figure                                      value
==========================================  ==========================
total power                                 128.2 mW (131.7 mW on
                                            layout FC)
of which the eight SRAMs                    63.1 mW
of which the clock network                  15.6 mW
leakage                                     0.11 mW
static IR drop, worst rail                  0.108% (1.94 mV)
==========================================  ==========================

The drop was computed with every met5 supply shape of the block held at
the rail, and the percentages are of 1.80 V. The chip's drop down to the
straps adds to it. Of the limit of 3% of 1.60 V (48 mV) per rail, the
block takes 1.94 mV, which leaves 46 mV on each rail for the chip's own
grid and package.

Clocks and resets
-----------------

==============  ============  ==============  ==========================================
pin             operation     test modes      minimum pulse or length
==============  ============  ==============  ==========================================
``clk_core``    82.5 MHz      25 MHz          timed at 50% duty, with 4.06 ns of
                (12.121 ns)                   pulse-width slack at ss
``clk_reg``     25 MHz        25 MHz          timed at 50% duty
                (40 ns)
``rst_core_n``  active low    passed through  4 ``clk_core`` cycles
``rst_reg_n``   active low    passed through  4 ``clk_reg`` cycles
==============  ============  ==============  ==========================================

The two clocks are asynchronous to each other. The pulse-width slack is
the sign-off figure of layout C in mode ``func`` (4.79 ns at tt and
4.92 ns at ff). The specification gives no duty-cycle tolerance, so the
chip should deliver both clocks at 50% within its own uncertainty. The
SDCs carry a setup uncertainty of 3% of each period (0.364 ns and 1.2 ns)
and a hold uncertainty of 0.05 ns.

Both resets assert asynchronously and are released through a two-stage
synchronizer on their own clock. Either may be asserted alone or both
together, in any order. Neither clears a register of the other clock
domain. The ``clk_reg`` side sees ``rst_core_n`` through a synchronizer
of its own, so the pin also reaches the D input of that synchronizer's
first flop, under the same ``set_max_delay``. In the test modes each synchronizer passes its
reset pin straight through, so the tester drives the resets directly in
capture.
The raw reset pins are bounded by a ``set_max_delay`` of one ``clk_core``
period (12.121 ns) to the synchronizers, with no hold check.

The clock trees start at the pins. The models give these insertion delays
from each pin to the registers (rising edge, without a port driver):

==============  ===============  ===============  ===============
clock           ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
==============  ===============  ===============  ===============
``clk_core``    2.57 to 3.44 ns  1.46 to 1.97 ns  0.97 to 1.31 ns
``clk_reg``     0.69 to 0.87 ns  0.40 to 0.51 ns  0.27 to 0.35 ns
==============  ===============  ===============  ===============

The chip's tree must allow for this latency on the paths between the block
and its neighbours (see Port budgets).

Port budgets
------------

Each port budget is the time outside the block, counted from the mean
clock arrival at the block's registers and not from the clock pin. In the
written SDCs this appears as ``-reference_pin`` on a register near that
mean, chosen across all three corners. The chip therefore meets the
budgets when the neighbours' registers are clocked at the same mean
arrival as the block's, which is the pin time plus the insertion delay
above.

=================================================  =========  ==================  ==================
ports                                              clock      input delay         output delay
                                                              (min, max)          (min, max)
=================================================  =========  ==================  ==================
``w_*`` data, ``w_valid``, ``w_ready``             clk_core   0, 4.5 ns           0, 4.5 ns
``e_*`` data, ``e_valid``, ``e_ready``             clk_core   0, 5.8 ns           0, 5.8 ns
``r_req``, ``r_write``, ``r_addr``, ``r_wdata``    clk_reg    0, 20 ns
``r_ack``, ``r_rdata``                             clk_reg                        0, 20 ns
``test_mode``, ``scan_en``, ``scan_in[1..7]``,     clk_core   0, 40% of the       0, 40% of the
``scan_out[1..7]``                                            period              period
``scan_in[0]``, ``scan_out[0]``                    clk_reg    0, 16 ns            0, 16 ns
=================================================  =========  ==================  ==================

The 40% of the ``clk_core`` period is 4.85 ns in mode ``func`` and 16 ns in
the test modes, where ``clk_core`` runs at 40 ns. The west and east budgets
stay at 4.5 and 5.8 ns in the test modes. Every input is driven by a
``sky130_fd_sc_hd__buf_4`` and every output loaded with 10 fF in the
SDCs, and the maximum transition is 0.75 ns.

The data, handshake, register and reset inputs present 2.8 to 5.9 fF in
the ss model. The clocks and a few test inputs present far more, so the
chip's drivers must be sized for them:

==================  ==========================================
pin                 capacitance at the pin, ss model
==================  ==========================================
``scan_in[0]``      213 fF (chain 0 starts beside the register
                    block)
``test_mode``       146 fF
``scan_en``         89 fF
``scan_in[3]``      54 fF
``clk_core``        154 fF
``clk_reg``         141 fF
==================  ==========================================

``scan_out[0]`` likewise drives 198 fF of its own wire to the south edge.

The register handshake crosses between the clocks inside the block. The
SDCs bound both directions with a ``set_max_delay`` of 12.121 ns and no
hold check. The chip needs no constraint of its own across the block.

Timing models
-------------

Each ``fde_CORNER.lib`` was written by ``write_timing_model`` in an
OpenROAD session of its own, with only that corner's cell Liberty, the
SRAMs' typical view and that corner's sign-off SPEF loaded. With several
corners in one session the fast view would take the slow corner's
clock-to-output, which hides hold at the chip. The models come from the
``func`` constraints with propagated clocks and without port drivers,
because a driving cell would be counted into every arc. The chip adds its
own drivers.

From the models at 10 fF of load (worst over the bits of each group):

===================================  ==============  ==============  ==============
figure                               ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
===================================  ==============  ==============  ==============
``w_*`` inputs, setup at the pin     -1.24 ns        -0.89 ns        -0.62 ns
``w_*`` inputs, hold at the pin      1.87 ns         1.16 ns         0.76 ns
``e_ready``, setup                   0.77 ns         0.26 ns         0.00 ns
``e_ready``, hold                    1.91 ns         1.18 ns         0.82 ns
``e_*`` outputs, clock to output     4.06 to 4.91    2.27 to 2.69    1.49 to 1.74
                                     ns              ns              ns
``w_ready``, clock to output         5.01 to 5.13    2.74 to 2.82    1.79 to 1.84
                                     ns              ns              ns
register inputs, setup               1.82 ns         0.84 ns         0.49 ns
register inputs, hold                -0.14 ns        0.00 ns         0.04 ns
``r_ack``, ``r_rdata``, clock to     2.70 to 3.65    1.42 to 1.93    0.91 to 1.21
output                               ns              ns              ns
===================================  ==============  ==============  ==============

The hold figures at the ``clk_core`` inputs are large because the block's
tree adds 1 to 3.5 ns after the pin. A neighbour clocked straight from the
same root as the block's pin, without that latency, will miss hold at the
block.

Note the following when using the models:

* They cover mode ``func`` only. The test modes are timed with the
  netlist, the SPEF and ``fde_capture.sdc`` or ``fde_shift.sdc``.
* They carry the block's boundary arcs only. The setup miss inside the
  block (see Known misses) is not visible in them.
* ``VPWR`` and ``VGND`` appear as plain input pins with no capacitance,
  not as supply pins.
* The cell's ``area`` in the Liberty is not the outline. The abstract's
  size, 2558.98 x 1381.76 um (3,535,896 um2), is.

Scan
----

``test_mode`` and ``scan_en`` select the mode: ``func`` (0, 0), ``capture``
(1, 0) and ``shift`` (1, 1). Both must be held at 0 in operation. Both
clocks run at 25 MHz in the test modes. Every flop is a scan flop, and
clock gates take ``test_mode`` on their test enable. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``, and no chain mixes clock domains.

=======  ========  ======  =====================  =====================
chain    clock     flops   ``scan_in`` x (um)     ``scan_out`` x (um)
=======  ========  ======  =====================  =====================
0        clk_reg   90      1271.21                1273.05
1        clk_core  884     190.67                 192.51
2        clk_core  884     553.15                 554.99
3        clk_core  884     916.09                 917.93
4        clk_core  884     1287.77                1289.61
5        clk_core  884     1641.05                1642.89
6        clk_core  884     2003.99                2005.83
7        clk_core  878     2366.47                2368.31
=======  ========  ======  =====================  =====================

The chain lengths are those of layout C, and every chain flushed on it in
the project's scan shift simulation. A shift therefore takes 884 cycles of
the 40 ns test clock. On layout FC the clk_core chains hold 945 flops
each. ``scan_out`` is
driven from each chain's last flop through a buffer.

Known misses
------------

Neither revision is signed off, and no layout of the present RTL has
finished (run record ``layout_e``). These items stand open, each with the
figure of the sign-off run on layout C, D4 or FD (run records
``outline_c``, ``layout_d4`` and ``layout_d``). The views of this note's
figures are those of layout C; layouts D, D2, D4 and FD were handed off
too (``make handoff`` in their sign-off runs).

* Setup at ss_100C_1v60 in mode ``func`` misses by 0.026 ns on 2 of
  14,568 endpoints of the base on layout C, in the complex multipliers
  (``u_engine.g_cmul[3]``), and by 0.135 ns on 6 endpoints on layout D4,
  whose views come from its route stage, before any ECO round. The final
  misses by 1.540 ns on 626 endpoints on layout FD.
* Hold is met at every corner and mode on layouts C and FD (+0.031 ns the
  least, on FD). D4's route stage misses on two port-1 address pins of
  ``u_bank2`` (-0.118 ns at ss_100C_1v60, -0.068 ns at ff_n40C_1v95),
  which the ECO's hold repair serves.
* Clock slew at tt_025C_1v80 is 305 ps against 150 ps on 23 clock pins of
  layout C; it passes on D2 (103 ps), D4 (122 ps) and FD.
* The SRAM address and mask pins were held to 0.75 ns on these layouts,
  not to the macros' 0.04 ns, so their SRAM input timing was read past the
  tables' range. The present flow drives each pin from a chain of three
  cells (0.0375 ns at worst on layout E's placement estimates).
* Slew over 0.75 ns at ss_100C_1v60 on 24 pins of layout C (an SRAM
  address pin of ``u_ibuf1`` the worst, 0.918 ns), on 263 pins of layout
  D4's route stage (the worst, 1.333 ns, on a net that carries an antenna
  diode) and on 11 of layout FD.
* Layout C's scan chain 0 ends on the first stage of the
  ``u_regs.u_ack_sync`` synchronizer, so ``scan_out[0]`` is driven from
  it; the chains of D2, D4 and FD do not.
* Layouts D4 and FD hand off views of their route stages, whose 234 and
  124 nets break the antenna rule. They are in their handed-off GDS.
* Utilization is 45.84% on layout D4 and 45.77% on FD, outside the
  specification's 43.5% and 47% within one point.
* The placement density check fails on D4's placed database, whose
  90th-percentile band bin reaches 0.640, just over its limit of 0.640.
* D4's ECO rounds leave router violations at the mouth of the north gap
  between ``u_bank2`` and ``u_bank3``, below the register port's pins,
  where the register file is placed. No ECO round of D4 has finished, so
  no handed-off view of D4 comes from a repaired layout.
* The final's best layout so far, FD10, has no sign-off figures: it read
  -0.90 ns after global-route repair (an estimate) and was still in
  detailed routing when this note was written.
