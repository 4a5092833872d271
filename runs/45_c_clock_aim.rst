.. ===========================================================================
.. 45_c_clock_aim.rst : release 2.0, clock edge aim, own diodes, new fill
.. ===========================================================================

=============================================================
Run 45: release 2.0, clock edge aim, own diodes and new fill
=============================================================

Run 44 with three changes: the clock tree aims at 0.25 ns at register
clock pins at the slow corner (``-max_sink_slew``), for sign-off's
150 ps at the typical corner; from the second antenna round on, the flow
puts its own diode beside each gate pin that the antenna report names;
and the front-end fill tile lays its GatPoly fill across the Activ fill
(``scripts/fill_gds.py``). From synthesis to the final stage, then the
filled GDS and ``signoff run --only drc,clocks,antenna`` into its own
folder.

.. table:: Run 45, slow corner setup and fast corner hold

   ============================  ============================================
   Stage                         Run 45
   ============================  ============================================
   Clock tree                    core tree 1,597 buffers, register spread
                                 0.143 ns; +0.514 ns setup
   Global route, after repair    +0.447 ns setup; hold +0.109 ns (func),
                                 +0.100 ns (scan shift); no pin over 0.8 ns
   Final (extracted)             +0.487 ns setup (``u_miss.form_tag``);
                                 recovery +3.776 ns; hold +0.100 ns (func),
                                 +0.082 ns (scan shift)
   ============================  ============================================

.. code-block:: text

   repair on extracted wires: 37 cells added, 11 resized
   final slew histogram (output pins, ns): 0-0.2:42952 0.2-0.4:12753 0.4-0.6:1450 0.6-0.8:200 0.8-1.0:14 1.0-1.263:0 >1.263:0 largest 0.923
   PASS  antenna      1 of 1 items passed, 46 s
   PASS  drc          3 of 3 items passed, 843 s
   FAIL  clocks       18 of 21 items passed, 220 s
           fail slew/func/typ_1p20V_25C: 164.57 ps (at most 150), u_core.u_pvc.u_data_w1_s0.rdata[23]$_DFFE_PN0P_/CLK; 2 of 12300 pins over

No net broke the antenna rule after the first routing, so the new diode
rounds did not run here. The GDS held 9.06% of drawn GatPoly and 7.96% of
GatPoly fill, 17.0% in all, and 35.46% of Activ (the kit's minimum is
35%), by the project's own count, and sign-off's DRC with density passed.

The clock edge stayed over: the leaf net ``clknet_leaf_268`` joins two
read registers of ``w1_s0`` in the strip under the macro (y = 1,213 um)
with six registers above it (its buffer at y = 1,368 um), across the
macro, which stands from 1,228.5 to 1,347.3 um. The tree's aim, which
estimates the wire as a straight tree, did not see the way round the
macro. Fix: a leaf cluster may span at most 60 um (run 46).
