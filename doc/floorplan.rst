Floorplan and clocking
======================

The block is one flat level, ``fde``, on sky130hd. Eight SRAM macros stand in
two rows of four, and the logic lives in a central band between the rows,
with the port-1 flops of each memory wrapper in an outer channel beside its
macro. Data enters at the
west end of the band and leaves at its east end. The floorplan is written in
``flow/fde/floorplan.tcl``, which finds every macro by its instance and
master name and computes its place from the settings in
``flow/fde/setup.tcl``.

Macro rows
----------

From west to east each row holds an input buffer, two banks and a weight
memory, in the order in which data passes through them.

========  ===========  ==================================  ===========
row       orientation  macros, west to east                port-0 face
========  ===========  ==================================  ===========
south     MX           u_ibuf0, u_bank0, u_bank1, u_wgt0   north
north     R0           u_ibuf1, u_bank2, u_bank3, u_wgt1   south
========  ===========  ==================================  ===========

We read the pin sides from the kit's LEF views. Both masters carry port 0 on
the bottom edge of the master and port 1 on the top edge, all on met4. The
rest of port 0's control is on the west edge and the rest of port 1's
address on the east edge, both on met3 and within 100 um of the bottom
edge. Only ``csb1`` sits high on the east edge.

=========================  ====================================  ====================================
edge of the master         512x32 signal pins                    256x32 signal pins
=========================  ====================================  ====================================
bottom (port 0)            72: din0, dout0, wmask0, 2 addr0,     74: din0, dout0, wmask0, 1 addr0,
                           2 addr1                               4 addr1, clk0
top (port 1)               35: dout1, 2 addr1, clk1              34: dout1, 1 addr1, clk1
west                       10: 7 addr0, csb0, web0, clk0         9: 7 addr0, csb0, web0
east                       6: 5 addr1, csb1                      4: 3 addr1, csb1
=========================  ====================================  ====================================

Each wrapper registers both ports at the macro. Port 0 takes 32 write-data,
8 or 9 address and 2 control flops and 32 capture flops. Port 1 takes 8 or
9 address and 2 control flops and 32 capture flops. MX in the south row and R0 in the north row turn the port-0 face,
with twice as many pins, towards the band, and the port-1 face towards an
outer channel. Every signal from an outer face to the band passes through a
gap or a row end, because the macros block met1 to met4, so this choice
sets the crossing count. On placed layouts we counted the nets with pins in
an outer channel and in the band (a short OpenROAD query over every net):

==========================================  ==========  ==========
layout                                      south row   north row
==========================================  ==========  ==========
port 1 at the band, 95,699-cell netlist     303         371
port 0 at the band, 54,601-cell netlist     157         232
==========================================  ==========  ==========

The north row carries the register port, clocks and resets from the north
pins as well (86 nets), which is why it has more crossings than the south
row.

Global routing works on 6.9 um gcells counted from the die origin, and the
face pins are 1.06 um deep. Each band face is placed so that its pins lie in
one gcell whose band-side edge is outside the macro. The south row's face
(the top edge of its macros) therefore lies 0.8 um below a gcell line, and
the north row's face (their bottom edge) 0.8 um above one. With the south
row's face 0.8 um above a line, as first built, the pins straddled it and the nets to
them overflowed on the zero-capacity edge inside the macro (428 gcells, run
record ``gap81_congestion``). The macro height then sets where the outer
face falls. It is 3.56 um (512x32) or 1.90 um (256x32) inside the gcell
next to its line, and with port 0 on the outer face of the 512x32 macro
(3.34 um) 13 to 21 gcells over ``u_wgt1`` overflowed. Port 1 on that face
has half the pins. Macro x positions are snapped to 0.92 um, the met4
pitch, which is also a multiple of the site width.

Outline
-------

Utilization is defined as the standard-cell area of the final layout (no
fill, decap or tap cells) over the core area less the macro footprints. It
is measured by ``scripts/utilization.tcl``, and the base is sized for
43.5%.

