.. ===========================================================================
.. 47_c_layout.rst : release 2.0, the layout that release 2.0 signs off
.. ===========================================================================

===================================================
Run 47: release 2.0, the layout that is signed off
===================================================

Run 46 with leaf clusters of at most 120 um, taller than a macro with
its halos, so that no cluster crosses one. Its scripts are those of
commit fe40a30, from which run 48 rebuilt and signed it off from a clean
clone. It ran from synthesis to the final stage on 8 threads in about
10 minutes; ``signoff run --only clocks,antenna`` into its own folder
then passed both (21 of 21 clock items, 1 of 1 antenna item).

1 Timing and transitions
========================

.. table:: Run 47 by stage, slow corner setup and fast corner hold

   ============================  ============================================
   Stage                         Run 47
   ============================  ============================================
   Placement, core_clk           -0.243 ns (ideal clock; release 1.2 +0.589)
   Clock tree                    core tree 2,463 buffers, link tree 484;
                                 +0.695 ns setup; recovery +4.130 ns
   Global route, after repair    +0.195 ns setup; recovery +4.184 ns; hold
                                 +0.114 ns (func), +0.102 ns (scan shift);
                                 no pin over 0.8 ns
   Final (extracted)             +0.177 ns setup; recovery +4.078 ns; hold
                                 +0.080 ns in every mode
   ============================  ============================================

.. code-block:: text

   repair on extracted wires: 36 cells added, 12 resized
   hold after the repair, func_fast: 0.080 ns
   antenna round 1: 1 nets
   antenna round 2: 1 nets
   antenna round 2: diode antenna_pin_1 on _00569_ beside load_slew87062/A
   final slew histogram (output pins, ns): 0-0.2:44220 0.2-0.4:12615 0.4-0.6:1471 0.6-0.8:176 0.8-1.0:18 1.0-1.263:0 >1.263:0 largest 0.926
   scan enable, slow corner: 12256 enable pins, insertion delay 9.010 ns, worst slew 0.806 ns

The worst setup path runs from ``u_miss.install_pending[0]`` into the
address of the PVC macro ``w0_s0`` in the south-west corner (+0.177 ns),
the next at +0.348 ns; the macros' clock arrivals spread over 0.244 ns
(1.955 to 2.199 ns) against 0.174 ns in run 39. The worst hold paths end
on BIST address inputs of IOTLB ways 1 and 2 and on an answer queue word
in scan shift, all at +0.080 ns.

2 Density, congestion and size
==============================

``make region-report`` at global routing (2,917 gcell edges over the
adjusted capacity in all, every one with free tracks):

.. code-block:: text

   region                         rows um2  cells um2 density  cells    Metal2    Metal3    Metal4    Metal5 TopMetal1 over cap
   central                          979301     748366   76.4%  32718     84.4%     81.7%     52.1%     34.8%      9.7%     1302
   channel:u_pvc.u_data_w0_s0        64190      39362   61.3%   1864     55.8%     71.4%     22.6%     40.2%      3.4%        4
   channel:u_pvc.u_data_w0_s1        57312      40136   70.0%   2133     61.1%     86.8%     28.4%     50.8%      6.3%        9
   channel:u_pvc.u_data_w0_s2        57312      34592   60.4%   2193     58.0%     83.3%     31.6%     46.9%     12.8%       37
   channel:u_pvc.u_data_w1_s0        55020      41307   75.1%   2632     87.0%    114.4%     54.2%     88.2%     15.3%      336
   channel:u_pvc.u_data_w1_s1        57312      40423   70.5%   2413     66.7%     91.1%     33.3%     55.5%      8.0%       16
   channel:u_pvc.u_data_w1_s2        57312      35074   61.2%   1697     55.5%     61.5%     23.4%     31.3%      4.2%        1
   channel:u_iotlb.u_way0            61914      28920   46.7%   1516     44.7%     51.3%     15.2%     24.6%      4.3%        3
   channel:u_iotlb.u_way1            55034      37660   68.4%   2155     63.4%     85.9%     31.4%     49.3%      9.7%        8
   channel:u_iotlb.u_way2            57327      42533   74.2%   2797     79.7%    110.6%     44.9%     78.4%      9.5%      136
   channel:u_iotlb.u_way3            55034      40924   74.4%   2803     72.3%    102.0%     39.4%     66.0%      9.5%       33
   channel:u_pvc.u_tag               57076      39732   69.6%   2172     59.5%     75.2%     26.8%     33.9%      4.4%        8
   beside-keep-out                   87364      63646   72.9%   2307     57.9%     61.2%     22.6%     22.9%      3.6%        0
   all                             1701510    1232673   72.4%
   gcells over the adjusted capacity outside the regions: 672

Detailed routing ended with 0 violations; the total wire length was
4,845,066 um (release 1.2: 4,821,027 um).

``make census`` on the final DEF, against release 1.2 (run 27, counted by
the same script on its final DEF):

.. table:: Placed cells by kind

   ==============  ====================  ====================
   Kind            Run 47                Release 1.2
   ==============  ====================  ====================
   Placed          60,287 (1,249,893     60,683 (1,246,034
                   um2)                  um2)
   Limit buffers   5,388                 9,324
   Setup buffers   2,652                 198
   Hold cells      1,186                 915
   Tie cells       2,720 for 6,991       2,720 for 6,991
                   tied pins             tied pins
   Antenna diodes  2,326                 2,326
   Clock trees     2,947                 2,037
   Reset trees     1,047 (with the       none
                   logic)
   Scan enable     1,421                 1,736
   Spares          1,480                 1,488
   Decap, filler   18,445 and 39,888     83,897 and 67,755
   ==============  ====================  ====================

The shorter wires of the compact die take 3,936 fewer limit buffers; the
setup repair takes 2,454 more, the deeper clock tree 910 more and the
reset trees 1,047. None of the area candidates of run 27 was taken: the
die routes and times without them, and the cell area is 0.3% above
release 1.2's.

.. figure:: ../doc/images/layout.png

   Run 47, final DEF (``make picture-final``).
