Floorplan and scan check on bad inputs
======================================

``scripts/check_floorplan.tcl`` (``make check``) holds the placed database
and the flow settings to the floorplan and scan targets: utilization,
keep-outs, pin sides, macro rows and orientation, port flop distance, scan
chains and routing layers. We saw it fail on two inputs.

.. image:: rtl_first_place.png

Stand-in top
------------

On the stand-in top of the flow trial (about a third of the block's cell
area in the block's outline) it failed three checks::

   FAIL utilization: 16.21% placed, outside 36.25% to 43.50%
   PASS macro_orientation
   PASS keep_outs
   PASS pin_sides
   FAIL port_flops: e_carrier[0] reaches no flop; e_carrier[1] reaches no flop; ...
   FAIL scan_chains: chain 0 does not reach scan_out[0]; chain 1 does not reach scan_out[1]; ...
   PASS routing_layers top met4
   floorplan check: 3 failed

The utilization failure is the intended one: the stand-in is far too small
for the outline. The other two were faults of the check itself. Repair had
put up to six buffers between a port flop and its pin, past the four that
the port trace followed, and the chain trace took the first buffer it met on
a flop's output net, which was often a functional one. The port trace now
follows eight buffers, and the chain trace searches every buffer path of a
scan net and fails when it finds other than exactly one successor.

RTL
---

On the first placement of the RTL it failed one check, on a fault of the
RTL rather than the flow::

   PASS utilization 39.17%
   PASS macro_orientation
   PASS keep_outs
   PASS pin_sides
   FAIL port_flops: e_ready reaches no flop
   PASS scan_chains lengths 90 884 884 884 884 884 884 882
   PASS routing_layers top met4
   floorplan check: 1 failed

``e_ready`` feeds only load enables through logic in the phase tracker, so
no flop takes it directly, against the rule that every input goes to a flop.

The check was not run on a deliberately damaged database (a turned macro or
a moved pin); those branches have been read but not seen to fire.
