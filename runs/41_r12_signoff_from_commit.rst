.. ===========================================================================
.. 41_r12_signoff_from_commit.rst : release 1.2 signed off from its commit
.. ===========================================================================

==========================================================
Run 41: release 1.2 built and signed off from its commit
==========================================================

``make r12-signoff`` from a clean clone of commit 8f6e2dd, the first
commit at which the main line is release 2.0, in a clean environment
with an empty home folder. Make unpacked release 1.2's commit 0df9892
into ``build/r12`` and ran its own ``make signoff-1.2`` there (the whole
flow from synthesis, sign-off with ``--record`` and its own checks),
then its floorplan check and its failing case, then compared the GDS
with the released checksum. It ran beside layout runs of release 2.0 and
one other sign-off run, and exited 0.

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  lvs          25 of 25 items passed, 2478 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS esino_iommu_r12: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS spare-distance 12152 flops, 0 beyond 150 um, farthest 146.0 um
   PASS decap          83897 decap cells, 67755 filler cells
   PASS scan-sim: 8 chains of 1519, 1519, 1519, 1519, 1519, 1519, 1519, 1519 flops
   PASS fill-timing: no slack below zero and no pin over the transition limit with fill
   PASS data-nets        func_slow        worst 0.971 ns at _49774_/B2 (net net99674), 0 of 55661 nets over 1.00 ns
   PASS r12-gds: release 1.2 GDS ea486459c1a91a8ceeb9d5b9660149e16757942b70b1524b30e1a589a419b415

The lock is not applicable in the unpacked folder, which has no lock
beside it, and the record is written there, not compared; release 1.2's
own record in its commit is unchanged. The GDS is the released one, byte
for byte, so no file of release 2.0 reached release 1.2.
