.. ===========================================================================
.. 36_c_kept_tree_buffers.rst : release 2.0, reset tree buffers kept
.. ===========================================================================

==================================================
Run 36: release 2.0, reset tree buffers kept
==================================================

Run 35 with the reset trees' buffers sized by level (``buf_2``,
``buf_4``, ``buf_8``, ``buf_16``), a ``buf_16`` root buffer beside each
net's driver, and every tree buffer marked do-not-touch, so that the
repairs can no longer remove or resize it.

.. table:: Run 36, slow corner setup and fast corner hold

   ============================  ============================================
   Stage                         Run 36
   ============================  ============================================
   Clock tree                    +0.224 ns setup (IOTLB way 0 data input);
                                 recovery +2.415 ns
   Global route, after repair    +0.152 ns setup; recovery -0.883 ns
                                 (146 endpoints); hold +0.069 ns
   ============================  ============================================

The recovery paths now kept their tree buffers, but the repair at global
routing had strung up to 20 repeaters (``buf_1`` and ``buf_2``) along
single nets of the tree, between the third-level buffer and the next,
and each of its rounds on new routes added more. The run was stopped in
detailed routing, since a recovery miss of that size could not be
mended after it.

Fix: the tree's nets are kept from the repairs as well, and each level's
buffer is sized for the span of its nets (run 37).
