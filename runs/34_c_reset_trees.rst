.. ===========================================================================
.. 34_c_reset_trees.rst : release 2.0, reset trees
.. ===========================================================================

=============================================
Run 34: release 2.0, placed reset trees
=============================================

Run 33's flow and outline, with one change: after the scan chains are
stitched, every net that drives more than 64 reset pins gets a placed
buffer tree, built as the scan-enable tree is (groups of at most eight
sinks split along the wider side of their spread, each with a buffer at
its centre). Three nets qualified: the core reset (6,670 pins, 955
buffers in 4 levels), the link reset (618 pins, 90 in 3 levels) and the
constant-one net ``_28554_`` (4,850 pins, 844 in 4 levels), which ties
the reset pins of the flops that have no reset and the macros' tie-offs.
That last tree buffers a constant and serves no reset; it was found only
after run 39, from the census (run 39, section 3). The repair at
placement then added 5,478 buffers in place of 6,357. The run went to
global routing.

.. table:: Run 34, slow corner setup and fast corner hold

   ============================  ============================================
   Stage                         Run 34
   ============================  ============================================
   Clock tree                    +0.625 ns setup; recovery +0.972 ns
   Global route, after repair    -0.097 ns setup (2 endpoints), recovery
                                 +0.148 ns, hold +0.066 ns (fast)
   ============================  ============================================

Transitions at global routing, every output pin but the board loads, the
largest of the scenes:

.. code-block:: text

   global_route slew histogram (output pins, ns): 0-0.2:41963 0.2-0.4:14801 0.4-0.6:903 0.6-0.8:17 0.8-1.0:1 1.0-1.263:0 >1.263:0 largest 0.948

The global router reported 2,024 gcell edges over the adjusted capacity
after its last round, all with free tracks.

The two failing endpoints were read registers of the PVC macro
``w1_s0`` (``rdata[15]`` and ``rdata[16]``), the endpoint that was also
release 1.2's worst at global routing (+0.464 ns there). The macro's
clock-to-output is 5.59 ns at the slow corner. In release 1.2 its read
data reached the register through a ``nor2b_2`` and an ``a21o_2`` in
0.35 ns; here through two load buffers and an ``a22oi_1`` with an
inverter in 1.07 ns, because the placer had put the ``a22oi_1`` at
y = 1,360.8 um, 130 um up in the next channel above the macro, drawn
there by its other inputs. The read register strip holds the registers
alone, so their load gates were free to leave it.

Fix: the gates between each macro's read data and its read registers,
found by tracing at most two gates from each read data pin to a read
register, join that macro's read strip (run 35).
