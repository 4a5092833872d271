.. ===========================================================================
.. 02_first_placement.rst : first timing-driven placement at full size
.. ===========================================================================

=================================
Run 02: first global placement
=================================

The chip was synthesized with ``MISS_ENTRIES`` at 8, floorplanned from
the synthesized area (0.947 mm2 of cells, 0.758 mm2 of macros, 53%) to a
core of 2,091.36 x 1,568.70 um in a die of 2,892.00 x 2,370.06 um, and
placed with timing-driven global placement.  Timing was read at the slow
corner with ideal clocks, the specification's uncertainty and 5% derates.

.. table:: Placed timing, run 02

   ============  =========  =========  ==================================================
   Clock         WNS (ns)   TNS (ns)   Worst path
   ============  =========  =========  ==================================================
   core_clk      -1.577     -2.980     u_core.u_mbist.done to mbist_done
   link_clk      -0.046     -0.046     u_spi_target.spi_miso to spi_miso
   link_out_clk  -0.240     -2.269     u_link_tx.out_data[6] to link_out_data[6]
   ============  =========  =========  ==================================================

Every internal path meets.  The worst register-to-register path of the
core has +0.57 ns, from ``u_core.u_miss.stale[0]`` to
``u_core.u_lookup.outstanding[0][5]``, and the macro read paths +0.75 ns
or more.  The two core-clock failures are the BIST result outputs: the
30 mA output pad alone takes about 4.3 ns into the 10 pF board load,
against half the 7.142 ns period less uncertainty.  No placement can
close them, and they are listed as pending against the specification's
port budget.  The outbound link reads -0.240 ns only because the clocks
are ideal here; the forwarded clock's own pad delay is counted once the
tree is built.

A global route of the placement used 8.3% of the routing resources with
no overflow on any layer.  TopMetal1 was the busiest layer at 14.1%.
One change was made from the picture and the congestion map: a strip
10 um deep under each macro's pin edge is kept clear of cells, which took
the area above full capacity from 0.3% to 0.2% of the die.

The placed netlist was proved equal to the RTL by the equivalence check,
with ``scan_en`` held low.  The early sign-off run on the placed DEF gave
SIGNOFF PARTIAL with the lock, sdc, constrained and exceptions checks
passing.

What this run did not check: clock trees, scan, routing and hold with
built clocks.
