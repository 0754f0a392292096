Placement from the design JSON
==============================

This is the CI path: ``make place`` in ``build/fde`` from the committed
design JSON, with the RTL as it stood when the run started, then the
floorplan check and the sign-off early run.

.. image:: rtl_place.png

Picture: ``make image-place`` on this database.

The CI check caught a fault of the flow
---------------------------------------

The place stage stopped at its own constraint check::

   Warning: There are 5 unconstrained endpoints.
     u_engine.u_datapath_gate.u_cell/SCE
     u_input.u_offset.u_rot_gate.u_cell/SCE
     ...
   Error: place.tcl, 70 timing setup is incomplete (see check_setup above)

The flow had taken ``test_mode`` out of timing with a false path, which left
the test enable of every clock gate unconstrained. It now times
``test_mode`` like ``scan_en``, over three clk_core periods. The database
that the stage had written before its checks was read again with that
change; the supply, macro and constraint checks then passed, and it was
used for the figures below. A full run of the stage with the change then
passed every check of the stage, with WNS +1.47 ns, TNS 0.00, the same
chain lengths and the same result of ``make check`` (only ``e_ready``
failing), in about 26 minutes.

Results
-------

=========================================  ==================
item                                       value
=========================================  ==================
WNS at ss_100C_1v60, ideal clocks (ns)     +1.60
TNS (ns)                                   0.00
cell area, no taps                         0.644 mm2
utilization                                38.89%
scan chains (flops)                        90, 6 x 884, 880
slew over 0.75 ns                          2 pins, 0.76 ns
capacitance over the limit                 2 ``dout0`` pins, 0.04 of 0.03 pF
stage time on 8 threads                    about 28 minutes
=========================================  ==================

``signoff run signoff/fde.toml --early`` passed lock, placement (taps),
exceptions, constrained (26 items) and sdc (30 items), SIGNOFF PARTIAL.

``make check`` failed one item, the same as on the first placement::

   FAIL port_flops: e_ready reaches no flop

Not checked
-----------

- No global route was run on this database.
- The two capacitance misses are on macro outputs into the outer channels,
  and were left by repair_design.
- The stage took about 28 minutes, most of it in the placer's two
  timing-driven repairs, so CI as a whole runs well over its 20 minute aim.
