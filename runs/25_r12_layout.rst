.. ===========================================================================
.. 25_r12_layout.rst : release 1.2, the layout signed off
.. ===========================================================================

=============================================================
Run 25: release 1.2, repeated repair at global routing
=============================================================

The third layout added the repeated repair at global routing and the
0.6 ns clock limit to run 24. It reached the final database and GDS in
about 9 minutes on 8 threads. A second build of the same sources in the
same folder gave the same final DEF (SHA-256 5025ab2e...). This is the
layout that release 1.2 signs off.

1 Transitions stage by stage
============================

One round of repair on the new global routes cleared every pin over
0.8 ns, and the repair on extracted wires then had nothing to do:

.. code-block:: text

   global_route_round_1 transitions func_slow           27 pins over the limit, worst 1.280 ns at _47184_/A
   global_route_round_2 transitions func_slow        no pin over the limit
   route_extracted transitions func_slow        no pin over the limit
   repair on extracted wires: 0 cells added, 0 resized
   hold after the repair, func_fast: 0.073 ns
   final transitions func_slow        no pin over the limit

The project's transition report (``make check-slew``) passed every item.
The worst data edge is 0.809 ns (``u_core.u_iotlb``) outside the
scan-enable tree, whose worst edge is 0.989 ns at an enable pin that a
``sg13g2_buf_1`` of the repair drives with two others. Fill keeps clear
of that net (final stage: 1,008 nets, 5 of them for their edges alone).

.. code-block:: text

   PASS data-nets        func_slow        worst 0.989 ns at u_core.u_pvc.line_carry[0][13]$_DFF_PN0_/SCE (net net99199), 0 of 55652 nets over 1.00 ns
   PASS clock-nets       func_slow        worst 0.531 ns at u_pad_w_core_clk.u_cell/pad (net core_clk), 0 of 2146 nets over 1.00 ns
   PASS scan-enable-tree scan_shift_slow  worst 0.989 ns at u_core.u_pvc.line_carry[0][13]$_DFF_PN0_/SCE, 0 of 16813 pins over 1.00 ns
   PASS test-mode-tree   scan_shift_slow  worst 0.772 ns at u_link_clock_mux.u_cell/S, 0 of 60 pins over 1.00 ns
   board-load: 21 output pad nets, worst 2.545 ns at u_pad_s_link_out_data_0.u_cell/pad (func_slow), 21 over 1.00 ns, not failed

The bad case of the report failed the tree check on this layout too.

2 Timing in sign-off
====================

``signoff run --only timing`` on this database, into a folder of its own,
passed every timing check with the limits of release 1.2:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 188 s
   PASS  slack        63 of 63 items passed, 189 s
   PASS  clocks       21 of 21 items passed, 330 s
   PASS  sdc          33 of 33 items passed, 330 s
   figures: period_ns=7.142 setup_slack_ns=0.51673 hold_slack_ns=0.073001

3 Cells against release 1.0
===========================

The census (``make census``) of this layout and of the release 1.0 layout
(rebuilt for run 22) gave the figures below.

.. table:: Placed cells, release 1.0 (run 22 rebuild) and this layout

   ========================  ===========  ==========
   Kind                      Release 1.0  Run 25
   ========================  ===========  ==========
   Logic                     26,474       27,787
   Flops                     12,152       12,152
   Repair for limits         5,235        9,315
   Repair for setup          2,434        198
   Hold cells                823          915
   Clock tree                2,140        2,037
   Scan-enable tree          1,407        1,736
   Spares with ties          1,472        1,488
   All placed cells          57,184       60,674
   Placed area (um2)         1,219,065    1,246,001
   Decap cells               86,097       83,897
   ========================  ===========  ==========

The repair for the limits nearly doubles, while the setup repair shrinks
to a twelfth, since sharper edges shorten the paths that it had served.
The placed area grows by 2.2%.
