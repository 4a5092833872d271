.. ===========================================================================
.. 23_r12_first_layout.rst : release 1.2, first layout
.. ===========================================================================

=============================================================
Run 23: release 1.2, first layout (repair with a slew margin)
=============================================================

The first layout of release 1.2 took the release 1.0 flow with the new
limits (1.0 ns on data, 0.5 ns on clock paths, fanout 8) and raised the
repair's slew margin from 10% to 20% at placement, after the clock tree
and at global routing. The scan_en and test_mode trees were repaired with
their case analysis lifted. It ran on 8 threads from synthesis to the
repair on extracted wires in about 8 minutes, and stopped there.

1 What it showed
================

Placement and the clock tree met the limit by the flow's own count. At
global routing, after its repair, 20 pins were over 1.0 ns at the slow
corner, and after detailed routing the extracted wires put 56 over:

.. code-block:: text

   global_route transitions func_slow           20 pins over the limit, worst 1.130 ns at _52962_/A1
   route_extracted transitions func_slow            56 pins over the limit, worst 1.580 ns at _36738_/B2
   route_extracted transitions scan_shift_slow      49 pins over the limit, worst 1.580 ns at _36738_/B2
   route_extracted transitions mbist_slow           50 pins over the limit, worst 1.580 ns at _36738_/B2
   repair on extracted wires: 15 cells added, 21 resized

Many of the pins over the limit were outputs of ``rebuffer`` cells and of
gates that the setup repair had sized down: after the clock tree the
setup repair resized 9,988 cells, 6,964 of them down. The slew margin
binds ``repair_design`` alone, so the setup repair was free to take any
net up to 1.0 ns, which extraction then took beyond it. The stage then
stopped on a fault in its new hold check, which read the slack of a list
of paths as one value.

.. table:: Run 23 figures, slow corner setup and fast corner hold

   =======================  ========  ========  ====================
   Stage                    Setup     Hold      Pins over 1.0 ns
   =======================  ========  ========  ====================
   Clock tree               +0.659    +0.107    0
   Global route             +0.351    +0.104    20 (worst 1.130 ns)
   Extracted, detailed      n/a       n/a       56 (worst 1.580 ns)
   =======================  ========  ========  ====================

2 Fix
=====

Every repair up to global routing must keep the margin, the sizing for
setup included, so the next layout sets the design's limit to 0.8 ns in
the flow's own sessions until routing (run 24), and the hold check reads
the worst of the paths.
