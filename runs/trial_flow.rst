Flow trial on a stand-in top
============================

Before the RTL existed we took the flow from synthesis to detailed placement
on a stand-in top under ``build/flowtrial`` (never committed): the block's
real port list, the eight macros behind wrappers of the same names, a
register port with two synchronizers, one clock gate and about 1,200 flops
of registered datapath. It decided how the SRAM black boxes are read and
found four faults in the flow scripts.

SRAM black boxes
----------------

The wrappers instantiate the kit macros with ``#(.VERBOSE(0))``. With only
the Liberty view loaded, slang stops::

   error: parameter 'VERBOSE' does not exist in 'sky130_sram_1kbyte_1rw1r_32x256_8'

Reading the kit's behavioural model as a black box fails too, because slang
rejects the model's use of ``mem`` before its declaration. The flow now
writes a header-only copy of each model (ports and parameters) at run time
and reads it with ``--blackboxed-module``. Yosys then writes the parameters on
each instance; ``setparam -unset`` removes them, so OpenROAD reads plain
instances of the LEF macros.

Faults found and fixed
----------------------

- ``scan_replace`` reported 8 flops without a scan twin. They were the
  macros, which count as sequential masters. The count now skips blocks and
  clock gates.
- The stitcher stopped with ``invalid command name "NULL"`` on the clock
  gate, which has an ``SCE`` pin but no ``D``. Scan flops are now those with
  an ``SCD`` pin.
- Every register was unclocked after placement, although the SDC had been
  read without an error. OpenROAD's ``with_output_to_variable`` evaluates its
  script in its own scope and swallows errors, so ``$core_period`` was
  undefined and no clock was created. The flow now catches SDC messages with
  its own ``capture``, which raises errors again.
- With ``test_mode`` free, the worst path ran from ``test_mode`` through the
  reset bypass to every flop's reset pin (recovery, -2.78 ns). ``test_mode`` is
  static in every mode, so the flow now holds it low by case analysis, while
  ``scan_en`` stays free for hold repair of the shift paths.

Results
-------

===========================  ==============  ==============
item                         first run       after the fixes
===========================  ==============  ==============
stage reached                detailed place  detailed place
WNS at ss_100C_1v60 (ns)     no clocks       -2.78 (reset bypass path)
TNS (ns)                     no clocks       -202.34
utilization                  16.2%           16.2%
===========================  ==============  ==============

The stand-in is a third of the block's size, so its utilization and slack
say nothing about the block. It served only to debug the scripts, and the
last fix (``test_mode`` held low) was not run on it again.
