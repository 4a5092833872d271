.. ===========================================================================
.. 54_r21_eco.rst : the metal-only change of release 2.1 and its trials
.. ===========================================================================

===================================================================
Run 54: release 2.1 laid into the release 2.0 layout from spares
===================================================================

Release 2.0's database was rebuilt on this machine by ``make final
final.gds`` in 6 min 42 s; its DEF (d1bca57e...) and GDS (b91fc846...)
are the released ones byte for byte, and the ECO stage checks the DEF's
checksum before it starts. The stage then ran at eight threads:

.. table:: Steps of the change

   ==================================== ============= ================================
   Step                                 Time          Result
   ==================================== ============= ================================
   ``make eco-spare-census``            7.6 s         74 groups, 1,110 spare cells;
                                                      148 flops, all on the core
                                                      clock over 137 leaf nets
   ``make eco-source``, ``eco-synth``   6.3 s         12,155 registers
   ``make eco-cones``                   66 s          4 of 12,152 registers differ
   edit, two route rounds, splice       about 2.8 min 5 spares used, 16 nets routed,
                                                      12 held nets freed in round 1,
                                                      0 violations in round 2
   final stage, GDS and fill            6 min 13 s    metal fill redrawn on Metal1
                                                      to Metal5
   ==================================== ============= ================================

The spares' inputs are held as placed: clock pin on the clock tree, data,
scan data and scan select on tie-low nets, reset on a tie-high net. The
edit is that of specification section 19.7. Every core reset net near
the new flops drives the fanout limit, and the upper reset nets run on
TopMetal1, so the reset reaches the spare buffer on a branch of about
980 um. ``make picture-eco`` draws the 16 changed nets over the cells
(``doc/images/layout_r21.png``): the branch runs east from the central
column to the reset tree net beside the east macros.

.. image:: ../doc/images/layout_r21.png
   :width: 480

The own checks of the change passed, each on a bad input too:
``eco-check-spares`` (5 used, 1,105 left; the bad list fails on
``spare_g32_buf_1_5/A``), ``eco-spare-census-bad`` (a spare flop moved to
another clock fails), ``eco-edit-bad`` (an added, a moved and a resized
cell each stop the stage), and ``eco-masks`` with ``eco-masks-bad``:
9 of 32 masks change, Metal1 to Metal5 and Via1 to Via4.

First sign-off
==============

``signoff run`` of the change, whole, took 78 min 25 s and failed:

.. code-block:: text

   PASS frozen 11/11 . equiv 6/6 . rtl 7/7 . slack 63/63 . electrical 28/28 . routing 5/5 . drc 3/3 . lvs 25/25 . goals 6/6
   FAIL crossings 11/12: u_core.u_mbist.done: matches no crossing that an earlier entry has not taken
   FAIL bench 15/16: run/test=mbist ... mbist_done seen at 51662.957 ns, 18304.946 ns after the first write, not 18304.946
   FAIL gatesim 21/24: the same mbist failure on synth and final; also synth/test=array_ecc seed1
        "scrubbing left single errors uncorrected"
   SIGNOFF FAIL (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, crossings, power, ir, record

Setup stood at +0.167 ns (release 2.0: +0.177 ns) on the same worst path,
an SRAM address, and hold at +0.080 ns (+0.080 ns); cells added, removed,
moved and resized were 0, and the frozen check counted 19 nets rerouted.

The causes and fixes:

- The shared crossing list named the BIST's done, which in release 2.1
  feeds a core flop and no longer crosses. The shared list keeps the core
  state and fail; the release 2.1 configuration names the last delay
  flop, and the two release 2.0 configurations that run apart name done.
- The bench compared a time computed in real numbers exactly; the
  comparison now allows 10 ps. The configuration had copied the bench
  before that change.
- The model file of the synchronizers was carried by the kit flop
  ``sg13g2_dfrbpq_1``, so the 12,152 flops of the synthesized netlist ran
  on the model file's flop in place of the kit's, and ``array_ecc`` at
  seed 1 failed there alone; the final netlist, whose flops are scan
  flops, passed. The file is now carried by the core supply pad, which
  has no function, and every netlist flop keeps the kit's model.
- The bench's queue checker was first bound into the design; sign-off's
  design check forbids a bench that reaches inside it, so the checker
  runs in the project's own chip bench builds instead.

Trials after the fixes
======================

Three runs of parts of sign-off on the release 2.1 sources, side by side:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  crossings    12 of 12 items passed, 23 s
   PASS  bench        16 of 16 items passed, 1286 s
   PASS  coverage     5 of 5 items passed, 1360 s
   PASS  mutants      2 of 2 items passed, 1363 s
   figures: bench_link_cycles_per_request=2 bench_mixed_link_cycles_per_request=23.145
   PASS  gatesim      24 of 24 items passed, 1300 s
   PASS  faults       5 of 5 items passed, 2609 s

Coverage is 99.45% of lines and 98.87% of branches, and mutants 29 of 30
and 18 of 20 (specification, section 14.3). Mutant 24, which takes out
the core-state filter, survived; mutants 90 and 102 survived as before.

Time
====

The bench check took 1,286 s, almost all of it the compiler on one
generated file of 24.6 MB that holds the bench's processes; the same
file of the release 2.0 bench is 26.1 MB, so the size is not new. On
this machine that file takes about 20 minutes at the compiler's first
optimization level, so the bench, coverage and mutant checks each take
about 21 to 23 minutes with or without the change. The runs themselves
took 43.8 s before and 47.0 s after (run 51).
