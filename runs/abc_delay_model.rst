Mapping with the cells' own delays
==================================

Run record ``final_synthesis`` found that the final revision's netlist was
slower than the base's before any layout, and that ABC's ``&nf`` mapped
most of the datapath for area. This record finds the cause and gives the
fix that the flow took at commit 5f226b2, for both revisions.

Cause
-----

Yosys hands ABC the Liberty file as a scl library (``read_scl``). The
genlib that ABC derives from it, printed with ``print_genlib``, gives
every pin of every cell a delay of 1.00; ``&nf -v`` reports the mapped
delay as 25.00. ``&nf`` therefore mapped for logic depth: a chain of
``maj3`` cells (about 0.7 ns each at ss_100C_1v60) counted the same as a
chain of ``nand2`` cells, and every cone shallower than the deepest was
mapped for least area. ``&nf -D`` changes nothing in this build of ABC
(-D 90, 9000 and 900000 gave netlists identical to no -D, with either
library), which is why the delay targets tried in ``final_synthesis``
had no effect.

Read again with ``read_lib -S 100 -G 250``, the same Liberty file gives a
genlib with each cell's delay at 100 ps of input slew and a load of 2.5
times its input capacitance (``inv_1`` 148 ps, ``nand2_1`` 138 to 153 ps,
``or2_2`` 329 to 343 ps). ``&nf`` on that genlib maps for those delays,
and its ``-R`` option relaxes the best delay by a percentage for area
recovery.

Buffering and sizing (``buffer``, ``upsize``, ``dnsize``) crash with a
segmentation fault on the library that ``read_lib`` builds, with or
without the ``dont_use`` cells left out. The flow's script therefore saves
Yosys's scl library with ``write_scl``, maps on the ``read_lib`` genlib,
writes the mapped netlist, reads the scl library and the netlist back, and
buffers and sizes as before.

Runs
----

Each run took ABC's input netlist as Yosys extracts it in the flow's
synthesis script (base 83,950 generic gates, final 92,068, 9.7% more),
and ran one mapping script with ``stime`` after buffering and sizing.
Figures are ABC's own: combinational area in um2 and the worst delay in
ps at ss_100C_1v60, with the flow's driving cell and output load and no
wires. The flow's script before the change is the first row.

=====================================  ==================  ==================
mapping                                base                final
=====================================  ==================  ==================
unit-delay genlib (flow before)        337,959 / 8,903     351,851 / 10,381
cell delays, ``-R 0``                  --                  432,760 / 7,998
cell delays, ``-R 20``                 --                  378,621 / 8,882
cell delays, ``-R 30``                 375,307 / 7,597     368,800 / 9,475
cell delays, ``-R 35``                 357,380 / 7,908     356,388 / 9,368
cell delays, ``-R 40`` (flow now)      354,496 / 7,992     351,437 / 9,671
cell delays, ``-R 45``                 337,578 / 8,057     351,960 / 9,995
cell delays, ``-R 50``                 329,614 / 8,424     345,939 / 10,195
cell delays, ``-R 60``                 --                  347,707 / 11,033
cell delays, ``-R 80`` and more        --                  343,982 / 11,588
``-R 40`` at 200 ps, gain 250          --                  344,813 / 10,034
``-R 40`` at 300 ps, gain 250          --                  348,791 / 10,075
``-R 40`` at 200 ps, gain 400          --                  346,529 / 10,737
``-R 40`` at 100 ps, gain 500          --                  342,033 / 11,336
``-R 40`` at 50 ps, gain 150           --                  374,609 / 9,357
``map`` (supergate mapper), no -D      --                  398,739 / 7,608
``map -D 9000``                        --                  371,621 / 9,867
``&syn2; &if -g`` ahead of ``&nf``     --                  414,765 / 9,105
=====================================  ==================  ==================

The relaxation is relative to each netlist's own best delay (base 6,634
ps, final 6,082 ps in the ``read_lib`` genlib), so the same ``-R`` does
not give the same absolute target in both. ``-R 40`` was taken because
it keeps the final's area where it was and cuts its worst delay by 0.7
ns; the base gains 0.9 ns for 4.9% more combinational area. The runs
above were read on one worst path each, and no setting between the rows
was tried.

The synthesized netlists
------------------------

Both revisions were synthesized with the flow's script at commit 5f226b2
and timed by OpenSTA at ss_100C_1v60 in the ``func`` mode with ideal
clocks and no wires, against the netlists of commit a0f56e4 (the old
script), counting ``clk_core`` endpoints:

========================  ===========  ===========  ===========  ===========
figure                    base, old    base, new    final, old   final, new
========================  ===========  ===========  ===========  ===========
worst slack               -3.585 ns    +0.320 ns    -0.604 ns    +0.319 ns
endpoints under 0         45           0            20           0
endpoints under 0.5 ns    45           31           265          32
endpoints under 1 ns      78           31           628          147
cells                     54,458       63,479       58,748       62,296
area                      482,789 um2  499,326 um2  507,344 um2  506,930 um2
========================  ===========  ===========  ===========  ===========

The base's old misses were the register file's write-data enables
(``ref_wr_data``), driven by one unbuffered high-fanout node; all 31 of
the new base's endpoints under 0.5 ns are in ``u_phase``, and 31 of the
final's 32.

The final now has fewer cells than the base (1.9% fewer, 1.5% more area),
although its generic netlist is 9.7% larger. Its best delay is the shorter
of the two, so its absolute target (8.5 ns in the genlib's terms) is the
tighter one; why it still maps to fewer cells was not found. The measured
counts stand as they came out.

What was not done
-----------------

No layout was built in this record. The layouts that use the new netlists
are in the run records that follow it.
