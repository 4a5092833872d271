.. ===========================================================================
.. 42_c_constant_net.rst : release 2.0, no tree on the constant net
.. ===========================================================================

===============================================
Run 42: release 2.0, no tree on a constant net
===============================================

Run 39 with the tree builder leaving out nets driven by a tie cell, so
that the constant-one net gets its tie cells again and only the core
and link resets get trees (956 and 91 buffers). From synthesis to the
final stage:

.. table:: Run 42, slow corner setup and fast corner hold

   ============================  ============================================
   Stage                         Run 42
   ============================  ============================================
   Global route, after repair    hold +0.112 ns (func), +0.100 ns (scan
                                 shift)
   Final (extracted)             +0.649 ns setup (``u_miss.form_entry``);
                                 recovery +3.884 ns; hold +0.041 ns
   ============================  ============================================

.. code-block:: text

   repair on extracted wires: 29 cells added, 14 resized
   hold after the repair, func_fast: 0.040 ns
   final slew histogram (output pins, ns): 0-0.2:42609 0.2-0.4:12857 0.4-0.6:1408 0.6-0.8:180 0.8-1.0:34 1.0-1.263:0 >1.263:0 largest 0.933

The worst hold path ran from ``u_mbist.bist_addr[1]`` to the BIST address
of IOTLB way 1: through two load buffers and a hold cell in 0.50 ns,
against the macro's hold time of 0.332 ns and a macro clocked 0.16 ns
after the register. Global routing had it within the repair's margin, and
routing took it to +0.041 ns, under the aim of +0.05 ns. Fix: the hold
repair holds the macros' clock pins to 0.1 ns more, 0.25 ns in all
(run 43).
