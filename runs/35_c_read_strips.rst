.. ===========================================================================
.. 35_c_read_strips.rst : release 2.0, read gates in the read strips
.. ===========================================================================

===================================================
Run 35: release 2.0, read gates in the read strips
===================================================

Run 34 with the read gates held to each macro's read strip: 95 or 96
gates for each 48-bit macro and 63 for the tag macro. It went to global
routing first and, since that had no overflow and setup and hold were
met there, on through detailed routing to the final stage.

1 Global route
==============

.. table:: Run 35, slow corner setup and fast corner hold

   ============================  ============================================
   Stage                         Run 35
   ============================  ============================================
   Placement, core_clk           -0.238 ns (ideal clock)
   Clock tree                    +0.620 ns setup; recovery +2.232 ns
   Global route, after repair    +0.521 ns setup; recovery +0.215 ns;
                                 hold +0.111 ns (func), +0.076 ns (scan shift)
   ============================  ============================================

.. code-block:: text

   global_route slew histogram (output pins, ns): 0-0.2:42184 0.2-0.4:14953 0.4-0.6:719 0.6-0.8:22 0.8-1.0:0 1.0-1.263:0 >1.263:0 largest 0.750

The region report, in its final form, counts as routing demand only the
guides that cross two gcells or more along their layer, over the layer's
tracks less the flow's adjustment, and the gcells over the adjusted
capacity after the last round (3,204 edges in all, every one with free
tracks):

.. code-block:: text

   region                         rows um2  cells um2 density  cells    Metal2    Metal3    Metal4    Metal5 TopMetal1 over cap
   central                          979301     735543   75.1%  32258     84.2%     80.0%     52.3%     34.4%     10.8%     1622
   channel:u_pvc.u_data_w0_s0        64190      38135   59.4%   1800     56.2%     72.9%     23.9%     40.5%      5.0%        2
   channel:u_pvc.u_data_w0_s1        57312      39278   68.5%   2073     63.1%     85.6%     29.8%     53.7%      6.8%        4
   channel:u_pvc.u_data_w0_s2        57312      34272   59.8%   2209     57.3%     81.0%     31.0%     45.7%      9.8%       26
   channel:u_pvc.u_data_w1_s0        55020      40271   73.2%   2574     84.2%    114.8%     48.7%     83.1%     11.4%      303
   channel:u_pvc.u_data_w1_s1        57312      40418   70.5%   2434     66.2%     90.0%     33.7%     57.5%      8.5%       15
   channel:u_pvc.u_data_w1_s2        57312      34835   60.8%   1682     55.7%     60.6%     22.8%     30.7%      4.3%        2
   channel:u_iotlb.u_way0            61914      28063   45.3%   1460     43.5%     50.8%     15.2%     25.7%      4.6%        4
   channel:u_iotlb.u_way1            55034      37939   68.9%   2193     62.4%     88.9%     32.0%     49.3%      8.9%       17
   channel:u_iotlb.u_way2            57327      42210   73.6%   2776     79.1%    112.1%     44.8%     80.0%      7.8%      173
   channel:u_iotlb.u_way3            55034      41842   76.0%   2893     74.5%    103.4%     42.5%     69.5%     11.2%       87
   channel:u_pvc.u_tag               57076      39394   69.0%   2167     57.0%     72.9%     25.6%     35.1%      6.1%        9
   beside-keep-out                   87364      63030   72.1%   2286     58.6%     61.5%     23.9%     23.6%      3.1%        0
   all                             1701510    1215231   71.4%
   gcells over the adjusted capacity outside the regions: 540

The demand is an estimate from the guides, not the router's own usage.
The densest channels (``w1_s0``, ``way2``, ``way3``) carry the most
Metal3 demand; the rest of the channels hold logic at 45 to 71% with room
to route. No soft blockage was put at a channel mouth.

2 Detailed route and final stage
================================

Detailed routing ended with 0 violations. The repair on extracted wires
added 52 cells and resized 15; hold after it was +0.054 ns.

.. code-block:: text

   func_slow        setup core_clk      WNS    0.139  ...  u_core.u_miss.form_tag[4]$_DFFE_PN0P_/D
   func_slow        setup asynchronous  WNS   -0.003  ...  3 failing  u_core.u_iotlb.u_way1.rdata[9]$_DFFE_PN0P_/RESET_B
   func_fast        hold  worst         WNS    0.054
   final slew histogram (output pins, ns): 0-0.2:42872 0.2-0.4:13353 0.4-0.6:1496 0.6-0.8:174 0.8-1.0:35 1.0-1.263:0 >1.263:0 largest 0.924

The recovery path ran from the reset synchronizer through the test mux,
25 repair buffers, three first-level tree buffers and more repair
buffers: the repair after the clock tree had removed a sixth of the
tree's buffers (834 first-level buffers of the core reset at placement,
782 after the clock tree) and strung the rest into chains again. The
setup path from ``u_miss.slot_valid`` to ``u_miss.form_tag`` is a deep
priority chain whose last buffer, a ``buf_1``, drives a long wire; it
lost 0.25 ns from global routing to extraction.

Fix: the reset trees' buffers are sized by level and kept from the
repairs (run 36).
