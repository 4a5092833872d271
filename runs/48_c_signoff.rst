.. ===========================================================================
.. 48_c_signoff.rst : release 2.0 signed off from a clean clone
.. ===========================================================================

==================================================
Run 48: release 2.0 signed off from a clean clone
==================================================

``make signoff-2.0`` from a clean clone of commit fe40a30, in a clean
environment with an empty home folder: the whole flow from synthesis,
the filled GDS with seal ring, ``signoff run signoff/esino_iommu_c.toml
-j 8 --record`` and the project's own checks. It exited 0. The final DEF
and GDS are run 47's byte for byte (SHA-256 d1bca57e... and
b91fc846...). The clone stood outside the workspace that holds the lock,
so sign-off's lock check was not applicable here; the release run
(run 50) compared it. The figures it wrote are the rows of
``esino_iommu_c`` in ``runs/signoff.csv``.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 132 s
   PASS  electrical   28 of 28 items passed, 246 s
           note: 21 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
   PASS  slack        63 of 63 items passed, 256 s
   PASS  clocks       21 of 21 items passed, 492 s
   PASS  ir           2 of 2 items passed, 975 s
   PASS  drc          3 of 3 items passed, 1282 s
   PASS  lvs          25 of 25 items passed, 2451 s
   PASS  goals        2 of 2 items passed
   figures: ... die_area_um2=6.0135e+06 core_area_um2=2.7081e+06 cell_area_um2=1.2499e+06 wire_length_um=4.8451e+06
            power_mw=123.34 period_ns=7.142 setup_slack_ns=0.17742 hold_slack_ns=0.079944 ...
   SIGNOFF PASS esino_iommu_c: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. table:: Sign-off figures of run 48

   ==================================  ============================================
   Item                                Figure
   ==================================  ============================================
   Setup, slow, every mode             +0.177 ns, ``u_miss.install_pending[0]`` to
                                       the address of PVC macro ``w0_s0``
   Hold, fast                          +0.080 ns (func and mbist: BIST address of
                                       IOTLB way 1; scan shift: an answer queue
                                       word)
   Recovery, removal                   +4.078 ns, +1.059 ns (slow)
   Port budgets                        least slack 0.333 ns, outbound hold, fast
   Clock edges at typical              90.4 ps at most (150 ps allowed)
   Static IR drop, BIST load           0.293% (3.52 mV) on each rail
   Power, BIST workload, typical       123.3 mW (estimate, behavioural SRAM model)
   Coverage                            99.171% lines, 97.917% branches
   Mutants                             30 of 30, 18 of 20 (survivors 90 and 102)
   ==================================  ============================================

The project's own checks on the same database all passed, and each bad
case failed as it must:

.. code-block:: text

   PASS spare-share    1.92% of 57961 instances (target 2.0%, accepted 1.8 to 2.2)
   PASS spare-distance 12152 flops, 0 beyond 150 um, farthest 140.8 um
   PASS empty-sites    0 empty sites in the rows (target 0)
   PASS decap          18445 decap cells, 39888 filler cells
   PASS scan-sim: 8 chains of 1519, 1519, 1519, 1519, 1519, 1519, 1519, 1519 flops
   aim slow setup with fill at least 0.10 ns: worst 0.158 ns, met
   aim fast hold with fill at least 0.05 ns: worst 0.070 ns, met
   PASS fill-timing: no slack below zero and no pin over the transition limit with fill
   largest difference 2.0 ps, within the aim of 20 ps        (flow against sign-off)
   PASS data-nets        func_slow        worst 0.936 ns, 0 of 54361 nets over 1.00 ns
   PASS scan-enable-tree scan_shift_slow  worst 0.806 ns, 0 of 16807 pins over 1.00 ns
   PASS test-mode-tree   scan_shift_slow  worst 0.777 ns, 0 of 68 pins over 1.00 ns
   with fill: data 0.937 ns, scan-enable tree 0.888 ns, test-mode tree 0.799 ns, none over

Fill costs 0.019 ns of setup and 0.010 ns of hold at the worst
endpoints, measured with the fill's rectangles on the ground net.
