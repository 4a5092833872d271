.. ===========================================================================
.. 29_r12_signoff.rst : release 1.2, whole sign-off from a clean clone
.. ===========================================================================

======================================================
Run 29: release 1.2, whole sign-off from a clean clone
======================================================

``make signoff-1.2`` ran in a clean clone of commit fb468a2 with an empty
home folder and only the tool paths in the environment. It rebuilt the
layout of run 27 from synthesis, with the same final DEF and GDS
(f06519d4... and ea486459...), ran the whole sign-off of release 1.2 with
the lock compared, and then every project check. It took 63 min on
8 threads. A first start of the same run, from commit 689d037, was ended
by the kernel for want of memory 34 minutes into its sign-off, while three whole
sign-offs and the kit's extra DRC rules shared the machine; it had
passed every check it reached.

1 Verdict
=========

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  antenna      1 of 1 items passed
   PASS  electrical   28 of 28 items passed, 385 s
   PASS  slack        63 of 63 items passed, 389 s
   PASS  drc          3 of 3 items passed, 1775 s
   PASS  mutants      2 of 2 items passed, 1835 s
   PASS  ir           2 of 2 items passed, 1942 s
   PASS  lvs          25 of 25 items passed, 2417 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=40068 cell_area_um2=1.246e+06 wire_length_um=4.821e+06 power_mw=123.99
            period_ns=7.142 setup_slack_ns=0.52854 hold_slack_ns=0.061453
   SIGNOFF PASS esino_iommu_r12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The electrical check holds the constraints to ``max_slew_ns = 1.0`` and
``max_fanout = 8``, and passed in every mode at every corner, with the 21
output pads at the board load held to their tables. The worst setup path
runs from a protection-vector macro's read data to its register; the
worst hold is at the tag macro's BIST address.

2 Project checks
================

Every project check passed, and each bad case failed as it must.

.. code-block:: text

   PASS spare-share    1.91% of 58357 instances (target 2.0%, accepted 1.8 to 2.2)
   PASS spare-distance 12152 flops, 0 beyond 150 um, farthest 146.0 um
   PASS empty-sites    0 empty sites in the rows (target 0)
   PASS decap          83897 decap cells, 67755 filler cells
   PASS scan-sim: 8 chains of 1519, 1519, 1519, 1519, 1519, 1519, 1519, 1519 flops
   aim slow setup with fill at least 0.10 ns: worst 0.493 ns, met
   aim fast hold with fill at least 0.05 ns: worst 0.086 ns, met
   PASS fill-timing: no slack below zero and no pin over the transition limit with fill
   largest difference 4.7 ps, within the aim of 20 ps
   PASS data-nets        func_slow        worst 0.949 ns at _49625_/B2, 0 of 55661 nets over 1.00 ns
   PASS scan-enable-tree scan_shift_slow  worst 0.712 ns, 0 of 16813 pins over 1.00 ns
   PASS data-nets        func_slow        worst 0.971 ns with fill, 0 of 55661 nets over 1.00 ns
   PASS scan-enable-tree scan_shift_slow  worst 0.876 ns with fill
   FAIL scan-enable-tree scan_shift_slow  worst 1.313 ns (bad case), 75 of 16813 pins over 1.00 ns

Grounded fill takes the worst data edge from 0.949 to 0.971 ns and the
scan-enable tree's from 0.712 to 0.876 ns, on nets under the keep-out's
0.85 ns. It costs setup 0.034 ns and raises hold, against 0.108 ns of
setup for release 1.0. The spare share is 1.91%: the spares were sized
for 58,092 instances and the final count is 58,357.
