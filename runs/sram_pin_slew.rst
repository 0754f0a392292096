SRAM address and mask slew
==========================

The kit's SRAM Liberty limits the slew at ``addr0``, ``addr1`` and
``wmask0`` to 0.04 ns. Until this change the flow's run-time copy of the
Liberty deleted that limit, and sign-off listed the 168 pins under
``[[timing.macro_pin]]``, so they were held only to the SDC's 0.75 ns and
every SRAM setup and hold figure at them was read up to 20 times past the
input slews over which the macro's tables are characterized (0.00125 to
0.04 ns). Layout C's sign-off had read 0.918 ns on an address pin. The
copy now keeps the kit's Liberty as it is, sign-off reads the kit's file
directly, and the listing is gone.

Limit in the cells' terms
-------------------------

``repair_design`` stops on the restored limit::

   [ERROR RSZ-0090] Max transition time from SDC is 0.040ns. Best achievable transition time is 0.043ns with a load of 0.01pF

(a flop, a 512x32 macro and ``repair_design``, in a scratch session). With
the nets into the pins dont_touch it passes and leaves them alone, so the
flow drives the pins itself. The first driver was a ``bufinv_16`` and a
``clkinv_8`` beside each pin, inserted after global placement. It read
0.041 to 0.048 ns at every pin on placement estimates, while the
``clkinv_8`` output read 0.030 ns::

   0.0084    0.0299    0.0599    1.5684 ^ sram_driver_162_last/Y (sky130_fd_sc_hd__clkinv_8)
             0.0399    0.0001    1.5685 ^ u_wgt1.u_macro/addr1[7] (sky130_sram_2kbyte_1rw1r_32x512_8)

The wire does not cause the step. The macro's Liberty measures slew from
10% to 90% and the cells' from 20% to 80%, so OpenSTA gives the pin the same
edge as 4/3 of the cells' figure, and the limit is 0.030 ns in the cells'
terms. By the kit's slow Liberty only a ``clkinv_16`` with a sharp input
meets that. A search over chains of up to three cells, each loaded by the
next and the last by 8.5 fF, found ``buf_8``, ``inv_16`` and ``clkinv_16``
best at 0.0277 ns (0.0369 ns in the macro's terms) whatever the input slew
up to 0.75 ns, at 0.72 ns of delay.

Placement
---------

Inserted after global placement and legalized with the logic, the pairs
sat 8 to 25 um from their pins. The chains are therefore inserted before
global placement, given the nearest free sites by the place stage itself,
last stages first, and fixed, so that the logic is placed round them. The
detailed placer could not do this, because it legalizes every cell or
none (DPL-0036 with the logic still unplaced). Three faults of the stage
showed on the way and are fixed in it:

* cells created by odb were left unplaced and failed ``check_placement``
  (DPL-0003);
* ``global_connect`` skips dont_touch cells, so 1,344 supply pins were
  open until the supplies went on first;
* the resizer stops where it would buffer a net in front of a dont_touch
  cell (RSZ-3006, in the timing-driven global placement and in
  ``repair_design``), so the chain's first cell is not dont_touch, and
  the dont_touch net behind it keeps it.

A net named like its cell then stopped sign-off's netlist read::

   ERROR: Failed to detect width for identifier \sram_driver_0_2!

so the chain nets are named apart. The placed databases of layouts E and
FE had their 504 chain nets renamed by a script before the clock stage,
with nothing else changed.

Figures
-------

===================================  ===========  ===========  ================
placed database, estimate            pins         over 0.04    median, worst
===================================  ===========  ===========  ================
pairs after global placement         168          168          0.042, 0.048 ns
chains before global placement       168          0            0.0369, 0.0375 ns
===================================  ===========  ===========  ================

The chains' last stage sat 8.9 um from its pin on average and 14.3 um at
most. The chains add about 10,900 um2, 0.3 points of utilization. The
sign-off figure on an extracted layout is in the record of layout E.
