.. ===========================================================================
.. 43_c_macro_hold.rst : release 2.0, macro hold margin; stop on antennas
.. ===========================================================================

==========================================================
Run 43: release 2.0, wider macro hold margin, antenna stop
==========================================================

Run 42 with 0.25 ns of hold uncertainty at the macros' clock pins while
hold is repaired, and with the antenna repair after detailed routing
going round up to three times and stopping the flow if a net still
breaks the rule. Sign-off's antenna check of run 40 had failed on one net
that the router's own check also listed after its single round.

Global routing gave +0.402 ns of setup and +0.107 ns of hold
(+0.103 ns in scan shift). Detailed routing then stopped the flow:

.. code-block:: text

   antenna round 1: 2 nets
   antenna round 2: 2 nets
   antenna round 3: 2 nets
   [ERROR FLW-0071] 2 antenna violations left after three rounds of repair

The two nets are the outputs of the ``link_in_data[0]`` and
``link_in_data[1]`` pads, at cumulative ratios of 227 and 792 against
200 on TopMetal1. The pads' LEF gives their outputs no diffusion area,
so the gates on these long nets are unprotected. Each round's repair
laid bridges (273 for 248 nets in the first) and no diode, and a net on
TopMetal1, the highest signal layer, has no layer to bridge on. Fix: the
later rounds take diodes alone (run 44).