==========================================  ==================
item                                        value
==========================================  ==================
macro footprints, 4 x 683.10 x 416.54
plus 4 x 479.78 x 397.50                    1,901,004 um2
routed cell area of the last layout         680,210 um2
routed cell area aimed at                   675,000 um2
free area at 43.5%                          1,551,724 um2
core area needed                            3,452,728 um2
core width, from the macro rows             2538.74 um
core height, 500 rows                       1360.00 um
utilization of that core at 675,000 um2     43.50%
utilization at 680,210 um2                  43.84%
die (core plus the pin margins)             2558.98 x 1381.76 um
die area                                    3,535,896 um2
==========================================  ==================

The routed cell area comes from the last layout of this netlist (run record
``fitted_route``), which was timed with wire values fitted to sign-off's
extraction and routed at 50.85% in the previous core of 469 rows
(1275.68 um). Its repair after the clock tree added about 15% of cell area,
much of it on wires across a band that stood at 57% density. The taller
band should need less of that repair, so we aim 5,000 um2 below that
layout. The one-point band of the utilization target then accepts a routed
cell area from 659,465 to 690,499 um2. The die stays within the
specification's goal of 3,567,195 um2, which would allow 504 rows.

The core width follows from the macro rows and the height from the area,
which gives an aspect of 1.87 for the core and 1.85 for the die. The die adds 10.12 um on the west and east
and 10.88 um on the south and north for pins, which is four rows and 22
sites. The 8% more logic of the final drop brings the same core to about
47%. The final revision may move macros, so it can take height from the
outer channels if its own placement density check calls for it.

The first layout in this core (run record ``outline_c``) routed at 43.17%
(669,856 um2 of cells) after its ECO, and the final revision at 46.57%, so
the routed area came out about 5,000 um2 below the aim.

The outline is frozen with the commit that brings it in. Pins, met4 stripes
and met5 straps are placed from the core outline alone, so the final
revision keeps them however its netlist and macros differ.

Width and gaps
--------------

Each row holds 2,325.76 um of macro.

============================  =========
item                          um
============================  =========
west end of each row          14.72
three gaps of 61.18           183.54
macros                        2325.76
east end of each row          14.72
core width                    2538.74
============================  =========

A passage carries about 45 crossings from the outer channel, half from each
neighbouring macro (11 input and 32 capture nets a macro, a clock and scan
links), and the middle gap of the north row adds the 86 register-port,
clock and reset nets. On met2 (0.46 um pitch) and met4 (0.92 um pitch) a
passage holds 3.26 tracks per micron, or about 2.7 after the route stage's
adjustments and two met4 stripes. A 61.18 um gap therefore holds about 165
vertical tracks, which is at least 1.2 times the 131 nets of the busiest
gap. That is also the 60 um that the kit's SRAMs should keep
between them. The first gaps of 40.48 um, with port 0 outside, filled at
the route stage's adjustments and overflowed onto the macros (15,388
gcells, see the run record ``backend_route_overflow``).

The row ends are passages, and their rows (12.42 um, 27 sites) hold only
the drivers of the SRAM address and mask pins on the outer macros' end
faces, since those pins must be driven from within a few microns (SRAM
input drivers below). Each row-end row gets a tap at its core edge, which
tapcell leaves out on rows under 14 um, and each row end a pair of met4
stripes of its own. The placement moves every other cell out of them. A
2 um halo around each macro holds no rows.

Height
------

=======================================  ==================  ==================
item                                     beside 512x32 (um)  beside 256x32 (um)
=======================================  ==================  ==================
south outer channel                      27.18               25.52
south row                                416.54              397.50
central band                             470.80              512.20
north row                                416.54              397.50
north outer channel                      28.94               27.28
core height (500 rows)                   1360.00             1360.00
=======================================  ==================  ==================

Each macro's band face is the allowed gcell line nearest to an outer
channel of 27.20 um (``outer_channel``), so the shorter 256x32 macros leave
the band 41.4 um taller beside them and the outer faces of a row stay
within 2 um of one line.

