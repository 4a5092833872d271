.. ===========================================================================
.. 03_clock_trees_and_routing.rst : clock trees, routing and final database
.. ===========================================================================

=========================================
Run 03: clock trees, routing and fill
=========================================

The chip was taken from placement to the final database with
``MISS_ENTRIES`` at 4, scan chains and spare cells, in the fixed outline of
2,190.72 x 1,644.30 um.  A trial before it built one clock tree from
``core_clk`` through the test clock mux, with 13,055 sinks, 904 ps of
skew and 3.5 to 4.45 ns of latency, and put the ``link_out_clk`` pad on
no particular branch.

1 Clock structure
=================

The scan input of the test clock mux is taken off the core net while the
trees are built.  ``core_clk`` then gets a tree of its own sinks, and
``link_clk`` one from the mux output down, which the tree builder leaves
with the ``link_out_clk`` pad on a leaf of the transmit registers beside
the south pads.  The flow checks that leaf and moves the pad to it if it
is not.  The scan input is then joined to the core tree buffer whose
arrival puts the link sinks level with the core sinks in scan shift.
Three settings decided the result:

* A buffer distance of 151 um gave 36 levels and 4.9 ns of latency, and
  no distance gave 9 levels and 1.9 ns.
* The tree builder copied the mux, and the copy kept the open scan input,
  so 1,268 link registers had no clock in scan shift (sign-off's
  constrained check).  Copies of clock gates are now refused.
* The sign-off clocks check passed with every port register within its
  reach of the mean arrival.

The trees after detailed routing are listed below, at the slow corner on
the flow's own extraction.

.. table:: Clock trees, run 03

   ========  =======  ==========  ================  ======  ========
   Clock     Buffers  Registers   Latency (ns)      Mean    Spread
   ========  =======  ==========  ================  ======  ========
   core_clk  1,602    10,013      1.784 to 2.000    1.899   0.216
   link_clk  497      2,341       2.071 to 2.193    2.143   0.122
   ========  =======  ==========  ================  ======  ========

The eleven macro clock pins arrive at 1.808 to 1.951 ns, mean 1.899 ns,
inside the register range, so no macro is clocked on a branch of its own.

2 Port budgets
==============

Every port delay counts from its clock's pin, which is the default for
pads in sign-off and the locked limits for the link ports.  The
constraints already had that form, and sign-off's sdc and clocks checks
passed on them, so no constraint was changed.  With ideal clocks at
placement the outbound link read -0.24 ns because the forwarded clock's
own pad delay of about 4.3 ns was not counted.  After the tree the paths
give the following.

* ``link_out_data`` and ``link_out_valid`` leave in step with
  ``link_out_clk``.  The output pad rises about 0.6 ns slower than it
  falls into 10 pF, so a falling data edge reached the pin 0.16 ns (slow)
  and 0.39 ns (fast) before the rising clock edge.  Hold repair delays the
  data, and the ports then have +1.2 ns of setup and +0.37 ns of hold.
* The inbound capture registers sit 2.1 ns down the link tree, against
  data that may change 1.0 ns after the edge, so hold failed by 1.14 ns.
  Hold repair delays the data, and setup keeps 3.2 ns at the slow corner.
* ``mbist_en`` failed hold by 2.2 ns for the same reason and is repaired
  the same way.
* ``spi_miso``, ``mbist_done`` and ``mbist_fail`` miss the 50% budget at
  the slow corner by 2.25, 3.37 and 3.37 ns.  The output pad alone takes 4.3
  ns into 10 pF, and the tree adds its latency before it.  These misses
  are real and stay pending.

3 Timing
========

Timing is repaired in every mode at both corners, with 0.1 ns of hold
margin, 0.2 ns of setup margin and 25% of slew margin.  The margins cover
sign-off's extraction at maximum RC, with 12% more wire capacitance,
which read 25% more slew than the flow's on a 1,748 um net that detoured
round an IOTLB macro.  That net showed up only after detailed routing, so
the routed design is extracted, repaired and routed again.  Routing took
nearly all of the hold margin at the SRAM data inputs (+0.002 ns at the
fast corner at sign-off), so hold repair now sees 0.1 ns more hold
uncertainty at the macro clock pins, which cost 111 more hold buffers.

The sign-off slack check gave the figures below on the final database,
with its own extraction.  Port paths are in section 2 and left out of the
internal columns.

.. table:: Sign-off slack, run 03 (ns)

   ==========  ======  ==============  ======  ==========================
   Mode        Corner  Internal setup  Hold    Worst internal setup path
   ==========  ======  ==============  ======  ==========================
   func        slow    +0.217          +0.404  to u_core.bist_selected
   func        typ     +1.439          +0.223  to u_core.bist_selected
   func        fast    +2.104          +0.114  to u_core.bist_selected
   scan_shift  slow    +21.646         +0.344  to u_core.bist_selected
   scan_shift  fast    +23.533         +0.094  to u_core.bist_selected
   mbist       slow    +0.276          +0.404  to a BIST fail register
   mbist       fast    +4.381          +0.114  to u_link_rx.data_q[4]
   ==========  ======  ==============  ======  ==========================

The port paths at sign-off are given below.

.. table:: Port paths at sign-off, run 03 (ns)

   ======================  =========  =========  =========  ==========
   Port                    Slow       Typical    Fast       Hold, fast
   ======================  =========  =========  =========  ==========
   link_out_data, _valid   +1.299     +2.580     +3.281     +0.357
   link_in_data, _valid    +3.229     +3.966     +4.381     +0.869
   spi_miso                -2.252     +0.388     +1.699     not read
   mbist_done, mbist_fail  -3.368     -0.790     +0.483     not read
   ======================  =========  =========  =========  ==========

4 Routing
=========

Global routing with the layer adjustments left 203 gcell edges over their
adjusted capacity by 204 tracks, all with free tracks, and no overflow.
Detailed routing took 42 s on 8 threads and left no signal violation.
196 violations remain on TopVia1 of VDD at x = 1,000 um, where a
TopMetal1 strap of the core grid meets the macro grid at the east edge of
the west macros.  Sign-off's routing check passed an earlier database
with the same 196 markers.

Decap filled every free site, also inside the read and group-table
regions and under the macro halos, where the legalizer refuses a cell.
No later legalization could then run, so 15,428 of the 112,537 decap
cells are taken out again before routing.  Placement reads 53.0%
utilization.

Diodes go in on the global routes with 30% in hand.  After detailed
routing one net, from the ``link_in_data[2]`` pad to a hold delay cell,
still read a ratio of 1,432 on TopMetal1 and could get no diode, because
decap stood round the gate.  The flow takes out the decap beside such a
gate and routes the net again, and its own check then finds no violation.
Sign-off still finds one net at an IOTLB macro BIST address input, at a
ratio of 220 on Metal4 against 200, which the flow's check does not see
on that net.  That miss is open.

The whole flow took 3 to 4 minutes on 8 threads from a clean checkout,
about 80 s of it in routing.  What was not checked: DRC, LVS, IR drop,
power and the GDS, and scan shift on the routed netlist.
