.. ===========================================================================
.. 49_earlier_signoff.rst : releases 1.0 and 1.1 signed off from their commit
.. ===========================================================================

=====================================================================
Run 49: releases 1.0 and 1.1 signed off from their commit, again
=====================================================================

``make earlier-signoff`` from a clean clone of commit 4c55759, with
release 2.0 on the main line, in a clean environment with an empty home
folder. Make unpacked commit 352299d into ``build/earlier`` and ran its
own ``make signoff`` there (both releases: the whole flow, sign-off and
the project's own checks), then compared both GDS with the released
checksums. It ran beside runs 48 and 50 and exited 0.

.. code-block:: text

   SIGNOFF PASS esino_iommu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  frozen       11 of 11 items passed, 309 s
   SIGNOFF PASS esino_iommu_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS earlier-gds: release 1.0 GDS 17228b3e9bc4957d4f9a3c23fc7d5b307f1742d55622fec232c54b0121fa9fe7
   PASS earlier-gds: release 1.1 GDS fcb362966c5745c845b12eb51007ac01b6c464c0d26af3164d2bab497af76c7a
   EXIT 0

The lock is not applicable in the unpacked folder. Both GDS are the
released ones byte for byte, so no file of releases 1.2 or 2.0 reached
them.
