.. ===========================================================================
.. 24_r12_repair_limit.rst : release 1.2, repair limit of 0.8 ns
.. ===========================================================================

=================================================
Run 24: release 1.2, every repair to 0.8 ns
=================================================

The second layout set the design's transition limit to 0.8 ns in the
flow's sessions of placement, clock tree and global routing
(``tighten_transition_limit``), so that ``repair_design`` and the
sizing and buffering of ``repair_timing`` both keep a fifth of the
constraints' 1.0 ns in hand. Routing and the final stage time against the
constraints' own limits. It reached the final database and GDS in about
9 minutes on 8 threads.

1 What it showed
================

After detailed routing and extraction no data pin was over 1.0 ns in any
mode or corner, and the repair on extracted wires added one buffer and
resized one cell. Two things were left:

.. code-block:: text

   global_route transitions func_slow           29 pins over the limit, worst 1.280 ns at _47184_/A
   route_extracted transitions func_slow            2 pins over the limit, worst 0.530 ns at u_pad_n_link_in_clk.u_cell/pad
   repair on extracted wires: 1 cells added, 1 resized
   hold after the repair, func_fast: 0.083 ns

* At the end of global routing 29 pins were over 0.8 ns. The worst was a
  vote of the group-table copies (``_46876_``, an ``o21ai_1``) whose net
  the incremental route laid anew after the repair had timed it on its
  estimate.
* The clock pads' outside pins switch in 0.530 ns at the slow corner,
  from the board's ``sg13g2_buf_4`` driver, over the 0.5 ns clock limit.

.. table:: Run 24 final figures, extracted

   =====================================  ==========
   Figure                                 Run 24
   =====================================  ==========
   Setup, slow corner, worst mode         +0.532 ns
   Hold, fast corner, worst mode          +0.083 ns
   Data pins over 1.0 ns                  0
   Scan-enable tree, worst edge           0.933 ns
   Fill keep-out nets (for edges)         1,007 (6)
   =====================================  ==========

2 Fix
=====

Global routing repeats its repair, up to three rounds, until no pin is
over the repair limit on the new global routes, and the clock limit is
0.6 ns, which the board's edge at the clock pads allows (run 25).
