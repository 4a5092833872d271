.. ===========================================================================
.. 33_c_trial_outline.rst : release 2.0, the pad-limited outline at global route
.. ===========================================================================

==============================================================
Run 33: release 2.0, trial of the pad-limited outline
==============================================================

The first run of the compact die took release 1.2's flow unchanged but
for the outline and the placement density: the pad-limited core of
1,900.32 x 1,425.06 um in a die of 2,700.96 x 2,226.42 um (6.013 mm2),
the same pads, macro columns, halos, fences, grid rules and repair
margins, and a global placement density of 0.72 in place of 0.60, since
the cell rows outside the macros are about two thirds full. The flow ran
from synthesis to global routing on 8 threads in about 6 minutes: the
scan flops were swapped, the chains stitched and the clock trees built
by the stages' own scripts, so the worst paths below have scan flops,
clock gates, OCV and uncertainty in.

1 Outline and placement
=======================

At the floorplan the synthesized netlist with its scan flops filled
67.9% of the core less the keep-out (50.8% on release 1.2's core). The
pads fit at pitches of 93.7 um (north), 85.9 um (south), 99.2 um (west)
and 264.4 um (east). Global placement ended at an overflow of 0.094; the
row utilization was 72.9% after the clock tree and 74.0% after the repair
at global routing (55.1% and 56.0% in release 1.2).

2 Density and congestion by region
==================================

``make region-report`` (a first version, which the next runs use in its
final form) measured the rows of each region, the standard-cell area
placed in it and the gcells that the global router reports over their
adjusted capacity after its last round. The routing demand by layer of
this first version counted the one-gcell guides of pin access as wire and
is left out here.

.. code-block:: text

   region                         rows um2  cells um2 density  cells  over cap
   central                          979301     747692   76.3%  32650       899
   channel:u_pvc.u_data_w0_s0        64190      33715   52.5%   1644         0
   channel:u_pvc.u_data_w0_s1        57312      38396   67.0%   2129         0
   channel:u_pvc.u_data_w0_s2        57312      36446   63.6%   2288         0
   channel:u_pvc.u_data_w1_s0        55020      41132   74.8%   2682       155
   channel:u_pvc.u_data_w1_s1        57312      39538   69.0%   2363         0
   channel:u_pvc.u_data_w1_s2        57312      34860   60.8%   1669         0
   channel:u_iotlb.u_way0            61914      30391   49.1%   1495         0
   channel:u_iotlb.u_way1            55034      37525   68.2%   2193         0
   channel:u_iotlb.u_way2            57327      39403   68.7%   2346         2
   channel:u_iotlb.u_way3            55034      37602   68.3%   2336         2
   channel:u_pvc.u_tag               57076      39275   68.8%   2248         0
   beside-keep-out                   87364      62791   71.9%   3606         0
   all                             1701510    1218767   71.6%

The global router reported 1,417 gcell edges over the adjusted capacity
(the capacity less the flow's layer adjustments, 0.65 on Metal2 and 0.5
on Metal3) on its first route and 1,721 after the repair, every one with
free tracks, so no overflow; release 1.2 had 698 and 472. The edges over
the adjusted capacity lie in the upper half of the central column
(x 760 to 1,460 um, y 1,030 to 1,220 um) and in the channel under the
PVC macro ``w1_s0``, the densest channel.

.. figure:: ../doc/images/run33_global_route.png

   Run 33 at global routing (the DEF of the stage, drawn by the project's
   picture script): PVC data macros on the west, tag and IOTLB macros on
   the east below the keep-out, the three group-table fences in the
   centre and the read-register strips under each macro.

3 Worst paths, slow corner
==========================

.. table:: Run 33 against release 1.2 (run 29's layout), slow corner setup and fast corner hold

   ============================  ===========================  ===================
   Stage                         Run 33                       Release 1.2
   ============================  ===========================  ===================
   Placement, core_clk           -0.515 ns (lookup stage 5    +0.589 ns
                                 to write data, ideal clock)
   Clock tree, core_clk          +0.079 ns                    +0.558 ns
   Global route, before repair   -1.079 ns (IOTLB way 0       +0.180 ns
                                 address)
   Global route, after repair    +0.113 ns core_clk;          +0.464 ns; recovery
                                 recovery -0.590 ns (28       +1.648 ns
                                 endpoints)
   Hold, fast, global route      +0.103 ns                    +0.081 ns
   ============================  ===========================  ===================

Two causes stood out in the paths:

- The core reset reached the IOTLB's registers (``code_carry``) through
  48 buffers in series, all of them repair buffers strung by the slew and
  load repair along the one reset net that synthesis leaves for 6,670
  reset pins, and missed recovery by 0.59 ns. In release 1.2 the same net
  had 24 in series and 1.6 ns of slack.
- Before its repair at global routing, the worst setup path ran from
  ``u_lookup.sweep_index`` into the address of IOTLB way 0 through two
  hold delay cells (``dlygate4sd3_1``, ``dlygate4sd1_1``) that the hold
  repair after the clock tree had put on a shared part of the path, and
  through long wires to the east column.

No transition histogram was printed in this run; the flow prints one at
placement, global routing and the final stage from the next run on.
After the repair at global routing the flow's transition report listed,
besides the output pads at the board load, two IOTLB data inputs at the
slow corner (worst 0.800 ns) and three at the fast corner (worst
0.510 ns) over the macro's own Liberty limits.

4 Judgement and fix
===================

The pad-limited outline placed and routed globally without overflow,
and the timing it missed has causes that a layout change can reach, so
the larger outline was not taken. The next run gives each large reset
net a placed buffer tree (run 34).
