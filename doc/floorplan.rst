Floorplan and clocking
======================

The block is one flat level, ``fde``, on sky130hd. Eight SRAM macros stand in
two rows of four, and the logic lives in a central band between the rows, in
two outer channels and in the gaps and ends of the rows. Data enters at the
west end of the band and leaves at its east end. The floorplan is written in
``flow/fde/floorplan.tcl``, which finds every macro by its instance and
master name and computes its place from the settings in
``flow/fde/setup.tcl``.

Macro rows
----------

From west to east each row holds an input buffer, two banks and a weight
memory, in the order in which data passes through them.

========  ===========  ==================================  ===========
row       orientation  macros, west to east                port-1 face
========  ===========  ==================================  ===========
south     R0           u_ibuf0, u_bank0, u_bank1, u_wgt0   north
north     MX           u_ibuf1, u_bank2, u_bank3, u_wgt1   south
========  ===========  ==================================  ===========

We read the pin sides from the kit's LEF views. Both masters carry port 1 on
the top edge of the master (``dout1`` and ``clk1``), and port 0 on the bottom
edge (``din0``, ``dout0``, ``wmask0`` and part of ``addr0``), all on met4.
``csb0``, ``web0`` and the rest of ``addr0`` sit low on the west edge on met3,
and ``csb1`` and part of ``addr1`` high on the east edge. ``clk0`` is on the
west edge of the 512x32 macro and on the bottom edge of the 256x32 macro. So
R0 in the south row and MX in the north row turn both port-1 faces towards
the band, and the port-0 faces towards the outer channels, where the write
flops and ``dout0`` capture flops of each wrapper are placed.

Every macro of a row has its port-1 face on one line, which gives the band
straight edges. Global routing works on 6.9 um gcells counted from the die
origin, and the face pins are 1.06 um deep. Each face is placed so that its
pins lie in one gcell whose band-side edge is outside the macro: the north
face 0.8 um above a gcell line and the south face 0.8 um below one. With
the south face 0.8 um above a line, as first built, the pins straddled it,
and the nets to them overflowed on the zero-capacity edge inside the macro
(428 gcells, run record ``gap81_congestion``). Macro x positions are
snapped to 0.92 um, the met4 pitch, which is also a multiple of the site
width.

Outline
-------

The outline is sized for 43.5% utilization, defined as the standard-cell
area of the final layout (no fill, decap or tap cells) over the core area
less the macro footprints. It is measured by ``scripts/utilization.tcl``.

==========================================  ==================
item                                        value
==========================================  ==================
macro footprints, 4 x 683.10 x 416.54
plus 4 x 479.78 x 397.50                    1.901 mm2
scan-inserted cell area after synthesis     0.627 mm2
growth to the routed layout (estimate)      x 1.15
routed cell area (estimate)                 0.721 mm2
free area at 43.5%                          1.658 mm2
core area                                   3.559 mm2
core at 2:1, snapped to sites and rows      2668.00 x 1332.80 um
utilization of that core at 0.721 mm2       43.6%
==========================================  ==================

The growth factor is the middle of the 10 to 20% expected from the scan
netlist to routing (clock tree, timing repair and hold buffers). It is an
estimate until the first routed run, from whose measured cell area the
outline is frozen. The die adds 10.12 um on the west and east and 10.88 um
on the south and north for pins, which is four rows and 22 sites.

Outline derived from the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first routed run (run record ``route_first``) measured 687,937 um2 of
standard cells on the finished layout, without fill and tap cells but with
the 5,877 antenna diodes, which is 41.57% of the present core. Detailed
routing moves no cell, so this area holds for that placement, though the
layout still has routing violations and the ECO that clears them may add
cells. At 43.5% by the same definition the outline becomes:

==========================================  ==================
item                                        value
==========================================  ==================
routed cell area                            0.688 mm2
free area at 43.5%                          1.581 mm2
core area                                   3.483 mm2
core at 2:1, snapped to 485 rows and sites  2639.94 x 1319.20 um
utilization of that core                    43.50%
die (core plus the pin margins)             2660.18 x 1340.96 um
die area                                    3.567 mm2 (3,567,195 um2)
==========================================  ==================

The rows still fit: each needs 2,605.44 um of width, which leaves 34.5 um at
the east end, and the band loses 13.6 um of height. The 8% more logic of
the final drop would bring the same core to 47.0%. The present runs keep
the 2,668.00 x 1,332.80 um core until the outline is frozen in the limits.

Width and gaps
--------------

Each row holds 2,325.76 um of macro. Every signal between the band and a
macro's outer face passes through a gap or a row end, because the macros
block met1 to met4. Counting nets with pins on both sides of a row on the
first placed RTL gave about 190 crossings of the north row and 130 of the
south row: port-0 signals, scan links, clock nets and high-fanout trees.
Spread over three gaps and two row ends, that is up to 60 a passage, and
with the port-0 signals of two macros meeting at a gap, up to 100.

On met2 (0.46 um pitch) and met4 (0.92 um pitch) together a passage holds
3.26 tracks per micron. The first gaps of 40.48 um filled at the route
stage's adjustments and overflowed onto the macros (15,388 gcells, see the
run record ``backend_route_overflow``). We now use 80.96 um (88 met4
pitches), about 260 tracks less a met4 stripe, which also follows the rule
of at least 60 um between SRAMs of this kit.

============================  =========
item                          um
============================  =========
west end of each row          36.80
three gaps of 80.96           242.88
macros                        2325.76
east end of each row          62.56
core width                    2668.00
============================  =========

The core at 2:1 is wider than the 2,605 um that the row needs, so the
aspect stays at 2:1 and the banks keep their R0 and MX orientation. The
remaining width is the east end of the rows, where the band and the east
port meet.

