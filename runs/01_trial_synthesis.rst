.. ===========================================================================
.. 01_trial_synthesis.rst : cell count against the miss-entry setting
.. ===========================================================================

==========================================
Run 01: trial synthesis and MISS_ENTRIES
==========================================

The whole chip was synthesized at the slow corner (1.08 V, 125 C) with
the functional constraints, once for each of three settings of
``MISS_ENTRIES``.  The counts include the 68 pads and the eleven macros.

.. table:: Synthesized cells by setting

   ============  ======  =========  ==================
   MISS_ENTRIES  Cells   Registers  Source
   ============  ======  =========  ==================
   4             40,081  12,156     trial synthesis
   8             45,491  13,028     trial synthesis
   12            51,500             trial synthesis
   ============  ======  =========  ==================

Every setting lies above the planned 31,000 cells, so the smallest legal
setting, 4, brings the count nearest to it and is taken.  At most four
misses are then outstanding.  The gap to the plan comes mainly from the
clock-crossing queues: the answer queue alone holds 64 words of 48 bits,
sized so that it never fills under the credit rule.

The synthesis estimate missed the core clock by 2.06 ns at the setting of
4.  The worst path runs from the BIST result register through its output
pad into the 10 pF board load; run 02 shows that the internal paths meet.
