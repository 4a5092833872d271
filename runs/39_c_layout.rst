.. ===========================================================================
.. 39_c_layout.rst : release 2.0, the layout that release 2.0 signs off
.. ===========================================================================

=====================================================
Run 39: release 2.0, layout with hold repaired last
=====================================================

Run 38 with two changes: the global routing stage repairs hold once more
after its last repair round on new routes, with the same margins (0.1 ns,
and 0.15 ns more at the macros' clock pins), and the reset trees' first
level uses ``buf_4``. It ran from synthesis to the final stage on
8 threads in about 10 minutes. Its scripts are those of commit b6b3e31;
the sign-off run of that commit rebuilt it from a clean clone (run 40).

1 Timing and transitions
========================

.. table:: Run 39 by stage, slow corner setup and fast corner hold

   ============================  ============================================
   Stage                         Run 39
   ============================  ============================================
   Placement, core_clk           -0.312 ns (ideal clock; release 1.2 +0.589)
   Clock tree                    +0.600 ns setup; recovery +4.083 ns
   Global route, after repair    +0.405 ns setup; recovery +3.719 ns; hold
                                 +0.100 ns; 5 pins over 0.8 ns, worst
                                 0.850 ns
   Final (extracted)             +0.429 ns setup; recovery +3.819 ns; hold
                                 +0.092 ns (func), +0.082 ns (scan shift)
   ============================  ============================================

.. code-block:: text

   repair on extracted wires: 31 cells added, 12 resized
   hold after the repair, func_fast: 0.092 ns
   hold after the repair, scan_shift_fast: 0.082 ns
   hold after the repair, mbist_fast: 0.092 ns
   func_slow        setup core_clk      WNS    0.429  ...  u_core.u_pvc.u_data_w0_s1.rdata[27]$_DFFE_PN0P_/D
   func_slow        setup link_clk      WNS    2.966  ...  u_answer_queue.head[31]$_DFFE_PN0P_/D
   func_slow        setup link_out_clk  WNS    1.084  ...  link_out_data[12]
   func_slow        setup asynchronous  WNS    3.819  ...  u_core.u_miss.slot_write[9]$_DFFE_PN0P_/RESET_B
   place slew histogram (output pins, ns): 0-0.2:39805 0.2-0.4:8815 0.4-0.6:2668 0.6-0.8:228 0.8-1.0:65 1.0-1.263:0 >1.263:6 largest 43.312
   global_route slew histogram (output pins, ns): 0-0.2:42579 0.2-0.4:14054 0.4-0.6:704 0.6-0.8:27 0.8-1.0:1 1.0-1.263:0 >1.263:0 largest 0.842
   final slew histogram (output pins, ns): 0-0.2:43070 0.2-0.4:12684 0.4-0.6:1413 0.6-0.8:193 0.8-1.0:36 1.0-1.263:0 >1.263:0 largest 0.936
   scan enable, slow corner: 12256 enable pins, insertion delay 8.520 ns, worst slew 0.820 ns

The histogram at placement counts six output pins over 1.263 ns, the
largest 43.3 ns, before the repair has run on their nets' final form;
they were not identified, and none is left at global routing. The worst
setup path is again a PVC macro's read into its register; the worst hold
path no longer ends on a macro (the macros' BIST inputs are at
+0.094 ns), but on a PVC carry register in scan shift.

2 Density, congestion and size
==============================

``make region-report`` at global routing (rows, placed standard cells,
guide demand by layer over its adjusted tracks, gcells over the adjusted
capacity; 3,643 edges in all, every one with free tracks):

.. code-block:: text

   region                         rows um2  cells um2 density  cells    Metal2    Metal3    Metal4    Metal5 TopMetal1 over cap
   central                          979301     742739   75.8%  32191     85.5%     80.9%     52.5%     34.1%      9.3%     1723
   channel:u_pvc.u_data_w0_s0        64190      38090   59.3%   1765     56.6%     71.4%     22.8%     39.7%      4.7%        9
   channel:u_pvc.u_data_w0_s1        57312      39291   68.6%   2078     63.3%     87.6%     27.7%     51.9%      7.3%       19
   channel:u_pvc.u_data_w0_s2        57312      34085   59.5%   2149     57.3%     80.0%     29.4%     46.1%     13.4%       32
   channel:u_pvc.u_data_w1_s0        55020      40358   73.4%   2562     83.9%    114.0%     47.6%     83.8%     12.5%      338
   channel:u_pvc.u_data_w1_s1        57312      40047   69.9%   2370     64.4%     87.8%     31.8%     54.7%      7.4%       19
   channel:u_pvc.u_data_w1_s2        57312      34860   60.8%   1663     56.4%     61.7%     23.1%     32.6%      3.5%        8
   channel:u_iotlb.u_way0            61914      28238   45.6%   1460     42.3%     51.8%     14.5%     25.2%      3.9%        6
   channel:u_iotlb.u_way1            55034      38019   69.1%   2162     63.9%     87.2%     31.1%     48.3%      7.9%       38
   channel:u_iotlb.u_way2            57327      41826   73.0%   2709     76.6%    110.9%     42.4%     77.7%      8.3%      200
   channel:u_iotlb.u_way3            55034      40728   74.0%   2773     72.0%    100.6%     38.6%     66.9%      9.5%       67
   channel:u_pvc.u_tag               57076      39311   68.9%   2120     59.1%     73.5%     25.7%     35.7%      3.8%       12
   beside-keep-out                   87364      64226   73.5%   2279     59.1%     62.7%     22.9%     23.8%      2.6%        0
   all                             1701510    1221817   71.8%
   gcells over the adjusted capacity outside the regions: 631

On the final DEF the same report gives 75.8% in the central column,
45.6 to 74.0% in the channels, 73.5% beside the keep-out and 71.8% in all
(fill and decap left out). Detailed routing ended with 0 violations; its
total wire length was 4,843,718 um (release 1.2: 4,821,027 um). The row
utilization was 74.3% at global routing (release 1.2: 56.0%).

``make census`` on the final DEF, against release 1.2 (run 27):

.. table:: Placed cells by kind

   ==============  ==================  ==================
   Kind            Run 39              Release 1.2
   ==============  ==================  ==================
   Placed          59,181 (1,239,250   60,683 (1,246,034
                   um2)                um2)
   Limit buffers   5,355               9,324
   Setup buffers   2,658               198
   Hold cells      931                 915
   Tie cells       2,114 for 2,142     2,721 for 6,991
                   tied pins           tied pins
   Antenna diodes  2,324               2,326
   Clock tree      1,978               not in this table
   Reset trees     1,743               none
   Decap, filler   19,064 and 40,808   83,897 and 67,755
   ==============  ==================  ==================

The reset trees' buffers count with the logic in the census, under their
own names. None of the area candidates of run 27 was taken: the die
routes and times without them.

3 A weakness found after the run
================================

The census counts 2,142 tied pins, against 6,991 in release 1.2 by the
same script on its final DEF. The difference lies on the constant-one net
``_28554_`` of the synthesized netlist, which ties the reset pins of the
flops that have no reset and the macros' tie-offs (``A_DLY``, byte
masks): with 4,850 reset pins it passed the tree builder's test, and 696
of the 1,743 tree buffers carry that constant instead of tie cells
beside the flops. The logic is unchanged, since a buffered constant is
still the constant, but the buffers serve no reset, take area and sit on
the repairs' do-not-touch list. The next layout should leave nets driven
by a tie cell or a constant off the tree builder; this layout was kept,
because it was found after its sign-off run had started.

.. figure:: ../doc/images/layout.png

   Run 39, final DEF (``make picture-final``).