An outer channel holds the port-1 flops of each wrapper and the horizontal
wiring from the port-1 face to the passages. At the mouth of a passage
about 45 nets run side by side. A 27 um channel has 80 met1 and 40 met3
tracks, or about 90 after the adjustments, so the wiring takes half of it,
and the 43 flops of a wrapper take about 1,400 um2 of the 12,300 to 18,500
um2 beside its macro. We placed and routed the same netlist with channels of 27 and 19 um
(run record ``floorplan_flipped``). Both routed globally with no overflow,
but the first detailed-route iteration left 53,293 violations with 27 um
and 71,466 with 19 um, so the band's 14 um of extra height does not pay for
the narrower channels.

Global placement also fills the channels with band logic, whose nets then
cross the macros. Right after global placement, every channel cell that is
not on a net of a macro pin is therefore moved to the mean position of the
cells and pins that it connects to outside the channels (or to the band's
edge, where that mean falls in a channel), and legalization gives it a
site. The port-1 cells and the port flops stay where they are. This step
comes ahead of scan stitching, so that no chain is stitched through cells
that later leave the channels. The clock tree and repair may place buffers
in the channels. In the 469-row core, incremental global placement under
hard blockages over the channels did this step, but in the 500-row core it
set its own target density below the band's and diverged.

Placement density
~~~~~~~~~~~~~~~~~

The band holds nearly all of the logic, so its density sets whether
detailed routing converges. With 675,000 um2 of cells the band (about
1.18 mm2 of rows in the 500-row core) comes to about 56% at the end of the
flow. Placement
spreads cells to a target density of 0.55, and ``scripts/density.tcl``
measures the placed density by region (band, outer channels, gaps, row
ends) and in 50 um bins inside the band. The previous floorplan put the
band at 62.9% on the routed layout, with 97% of the cell area in it, and
no detailed route on met1 to met4 converged there.

Blockages
---------

A soft placement blockage covers each of the six gaps between macros. Global
placement then leaves the gaps to the crossing wires, and only repair
buffers may be legalized there. Without it the placer fills the gaps with
logic and global routing overflows at their mouths.

Pins
----

Pins are placed by ``place_pin`` at positions computed from the core
outline, on routing tracks, so that they stay where they are when the
netlist or the macro positions change.

=================================  ======  =====  ============================================
pins                               edge    layer  position
=================================  ======  =====  ============================================
``w_*``                            west    met3   centred on the core, 2.72 um pitch,
                                                  ``w_ready`` near the middle
``e_*``                            east    met3   centred on the core, 2.72 um pitch,
                                                  ``e_ready`` near the middle
``r_*``, clocks, resets            north   met2   centred on the core, 1.84 um pitch,
                                                  ``clk_core`` at the middle
``scan_in[i]``, ``scan_out[i]``    south   met2   below the middle of chain i's slice
                                                  (chains 1 to 7)
``test_mode``, ``scan_en``         south   met2   west of chain 4's pair, with chain 0's
                                                  ``scan_in[0]`` and ``scan_out[0]``
=================================  ======  =====  ============================================

The core's middle falls on the middle gap of the north row, between
``u_bank2`` and ``u_bank3``, because the row is symmetric.

Every west and east port flop must stand within 100 um of its pin. The east
output flops also take ``e_ready`` on their load enable, so each is judged
against two pins. With ``e_ready`` at the end of the edge, as first built,
those flops were placed between the two pins and legalization pushed one
104 um from its data pin (clean clone of commit 133b61e). With the
handshake pins in the middle of each edge no such pair is more than 16
pitches (44 um) apart. After global placement, any port flop that lies
further than 60 um from one of its pins is moved 20 um inside the centre of
its pins, and legalization gives it a site.

SRAM input drivers
------------------

The SRAM Liberty limits the slew at the address and mask pins (``addr0``,
``addr1``, ``wmask0``) to 0.04 ns, the top of the range over which the
macro's timing tables are characterized. The macro measures slew from 10%
to 90% and the cells from 20% to 80%, so the limit is 0.030 ns in the
cells' terms. The pin takes 6.89 fF. At ss_100C_1v60, read from the kit's
Liberty into 8.5 fF (the pin and about 1.6 fF of wire), no buffer comes
near it and an inverter meets it only with a sharp input:

