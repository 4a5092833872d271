.. ===========================================================================
.. 38_c_first_final.rst : release 2.0, kept trees to the final stage
.. ===========================================================================

==========================================================
Run 38: release 2.0, kept reset trees to the final stage
==========================================================

Run 37 with only reset pins on the trees (the constant-one net's tree
now 696 buffers) and the second level on ``buf_8``. It ran from
synthesis to the final stage.

.. table:: Run 38, slow corner setup and fast corner hold

   ============================  ============================================
   Stage                         Run 38
   ============================  ============================================
   Clock tree                    +0.591 ns setup; recovery +3.953 ns
   Global route, after repair    +0.462 ns setup; recovery +3.614 ns;
                                 hold +0.073 ns; 9 pins over 0.8 ns, worst
                                 0.810 ns (link reset, first level)
   Final (extracted)             +0.287 ns setup (``u_miss.form_page``);
                                 recovery +3.663 ns; hold +0.024 ns
   ============================  ============================================

.. code-block:: text

   repair on extracted wires: 28 cells added, 15 resized
   hold after the repair, func_fast: 0.025 ns
   final slew histogram (output pins, ns): 0-0.2:42624 0.2-0.4:12978 0.4-0.6:1490 0.6-0.8:177 0.8-1.0:25 1.0-1.263:0 >1.263:0 largest 0.936

Recovery is now met with room, and no pin is over 1.0 ns. Hold at the
fast corner fell to +0.024 ns, under the aim of +0.05 ns. The worst hold
paths all end on BIST data inputs of IOTLB way 2: the register
``u_mbist.bist_pattern[0]`` reaches ``A_BIST_DIN[26]`` through four
repair buffers in 0.47 ns, the macro is clocked 0.07 ns after the
register, and the macro's hold time on that input is 0.395 ns at the fast
corner. The hold repair at global routing runs before the repair rounds
on new routes, and those rounds rebuffer the BIST nets, which fan out to
every macro: hold was +0.073 ns after the rounds and +0.025 ns after the
repair on extracted wires, against the repair's aim of 0.1 ns with
0.15 ns more at the macros.

This is the mechanism of the hold drop that release 1.2 left untraced:
its worst hold path (+0.061 ns) was of the same kind, a BIST register
into the tag macro's BIST address, and its flow ran the hold repair at
the same place, before the same rounds. The macros' hold times on their
BIST inputs are large, and the high-fanout BIST nets that feed them are
rebuffered by the slew repair after the hold repair. Release 1.2's
database was not timed again to show it there.

Fix: hold is repaired again after the last repair round at global
routing, and the first level of the reset trees uses ``buf_4`` (run 39).
