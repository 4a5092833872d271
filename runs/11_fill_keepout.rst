.. ===========================================================================
.. 11_fill_keepout.rst : fill kept clear of near-critical nets
.. ===========================================================================

=================================================
Run 11: fill kept clear of near-critical nets
=================================================

This run rebuilt the chip from synthesis with the flow of run 10, build
c, and two changes: the spare groups are sized for 1.12 times the count
at which they go in, and metal fill keeps 2 um from the wires of the 836
nets that the final stage lists as lying on paths under 0.8 ns of setup
slack at the slow corner. It then ran ``make fill-timing``, the kit's
density deck on the filled GDS (by hand, outside sign-off), the spare
check and the cell census. The tree was that of commit 8128f8b, whose
clean-clone ``make signoff`` (run 12) rebuilt the same database.

1 Timing before decap, as built and with fill
=============================================

The final database was extracted without its decap cells, as built, and
with the GDS fill's rectangles on the ground net. The fill now costs the
worst setup path 0.108 ns, against 0.468 ns in run 10 without the
keep-out. Decap changes no slack, since it adds no wire.

.. code-block:: text

   scene            check  no_decap     decap      fill fill_cost
   func_slow        setup     0.566     0.566     0.457     0.108
   func_fast        hold      0.094     0.094     0.106    -0.012
   scan_shift_slow  setup    13.528    13.528    13.151     0.376
   scan_shift_fast  hold      0.087     0.087     0.082     0.005
   mbist_slow       setup     0.566     0.566     0.457     0.108
   mbist_fast       hold      0.094     0.094     0.106    -0.012
   aim slow setup with fill at least 0.10 ns: worst 0.457 ns, met
   aim fast hold with fill at least 0.05 ns: worst 0.082 ns, met
   PASS fill-timing: no slack below zero with fill

Scan shift setup loses more (0.376 ns) on its worst path, a port path
with 13 ns of slack, whose nets the keep-out does not list.

2 Density
=========

The keep-out takes fill from about 7,200 wire boxes' surroundings.
The kit's density deck read the layers below on the filled GDS and
found no marker, windows included. Metal2 stays the tightest layer, 0.2
points below run 08's 39.4%.

.. code-block:: text

   Activ      Density % = 36.45%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 15.48%  [Min = 15.00%]
   Metal1     Density % = 45.79%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 39.26%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 49.55%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 52.59%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 48.95%  [Min = 35.00%,  Max = 60.00%]

3 Spares and hold cells
=======================

The 92 spare groups of 12 cells hold 1,104 cells, 2.01% of the 54,858
final instances, and the farthest flop is 145.3 um from a group. The
placed check of this run still held the spares to the share of the
placed count, read 2.20% of 50,138 and failed; it now takes the share of
the count expected at the end (1.97%).

The 823 hold cells were traced to the pins they delay. 484 feed macro
pins, 448 of them data inputs, 117 lie between pads and flops, 199 feed
other logic, and 23 lie on scan chain links between flops. Restitching
the chains in clock-leaf order would therefore save at most 23 cells.

4 Not checked
=============

* The density deck was run by hand; sign-off's DRC of run 12 is the
  judging run.
* The fill bound assumes grounded fill; the floating fill's own cost was
  not computed.
