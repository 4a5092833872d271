.. ===========================================================================
.. 27_r12_diodes_margin.rst : release 1.2, diodes and last repair margin
.. ===========================================================================

=========================================================
Run 27: release 1.2, macro diodes and the last repair
=========================================================

Two layouts followed run 26, each from synthesis to the GDS in about
12 minutes on 8 threads while other runs shared the machine.

1 Diodes on their pins' nets
============================

With each macro input's diode moved to the net that now reaches its pin
(1,171 of 2,323 moved), sign-off's antenna check passed on the layout,
run on its own into a folder of its own:

.. code-block:: text

   macro input diodes moved to the net of their pin: 1171
   PASS  antenna      1 of 1 items passed, 91 s

The same layout put the worst scan-enable edge at 0.999 ns, one
picosecond under the limit: a ``sg13g2_buf_1`` that the design repair
had put in drives three enable pins over about 600 um of wire,
which detailed routing laid far round its global route (Metal3 and
Metal4 across 175 um). Grounded fill beside it could take it over.

2 Margin on extracted wires
===========================

The repair on extracted wires now keeps 5% of the 1.0 ns in hand. It
resized that buffer, among six cells, and added nine, all legal in the
rows that decap leaves:

.. code-block:: text

   repair on extracted wires: 9 cells added, 6 resized
   hold after the repair, func_fast: 0.061 ns
   PASS data-nets        func_slow        worst 0.949 ns at _49625_/B2 (net net90889), 0 of 55661 nets over 1.00 ns
   PASS scan-enable-tree scan_shift_slow  worst 0.712 ns at u_answer_queue.store[29].u_clock_gate.u_cell/SCE, 0 of 16813 pins over 1.00 ns
   PASS test-mode-tree   scan_shift_slow  worst 0.804 ns at u_link_clock_mux.u_cell/S, 0 of 60 pins over 1.00 ns

.. table:: Run 25 against run 27, extracted, before fill

   =================================  ==========  ==========
   Figure                             Run 25      Run 27
   =================================  ==========  ==========
   Setup, slow corner                 +0.516 ns   +0.527 ns
   Hold, fast corner                  +0.073 ns   +0.062 ns
   Worst data edge                    0.989 ns    0.949 ns
   Worst scan-enable edge             0.989 ns    0.712 ns
   Worst test-mode edge               0.772 ns    0.804 ns
   Repair on extracted wires          none        9 added,
                                                  6 resized
   Fill keep-out nets (for edges)     1,008 (5)   1,001 (3)
   =================================  ==========  ==========

The worst hold is now at an address input of the tag macro, 0.062 ns,
above the aim of 0.05 ns. This layout (final DEF f06519d4...) is the
one that release 1.2 signs off.
