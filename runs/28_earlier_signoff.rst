.. ===========================================================================
.. 28_earlier_signoff.rst : releases 1.0 and 1.1 from their commit
.. ===========================================================================

==================================================
Run 28: releases 1.0 and 1.1 from their commit
==================================================

``make earlier-signoff`` ran in a clean clone of commit 150eb3b with an
empty home folder. It unpacked commit 352299d into ``build/earlier`` and
ran that commit's own ``make signoff``, which rebuilt release 1.0 from
synthesis to the filled GDS, signed it off with its project checks, then
made the release 1.1 change and signed that off. It ran beside the
release 1.2 runs 26 and 29 and took 131 min, of which the release 1.1
half did not finish (section 2).

1 Release 1.0
=============

Release 1.0 was signed off with every project check passed, and its DEF
and GDS are those of run 14 (185f79c2... and 17228b3e...fa9fe7). Its
figures were written to the unpacked ``runs/signoff.csv`` equal to the
committed file. The lock is not applicable there, since the unpacked
folder has no lock beside it; release 1.2's runs compare the same
limits file with the lock.

.. code-block:: text

   SIGNOFF PASS esino_iommu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS scan-sim: 8 chains of 1519, 1519, 1519, 1519, 1519, 1519, 1519, 1519 flops
   PASS fill-timing: no slack below zero with fill
   largest difference 0.6 ps, within the aim of 20 ps

2 Release 1.1
=============

The release 1.1 layout was rebuilt with the DEF and GDS of runs 17 to 21
(947ea97f... and fcb36296...af76c7a), and its checks of spares, masks,
new fill, decap and filler, scan shift and timing with fill passed. Its
sign-off stopped after 863 s, with 22 checks passed, when the kernel
ended it for want of memory: three whole sign-offs and the kit's extra
DRC rules were running at once on the 47 GB machine. Its flow-against-
sign-off check then failed for want of the sign-off report.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 412 s
   PASS  macros       11 of 11 items passed, 863 s
   Killed
   FileNotFoundError: [Errno 2] No such file or directory: 'build/signoff/esino_iommu_eco/report.json'

The second half of that commit's ``make signoff`` was then run again in
the same folder: the sign-off of release 1.1 and its checks (``make
eco-checks``). It started in the last checks of run 29's sign-off, with
the kit's extra DRC rules stopped, ran beside the start of run 30, and
took 46 min. Release 1.1 was signed off, every check
of its own passed (spares used 9 and 1,095 left, 9 of 32 masks changed,
new fill, decap and filler, scan shift, timing with fill, flow against
sign-off within 0.5 ps) and each bad case failed, and the unpacked
``runs/signoff.csv`` was written equal to the committed file.

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  lvs          25 of 25 items passed, 2390 s
   SIGNOFF PASS esino_iommu_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   9 of 32 masks changed: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5 (34 s)
   PASS fill-timing: no slack below zero with fill
   largest difference 0.5 ps, within the aim of 20 ps

3 GDS comparison
================

The comparison after the sign-off did not run: the make rule changed
into the unpacked folder and ran the comparison there, where no such
target exists. Run by hand, it then failed on release 1.1, because the
checksum in ``earlier.mk`` had been copied from run 20's record, whose
last digit was mistyped. With both fixed (commits 8b1cb8c and b54adf8)
it passed on both releases:

.. code-block:: text

   PASS earlier-gds: release 1.0 GDS 17228b3e9bc4957d4f9a3c23fc7d5b307f1742d55622fec232c54b0121fa9fe7
   PASS earlier-gds: release 1.1 GDS fcb362966c5745c845b12eb51007ac01b6c464c0d26af3164d2bab497af76c7a
