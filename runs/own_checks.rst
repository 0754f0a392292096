Targets, utilization and density checks
=======================================

The sign-off command holds the bench to the sustained-workload throughput
and the latency, which are goals in the limits file. It does not measure the
first-block delay or the throughput of the shortest stated burst, and it
gives the placed areas without holding utilization to its target. Two scripts of
our own cover these, and ``make signoff`` now runs them after the command,
together with the scan flush of the final database. A third script holds
the placed density of the band to the placer's target, in ``make check``
and so in CI and ``make signoff``. We ran each on good and bad inputs.

Targets check
-------------

``scripts/targets.sh`` builds the testbench on the RTL with Verilator 5.046
(the files that ``design.json`` lists, the kit's SRAM and cell models with
``-DFUNCTIONAL``, four build jobs, a single simulation thread). It then runs
``test=first_block`` and ``test=short_burst`` with their plusargs from
``design.json``, a 12.121 ns ``clk_core`` and seed 1, and reads the
``FIGURE`` lines. The bounds are those of *SC-FDE burst demodulator: block
specification*, sections First-block delay and Throughput. The build takes
about 28 s and the two runs under a second::

   $ scripts/targets.sh
   first_block_cycles 1933 <= 2200: PASS (test=first_block)
   block_cycles 647.5 <= 650: PASS (test=short_burst)
   TARGETS PASS

``short_burst`` measures ``block_cycles`` over blocks 15 to 45 of its 60,
one period of the two carriers' 15-block bursts.

=====================  =======  ========
figure                 bound    measured
=====================  =======  ========
first_block_cycles     2,200    1,933
block_cycles           650      647.5
=====================  =======  ========

The environment can tighten a bound, and the script refuses a looser one.
With the first-block bound tightened to 1,900 the check failed and exited
with 1::

   $ TARGETS_FIRST_BLOCK_MAX=1900 scripts/targets.sh
   first_block_cycles 1933 > 1900: FAIL (test=first_block)
   block_cycles 647.5 <= 650: PASS (test=short_burst)
   see build/checks/targets/ for the logs
   TARGETS FAIL

``TARGETS_BLOCK_CYCLES_MAX=640`` failed ``block_cycles`` in the same way.
On a copy of the checkout in ``build/checks/broken/`` whose bench printed
``n/a`` for the first-block figure and no ``block_cycles`` line, both
targets failed::

   first_block_cycles: FAIL, test=first_block gave the unparsed value 'n/a'
   block_cycles: FAIL, test=short_burst printed 0 FIGURE block_cycles lines
   TARGETS FAIL

With no ``verilator`` on the path it printed ``verilator is not installed``
and ``TARGETS FAIL``. With the older Verilator 5.032 in ``/usr/bin`` first on
the path the build failed on the kit's cell models, and the check printed
``verilator could not build the bench`` and ``TARGETS FAIL``.
``TARGETS_BLOCK_CYCLES_MAX=700`` was refused with ``a bound may be
tightened, never relaxed``.

A dry run of ``make signoff`` (``make -n``) showed one hazard. The recipe
calls ``$(MAKE)``, so make runs the whole recipe instead of printing it,
and Verilator's own make inherited ``-n`` and built nothing. The check then
failed with ``verilator wrote no bench``, which is correct but misleading.
The script now clears the calling make's flags before the build, and the
back-end makefile notes that ``make -n signoff`` runs the checks. That dry
run also started the sign-off command on the missing final database. Its
output was removed, since no sign-off run had been made there.

Utilization verdict
-------------------

``scripts/utilization.tcl`` keeps its ``utilization`` proc for the flow
stages and the floorplan check, whose placement verdict (between the target
less the expected growth and the target) is unchanged. With
``UTILIZATION_DB`` set, the script judges that database as a final layout.
It fails when the database is missing or unreadable, or when utilization
lies more than one point from the target, on either side. The target is the
flow's ``utilization_target`` (43.5%), or ``UTILIZATION_TARGET`` where it is
given, which is how the final revision is held to 47%.
``UTILIZATION_TOLERANCE`` can narrow the window of 1.0 points, and a wider
one is refused. ``make signoff`` runs the verdict on ``final.odb``.

No final layout of the present outline exists yet. The routed layout of the
clean sign-off run (run record ``clean_signoff``, the previous outline)
fails, as it should, since that outline was sized before the growth to the
routed layout was known::

   $ UTILIZATION_DB=.../final.odb openroad -threads 1 -no_init -exit scripts/utilization.tcl
   cell_area_um2    668416.06
   core_area_um2    3555910.40
   macro_area_um2   1901004.10
   free_area_um2    1654906.30
   utilization_pct  40.39
   utilization 40.39% of .../final.odb is outside 42.50% to 44.50% (target 43.50%, tolerance 1.00 points)
   UTILIZATION FAIL

=====================================  ==============  =================  ========  =======
database                               target (%)      window (%)         measured  verdict
=====================================  ==============  =================  ========  =======
clean run, final layout                43.5 (flow)     42.50 to 44.50     40.39     FAIL
clean run, placed                      43.5 (flow)     42.50 to 44.50     39.05     FAIL
flipped floorplan, placed              43.5 (flow)     42.50 to 44.50     41.58     FAIL
clean run, final layout                40.5            39.50 to 41.50     40.39     PASS
clean run, final layout                39.0            38.00 to 40.00     40.39     FAIL
=====================================  ==============  =================  ========  =======

The placed databases are not final layouts, and only show the final-layout
verdict on layouts that are off by more than a point. The floorplan check
passed the flipped floorplan's placement at 41.58%. The last two rows show
the override of the target, from both sides. Each failure exited with 1.

