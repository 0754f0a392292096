Targets check and utilization verdict
=====================================

The sign-off command holds the bench to the sustained-workload throughput
and the latency, which are goals in the limits file. It does not measure the
first-block delay or the throughput of the shortest stated burst, and it
gives the placed areas without holding utilization to its target. Two scripts of
our own cover these, and ``make signoff`` now runs them after the command,
together with the scan flush of the final database. We ran each on good and
bad inputs.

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
stages. With ``UTILIZATION_DB`` set it reads that database and fails when
the database is missing or unreadable or when utilization is above the
flow's target of 43.5% (``utilization_target``), or above
``UTILIZATION_MAX`` where it is given. On the placed database of the
current placement (38.89%, as in the placement record)::

   $ UTILIZATION_DB=build/fde/place.odb openroad -threads 4 -no_init -exit scripts/utilization.tcl
   cell_area_um2    643597.26
   core_area_um2    3555910.40
   macro_area_um2   1901004.10
   free_area_um2    1654906.30
   utilization_pct  38.89
   utilization 38.89% of build/fde/place.odb is within the maximum of 43.50%
   UTILIZATION PASS

With a maximum of 10% it failed and exited with 1::

   $ UTILIZATION_DB=build/fde/place.odb UTILIZATION_MAX=10 openroad -threads 4 -no_init -exit scripts/utilization.tcl
   ...
   utilization 38.89% of build/fde/place.odb is over the maximum of 10.00%
   UTILIZATION FAIL

The other bad inputs:

=================================  =============================================================  ======
input                              what the script printed                                        exit
=================================  =============================================================  ======
missing database                   ``no readable database at ...``, ``UTILIZATION FAIL``          1
empty file                         ``could not read ...: ORD-0054``, ``UTILIZATION FAIL``         1
100 kB of random bytes             ``... database file is not an OpenDB Database``,               1
                                   ``UTILIZATION FAIL``
first 5 MB of the placed database  OpenROAD crashed with a segmentation fault, no verdict line    139
``UTILIZATION_MAX=4x``             ``maximum '4x' is not a number``, ``UTILIZATION FAIL``         1
=================================  =============================================================  ======

The truncated database crashes ``read_db`` before the script can print a
verdict. ``make signoff`` still counts the non-zero exit as a failure.

Scan flush in make signoff
--------------------------

``make signoff`` runs ``tests/scan/run.sh build/fde/final.odb``. The script
takes the chain report from ``reports/scan_chains.rpt`` beside the database,
which is ``build/fde/reports/scan_chains.rpt``, the report that placement
writes. No final database exists yet, so the only run printed ``no database
at build/fde/final.odb`` and ``SCAN FAIL`` and exited with 1.

Not run
-------

* ``make signoff`` itself and every flow stage. The targets check, the scan
  flush and the utilization verdict have not run from it, and the scan
  flush and the utilization verdict have not run on a routed or final
  database.
* The time-out and crash branches of the targets check were not seen to
  fire.
* The scan flush was not run on a database whose chains were changed by the
  clock tree, hold repair or the ECO. It follows buffers and delay cells, but
  the chain report still comes from placement.
