.. ===========================================================================
.. 17_eco_route.rst : release 1.1 edit and metal-only route
.. ===========================================================================

==================================================
Run 17: release 1.1 edit and its metal-only route
==================================================

These runs made the release 1.1 change on the release 1.0 final database
(the database of runs 14 to 16, final DEF 185f79c2...) in a working build,
and decided how the changed nets are routed. Each took seconds to two
minutes on 8 threads.

Derivation and edit
===================

The patched RTL was synthesized as release 1.0 was, in 6 s, and sign-off's
equivalence check compared it with the release 1.0 layout
(``make eco-cones``):

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 36 s
           fail registers: 50 of 12152 registers' next states differ from the
           synthesised netlist: u_core.u_regs.corrected_count[0], ...

The 50 are the 16 bits each of ``corrected_count``, ``failed_count`` and
``upset_count`` and ``result_data[1:0]`` of the register bridge. Their
cones in the released netlist showed that each counter's synchronous
clear is one signal, formed by a NAND (ECC_COUNT) or a NAND4 (UPSET_COUNT)
from the decode and the write flag, and that the ID reaches
``result_data`` through the select of address 00h on bit 0 only. The edit
(``eco/edit.tcl``, specification section 16.1) rewires two gate inputs,
ties one low and wires nine spare cells:

.. code-block:: text

   eco: spare_g53_nor2_1_2 for _47707_/Y, u_reg_bridge.u_request_queue.head\[39\]$_DFFE_PN0P_/Q, 88.7 um away
   eco: spare_g45_mux2_1_10 for u_core.u_regs.corrected_count\[0\]$_DFF_PN0_/D, 63.4 um away
   eco: spare_g89_mux2_1_10 for u_core.u_regs.corrected_count\[1\]$_DFF_PN0_/D, 81.7 um away
   eco: spare_g53_mux2_1_4 for u_core.u_regs.failed_count\[0\]$_DFF_PN0_/D, 56.6 um away
   eco: spare_g53_mux2_1_10 for u_core.u_regs.failed_count\[1\]$_DFF_PN0_/D, 71.6 um away
   eco: spare_g53_nor2_1_7 for _48440_/Y, u_reg_bridge.u_request_queue.head\[39\]$_DFFE_PN0P_/Q, 100.5 um away
   eco: spare_g45_mux2_1_4 for u_core.u_regs.upset_count\[0\]$_DFFE_PN0P_/D, 74.3 um away
   eco: spare_g46_tielow_2 ties _52710_/C1 low, 116.6 um away
   eco: spare_g46_inv_1_8 for _52721_/B1, 105.1 um away
   eco: spare_g46_nor2_1_7 for _52721_/B1, 104.3 um away
   eco: 9 spare cells used, 36 nets to route

Sign-off's equivalence check then passed on the changed layout against
the synthesized patched RTL (6 of 6 items, 40 s).

Route
=====

Three ways of routing the 36 nets whose pins changed were tried. Each
layout was compared with release 1.0 net by net and layer by layer.

1. The stage as first written: the wires of the changed nets destroyed
   and routed again by the router's incremental mode on the whole
   database, held to Metal1 to Metal3. It routed with no violation in
   7 s, but 51 nets changed: the router had moved 15 neighbours that the
   edit never touched to make way, some on Metal4. Marking every other
   net dont-touch changed nothing. Keeping the changed nets' old wires
   changed nothing either: the router took them up whole and moved
   other neighbours.
2. Every other net held as fixed special wiring in a copy of the design
   (``scripts/eco_route_def.py``), the changed nets routed on Metal1 to
   Metal3 there, and spliced back into the edited design. In the first
   round the router left two violations at a spare multiplexer, whose
   A0 input lay under a held Metal2 wire of net ``_09625_``. That net
   was given back to the router with its wiring, and the second round
   ended with no violation. 37 nets changed: the 36 and that neighbour.
3. As 2, with the old wires kept on the nets that only gained a pin and
   the layer limit set for the whole route. The router still took those
   nets up whole, and the same layers changed.

The second way is the stage (``flow/eco.tcl``). The final stage of
release 1.0 then timed and wrote the database, with 0 routing violations
from the rule check, and sign-off's frozen check passed on it (11 of 11
items; cells added, removed, resized and moved 0; 37 nets rerouted).

.. table:: Route of the change

   ===========================  ==================  ==================
   Item                         Incremental route   Held copy (stage)
   ===========================  ==================  ==================
   Nets changed                 51                  37
   Neighbours moved             15                  1 (freed)
   Nets with Metal4 changed     13                  9
   Nets with Metal5 changed     7                   6
   Router violations            0                   0
   ===========================  ==================  ==================

Masks
=====

A net routed again loses its old wires on every layer. Of the changed
nets, eight had wires on Metal4 (six also on Metal5), which are taken
off, and the moved neighbour's Metal4 wire changes length. So Metal4,
Metal5, Via3 and Via4 change as well as Metal1 to Metal3, Via1 and Via2.
The GDS comparison (``make eco-masks``) found 9 of 32 masks changed:
Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4 and Metal5.
TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer are
unchanged. Keeping the upper wires would need a route that extends a
net's old wiring instead of replacing it, which neither of the router's
modes tried here did.

Timing
======

The whole-chip figures equal release 1.0's: worst setup +0.566 ns at the
slow corner, hold +0.087 ns (scan shift) and +0.094 ns (functional) at
the fast corner. At the changed registers the least setup slack is
+1.453 ns (``corrected_count[1]``, slow, functional and BIST) and the least
hold slack +0.239 ns (``result_data[0]``, fast, every mode); in release
1.0 the same registers had +2.067 ns and +0.239 ns.