=====================================  ====================  ====================
cells into 8.5 fF, 20% to 80%          slew, 0.1 ns input    slew, 0.75 ns input
=====================================  ====================  ====================
``buf_12`` (best buffer)               0.045 ns              0.047 ns
``clkinv_8``                           0.030 ns              0.073 ns
``bufinv_16`` then ``clkinv_8``        0.031 ns              0.032 ns
``buf_8``, ``inv_16``, ``clkinv_16``   0.028 ns              0.028 ns
=====================================  ====================  ====================

Each such pin therefore gets the chain of ``buf_8``, whose output slew does
not depend on its input, ``inv_16`` and ``clkinv_16``, which keeps the
address's polarity. The chain adds about 0.72 ns to the address path at
the slow corner. There are 168 chains (22 pins on each 512x32 macro and
20 on each 256x32), 65 um2 each and about 10,900 um2 in all. The place
stage puts the ``clkinv_16`` outside the halo on the pin's face and the
other two a row or a cell further out, gives each cell the nearest free
sites, last stages first, and fixes the chains before global placement,
which then places the logic round them. On the first placed layout the
last stage's output sat 8.9 um from its pin on average and 14.3 um at
most, and the estimate read 0.0369 ns at the median pin and 0.0375 ns at
the worst, in the macro's terms.

The nets inside each chain and its last two cells are dont_touch, because
``repair_design`` stops (RSZ-0090) on a net into these pins that it may
change. The ``buf_8`` and the net into it stay open to repair and to the
0.75 ns limit, since the resizer also stops (RSZ-3006) where it would
buffer a net in front of a dont_touch cell. The pins on the end faces of
the outer macros face the row ends, which is why those keep their rows.
A west row end carries about 36 vertical tracks beside its stripe pair
against about 32.5 crossing nets at its band end, a margin of 1.10 rather
than the 1.2 of the gaps, which the first routed layout is to show.

Power grid
----------

==========  ===========  ==========  ===========  ==================================
layer       direction    width (um)  pitch (um)   role
==========  ===========  ==========  ===========  ==================================
met1        east-west    0.48        row          rails on every row
met4        north-south  1.60        54.28        stripes between and beside macros
met4        north-south  1.60        row end      one pair in each row end
met5        east-west    3.20        108.80       straps over the whole die, the
                                                  block's supply pins
==========  ===========  ==========  ===========  ==================================

The supply is one net pair, ``VPWR`` and ``VGND``. The SRAMs' ``vccd1`` and
``vssd1`` join them. Each SRAM ring has met4 sides, and the met5 straps that
cross it drop vias onto them, so every 397 to 417 um tall macro is fed at
three or four points on each side. met5 straps alternate ``VPWR`` and
``VGND`` every 54.4 um.

Static drop is dominated by the macros (4 mW each, about 2.5 mA at 1.60 V).
In the band the logic's current reaches a met4 stripe from at most 27 um of
met1 rail, and a stripe carries it at most 54 um to a strap, so the drop
below the straps is small next to the 48 mV (3% of 1.60 V) allowed per
rail. An outer channel is lower than the 54.4 um between straps, so at most
one strap crosses it and at least one of the two nets has none over it
there. That net's rails reach a strap through a gap, over up to about
340 um of met1. The port-1 flops draw too
little for that to exceed a few millivolts. Sign-off measured
0.10% on the routed layout of the previous floorplan (run record
``clean_signoff``). The stripes and straps are placed from the core's
origin at fixed pitches, so the met5 straps and the x positions of the met4
stripes follow the outline and not the netlist. The stripes are cut where
a macro stands, so a macro that moves changes only their segments.

Clocking
--------

``clk_core`` enters at the middle of the north edge, above the middle gap.
One tree, built in the clock stage, is to be balanced to the flops and to
the sixteen macro clock pins together, so that read data meets its capture
flops with the skew of any other path. The macro clock pins sit on the
port-1 faces in the outer channels (``clk1``) and on the port-0 side at the
band (``clk0``), so the tree reaches into the outer channels through the
gaps, where the port-1 flops also sit. ``clk_reg`` has a
small tree beside the register block, whose clk_reg flops take the register
port from the north pins.

The tree is built by the clock stage (``flow/fde/clock.tcl``) after
placement.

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
