.. ===========================================================================
.. 26_r12_first_signoff.rst : release 1.2, first whole sign-off
.. ===========================================================================

==============================================
Run 26: release 1.2, first whole sign-off
==============================================

``make signoff-1.2`` ran in a clean clone of commit 9281128 with an
empty home folder, beside the sign-off of the earlier releases (run 28).
It rebuilt the layout of run 25 (final DEF 5025ab2e..., as there) and
ran the whole sign-off of release 1.2 on 8 threads. The antenna check
failed, and the run was left to go on for the checks after it.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 186 s
   PASS  crossings    11 of 11 items passed, 207 s
   FAIL  antenna      0 of 1 items passed, 215 s
           fail nets: 1 nets break an antenna rule: net100238 on Metal3 at u_core.u_pvc.u_data_w0_s2.g_w48.u_macro/A_ADDR[2] (ratio 328.82, at most 200.00)
   PASS  electrical   28 of 28 items passed, 800 s
   PASS  slack        63 of 63 items passed, 811 s

1 Cause
=======

Each macro input gets a diode below its pin before global routing,
because sign-off counts the SRAM abstract's gate area differently from
the router (run 03). The hold and slew repair at global routing then put
buffers in front of 1,171 of the 2,323 macro inputs, and each of those
diodes stayed on the net before the buffer. The new net from the buffer
to the pin had none, and one SRAM address net of 328.8 against 200 was
the result. The router's own antenna check passes such a net, as it did
in release 1.0, where fewer inputs were buffered.

2 Fix
=====

After the repair rounds at global routing, each diode is moved to the
net that reaches its pin, in the incremental mode of the global router,
so that the moved nets are routed again (run 27).