The west end of each row is 36.80 um, over the 14 um below which a row gets
no tap, so that no macro is flush with the core edge and every row segment
beside a macro is long enough for taps. Row segments shorter than 28 um are
removed (``cut_rows -row_min_width``), and a 2 um halo around each macro
holds no rows.

Height
------

=======================================  ==================  ==================
item                                     beside 512x32 (um)  beside 256x32 (um)
=======================================  ==================  ==================
south outer channel                      54.78               73.82
south row                                416.54              397.50
central band                             401.80              401.80
north row                                416.54              397.50
north outer channel                      43.14               62.18
core height (490 rows)                   1332.80             1332.80
=======================================  ==================  ==================

The band edges follow from the gcell rule above. The south face is the
lowest allowed line that leaves at least 49.68 um below the taller macros,
which gives a 54.78 um channel. The north face is the lowest allowed line at
or above the one that would leave 49.68 um above them, so the north channel
came out 6.5 um shorter (43.14 um).

The outer channels hold the port-0 flops of each wrapper: 32 write data, 9
address and 2 control flops and 32 ``dout0`` capture flops, about 2,500 um2
a macro, which uses under a tenth of the channel beside it. Global placement
also fills the channels with band logic, whose nets then cross the macros.
Right after global placement, every channel cell that is not on a net of a
macro pin is therefore unplaced and placed again by incremental global
placement under hard blockages over the channels, with the port-0 cells and
the port flops locked. This step comes ahead of scan stitching, so that no
chain is stitched through cells that later leave the channels. The row ends, between the core edge and the first
or last macro of a row, are passages for port-0 nets like the gaps, and are
cleared in the same step. Input rotator logic left in the 37 um west ends
detoured around the macros and missed setup by 6 ns at global-route
parasitics (run record ``route_first``). Beside the
256x32 macros the channels are 19 um taller, because their port-1 face is on
the same line as that of the taller 512x32 macros.

Blockages
---------

A soft placement blockage covers each of the six gaps between macros. Global
placement then leaves the gaps to the port-0 wiring, and only repair buffers
may be legalized there. Without it the placer fills the gaps with logic and
global routing overflows at their mouths.

Pins
----

Pins are placed by ``place_pin`` at computed positions on routing tracks, so
that they stay where they are when the netlist changes.

=================================  ======  =====  ============================================
pins                               edge    layer  position
=================================  ======  =====  ============================================
``w_*``                            west    met3   centred on the band, 2.72 um pitch
``e_*``                            east    met3   centred on the band, 2.72 um pitch
``r_*``, clocks, resets            north   met2   centred on the middle gap, 1.84 um pitch,
                                                  ``clk_core`` at the middle
``scan_in[i]``, ``scan_out[i]``    south   met2   below the middle of chain i's slice
``test_mode``, ``scan_en``         south   met2   west of the middle
=================================  ======  =====  ============================================

The middle gap of the north row lies between ``u_bank2`` and ``u_bank3``, at
the middle of the core, because the row is symmetric.

Every west and east port flop must stand within 100 um of its pin. After
global placement, any that lies further than 60 um from its pin is moved 20
um inside it, and legalization gives it a site.

Power grid
----------

==========  ===========  ==========  ===========  ==================================
layer       direction    width (um)  pitch (um)   role
==========  ===========  ==========  ===========  ==================================
met1        east-west    0.48        row          rails on every row
met4        north-south  1.60        54.28        stripes between and beside macros
met5        east-west    3.20        108.80       straps over the whole die, the
                                                  block's supply pins
==========  ===========  ==========  ===========  ==================================

The supply is one net pair, ``VPWR`` and ``VGND``. The SRAMs' ``vccd1`` and
``vssd1`` join them. Each SRAM ring has met4 sides, and the met5 straps that
cross it drop vias onto them, so every 397 to 417 um tall macro is fed at
three or four points on each side. met5 straps alternate ``VPWR`` and
``VGND`` every 54.4 um.

Static drop is dominated by the macros (4 mW each, about 2.2 mA at 1.8 V).
The logic's current reaches a met4 stripe from at most 27 um of met1 rail,
and a stripe carries it at most 54 um to a strap, so the drop below the
straps is small next to the 54 mV (3%) allowed per rail. The drop is
measured by sign-off on the routed layout and is not yet run.

Clocking
--------

``clk_core`` enters at the middle of the north edge, above the middle gap.
One tree, built in the clock stage, is to be balanced to the flops and to
the sixteen macro clock pins together, so that read data meets its capture
flops with the skew of any other path. The macro clock pins sit on the
port-1 faces at the band (``clk1``) and on the port-0 side (``clk0``), so
the tree reaches into the outer channels through the gaps. ``clk_reg`` has a
small tree beside the register block, whose clk_reg flops take the register
port from the north pins.

The tree is built by the clock stage (``flow/fde/clock.tcl``) after
placement. The runs recorded with this floorplan stop at placement, with
ideal clocks, so no tree has been measured against it yet.

Scan chains
-----------

All flops become scan flops after synthesis, and eight chains are stitched
by placement.

=======  ========  =========================================================
chain    clock     flops
=======  ========  =========================================================
0        clk_reg   every clk_reg flop
1 to 7   clk_core  one seventh of the clk_core flops each, in slices of the
                   core from west (chain 1) to east (chain 7)
=======  ========  =========================================================

On the first placed RTL (6,276 flops) chain 0 held 90 flops and chains 1 to 7
held 882 to 884, under the limit of 1,000.

Each chain runs north along the west half of its slice and back south along
the east half, in 50 um bands, so that it starts and ends near its pins on
the south edge. A chain never ends on the first stage of a synchronizer.
``scan_out[i]`` is driven by a buffer from the chain's last flop, which
replaces the constant that the RTL drives.