The other bad inputs, each with ``UTILIZATION FAIL`` and exit 1:

================================  ============================================================
input                             what the script printed
================================  ============================================================
missing database                  ``no readable database at ...``
empty file                        ``could not read ...: ORD-0054``
100 kB of random bytes            ``could not read ...: database file is not an OpenDB Database``
``UTILIZATION_TARGET=4x``         ``target '4x' is not a positive number``
``UTILIZATION_TOLERANCE=2``       ``a tolerance of 2 points is looser than 1.0``
================================  ============================================================

The previous version of the script crashed with a segmentation fault (exit
139) on the first 5 MB of a placed database, inside ``read_db``. The reading
code has not changed, and that case was not run again.

Placement density
-----------------

``scripts/density.tcl`` reads a placed database (``DENSITY_DB``, by default
``place.odb`` of the build folder) and measures the density of each region
of the floorplan: the central band, the two outer channels, each gap
between macros and the four row ends. The regions are derived from the
macro instances (``u_ibuf*``, ``u_bank*`` and ``u_wgt*`` with
``.u_macro``), which are split into rows at the middle of the core.
Density is the standard-cell area, taps included and fill excluded, over
the area of the placement rows in the region, with each cell counted where
its centre lies. The band is also divided into bins of about 50 um
(``DENSITY_BIN``), of which the script gives the mean, the 90th percentile
and the maximum.

The check fails when the band's density or its 90th-percentile bin is over
the limit, which is the flow's ``place_density`` (0.55) plus a tolerance of
0.09:

* Global placement stops at an overflow of 0.1, so a bin can hold a tenth
  over the target (0.055).
* Timing-driven placement repairs the design twice and raises its own
  target by the added area (``GPL-0110``, 0.550 to 0.570 on the flipped
  floorplan, +4.1% of cell area), which is 0.02.
* Taps are 1.7% of the row area and fixed, so the placer leaves them out of
  its target. They add about 0.008.
* Port buffers, repair buffers and tie cells added after global placement
  are at most 11,200 um2 (all of the block's repair and port buffers), or
  0.011 of the band.

``DENSITY_TOLERANCE`` or ``DENSITY_MAX`` changes the limit, and the script
prints the limit with its origin. We first set the tolerance at 0.07,
without the raised target. The flipped floorplan's placement then failed by
0.001 on its 90th-percentile bin, and the placement log showed the raised
target, which we had missed.

=================================  ============  ==============  =============  =======  =======
placed database                    band          mean of bins    90th pct. bin  maximum  verdict
=================================  ============  ==============  =============  =======  =======
flipped floorplan (50fd7ac)        0.553         0.556           0.621          0.716    PASS
previous floorplan (6004aff)       0.620         0.620           0.696          0.933    FAIL
clean run, final layout            0.639         0.639           0.739          0.940    FAIL
=================================  ============  ==============  =============  =======  =======

On the flipped floorplan the outer channels are at 0.121 (south) and 0.134
(north), the gaps at 0.016 to 0.032 and the row ends, which hold only a few
rows, at 0.021 to 0.097. The previous floorplan's placement is the bad
input. The check failed there and exited with 1::

   band bins: 424 of 50.3 x 50.2 um, mean 0.620, 90th percentile 0.696, maximum 0.933 at (2653, 608) um
   limit 0.640 (place_density 0.550 plus tolerance 0.090)
   90th percentile band bin 0.696 is over the limit
   DENSITY FAIL

The clean sign-off run's own placement gives the same figures, and its
routed layout (the last row) is the one on which detailed routing did not
converge. The same script reads both floorplans, whose macro rows are turned and spaced
differently. It also read a copy of the previous placement in which every
macro was moved to its mirror position about the middle line of the core
and 20 um west, with the cells left where they were. The gaps and row ends
followed the macros, and the 12,316 um2 of cells that the macros then
covered were reported outside every region.

The other bad inputs, each with ``DENSITY FAIL`` and exit 1:

=====================================  ===========================================================
input                                  what the script printed
=====================================  ===========================================================
missing database                       ``no readable database at ...``
empty file                             ``could not read ...: ORD-0054``
100 kB of random bytes                 ``could not read ...: database file is not an OpenDB Database``
synthesized database                   ``u_bank0.u_macro is not placed``
floorplan database                     ``95691 standard cells of ... are not placed``
placed database, every 20th cell       ``4946 standard cells of ... are not placed``
unplaced
``DENSITY_TOLERANCE=abc``              ``DENSITY_TOLERANCE 'abc' is not a positive number``
=====================================  ===========================================================

The script reads the database alone, without Liberty, and takes about 5 s.

Scan flush in make signoff
--------------------------

``make signoff`` runs ``tests/scan/run.sh build/fde/final.odb``. The script
takes the chain report from ``reports/scan_chains.rpt`` beside the database,
which is ``build/fde/reports/scan_chains.rpt``, the report that placement
writes. No final database exists yet, so the only run printed ``no database
at build/fde/final.odb`` and ``SCAN FAIL`` and exited with 1.

Not run
-------

* ``make signoff`` itself. The targets check, the scan flush and the
  utilization verdict have not run from it, and the scan flush has not run
  on a routed or final database. The utilization verdict ran on the clean
  run's final layout, but on no final layout of the present outline.
* The density check on a placement of the final revision, and on any
  database after the clock tree.
* The time-out and crash branches of the targets check were not seen to
  fire.
* The scan flush was not run on a database whose chains were changed by the
  clock tree, hold repair or the ECO. It follows buffers and delay cells, but
  the chain report still comes from placement.
