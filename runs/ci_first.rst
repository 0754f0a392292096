First CI run from a clean clone
===============================

``.ci/run`` was run on a fresh clone of commit 040ebd4 with an empty HOME
and an empty build folder. Lock was not applicable outside the project's
workspace, design, bench, coverage and mutants passed, the four-state check
passed, and the flow, the early run and the floorplan check ran. The whole
run took 25 minutes, over the 20-minute aim; the place stage is most of it.

The floorplan check failed on the east port::

   FAIL port_flops: e_q[1] flop e_q\[1\]$_DFFE_PP_ is 119.7 um away; e_q[3] ... 114.6 um away; e_q[7] ... 108.8 um away

The port trace had just been extended through the load-enable gates behind
``e_ready``, so the east output registers belonged to two pins: their own
and ``e_ready``. The place stage moved each flop towards one pin at a time,
and the last move, towards ``e_ready``, left some 110 to 120 um from their
own pins (the east pins span 84 um of the band's edge). The place stage now
moves a flop that is too far from any pin it serves to the centre of all
of them. The place stage and the check were run again in the same clone:

===========================  ==========  ==========
item                         before      after
===========================  ==========  ==========
port flops moved             100         84
farthest port flop (um)      119.7       76.1
floorplan check              1 failed    passed
setup WNS, placed (ns)       +1.47       +1.47
utilization                  38.89%      38.89%
===========================  ==========  ==========

The scan flush, the last step of ``make ci``, did not run in the first
attempt because the check stopped the run before it.

A second ``.ci/run`` on a fresh clone of commit a9d9112 passed every step,
the scan flush included (eight chains: 90, six of 884 and 880 flops), in
24 minutes 22 seconds.
