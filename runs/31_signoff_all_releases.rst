.. ===========================================================================
.. 31_signoff_all_releases.rst : make signoff of all three releases
.. ===========================================================================

=========================================================
Run 31: one ``make signoff`` of releases 1.0, 1.1 and 1.2
=========================================================

``make -j 2 signoff`` ran in a fresh clone of commit 98e6922 with an
empty home folder, only the tool paths in the environment and an empty
build folder, beside runs 30 and 32 and the kit's extra DRC run. With two
jobs, ``signoff-1.2`` and ``earlier-signoff`` ran side by side: the first
rebuilt release 1.2 from synthesis, signed it off with the lock compared
and ran its project checks; the second unpacked commit 352299d into
``build/earlier``, ran that commit's own ``make signoff`` (release 1.0
rebuilt and signed off, then the release 1.1 change made on its final
database and signed off) and compared both GDS with the released ones.
It ended with exit status 0 after 116 min 47 s. The most memory in use
on the machine (``free -m``, read at least every 30 s from 21:39 on, 11
minutes after the start) was 42,582 MiB of 48,330 MiB, at 21:56, while
both sign-offs and the extra DRC rules ran; run 32 started after that.

.. code-block:: text

   SIGNOFF PASS esino_iommu_r12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS esino_iommu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  frozen       11 of 11 items passed, 273 s
   SIGNOFF PASS esino_iommu_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS earlier-gds: release 1.0 GDS 17228b3e9bc4957d4f9a3c23fc7d5b307f1742d55622fec232c54b0121fa9fe7
   PASS earlier-gds: release 1.1 GDS fcb362966c5745c845b12eb51007ac01b6c464c0d26af3164d2bab497af76c7a

Each sign-off wrote its figures to its own ``runs/signoff.csv``: release
1.2's equals the committed file (run 29), and the unpacked commit's
equals that commit's file, so every figure repeated. The lock is
compared in release 1.2's sign-off; the unpacked folder has no lock
beside it, as in run 28. The release 1.2 GDS is that of runs 27, 29, 30
and 32 (ea486459...a419b415).

Every project check of the three releases passed and every bad case
failed its check, among them:

.. code-block:: text

   release 1.2  PASS spare-share    1.91% of 58357 instances
                PASS scan-sim: 8 chains of 1519 flops each
                aim slow setup with fill at least 0.10 ns: worst 0.493 ns, met
                aim fast hold with fill at least 0.05 ns: worst 0.086 ns, met
                PASS data-nets        func_slow        worst 0.949 ns, 0 of 55661 nets over 1.00 ns
                PASS data-nets        func_slow        worst 0.971 ns with fill, 0 of 55661 nets over 1.00 ns
   release 1.0  PASS spare-share    2.01% of 54858 instances
                aim slow setup with fill at least 0.10 ns: worst 0.457 ns, met
                aim fast hold with fill at least 0.05 ns: worst 0.082 ns, met
   release 1.1  PASS spare-used     9 spare cells used (5 mux2_1, 1 inv_1, 3 nor2_1), 1095 left
                9 of 32 masks changed: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
                PASS compare-gds-layers: changed masks are the expected ones
                aim slow setup with fill at least 0.10 ns: worst 0.457 ns, met
                aim fast hold with fill at least 0.05 ns: worst 0.082 ns, met
