.. ===========================================================================
.. 32_r12_release.rst : release run of release 1.2
.. ===========================================================================

==================================
Run 32: release run of release 1.2
==================================

``make release`` ran in a fresh clone of commit 0df9892, the release 1.2
commit, with an empty home folder, only the tool paths in the
environment and an empty build folder, on 8 threads, beside run 31. The
commit differs from that of run 30 only in the hand-off step, which
times the timing models' clock-to-output arcs again (run 30, section 3).
The run rebuilt the chip from synthesis to the filled GDS with seal ring,
signed it off at the release bars with the lock compared, ran every
project check, wrote the hand-off views and ran every hand-off check,
each also on a damaged copy that it must fail. It ended with exit
status 0 after 64 min 21 s.

1 Verdict
=========

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  antenna      1 of 1 items passed, 171 s
   PASS  bench        16 of 16 items passed, 363 s
   PASS  electrical   28 of 28 items passed, 410 s
   PASS  slack        63 of 63 items passed, 413 s
   PASS  coverage     5 of 5 items passed, 1176 s
   PASS  gatesim      24 of 24 items passed, 1196 s
   PASS  drc          3 of 3 items passed, 1412 s
   PASS  ir           2 of 2 items passed, 1450 s
   PASS  mutants      2 of 2 items passed, 1454 s
   PASS  lvs          25 of 25 items passed, 2599 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: synth_cells=40068 cell_area_um2=1.246e+06 wire_length_um=4.821e+06 power_mw=123.99
            period_ns=7.142 setup_slack_ns=0.52854 hold_slack_ns=0.061453
   SIGNOFF PASS esino_iommu_r12: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared 19 figures with ``runs/signoff.csv`` (run 29)
and found each equal. The final DEF and GDS are those of runs 27, 29 and
30 byte for byte:

.. code-block:: text

   final.def  f06519d4c73c7a2fe8d60e195ce5ee76d62c0c1f6327b06535ae6349d4dd401a
   final.gds  ea486459c1a91a8ceeb9d5b9660149e16757942b70b1524b30e1a589a419b415

2 Project checks
================

Every project check passed with the figures of runs 29 and 30 (spares
1.91% of 58,357 instances and farthest flop 146.0 um, decap 83,897 and
filler 67,755 with no empty site, 8 chains of 1,519 flops shifted on the
final netlist, setup +0.493 ns and hold +0.086 ns with fill, no pin over
the limit with fill, flow against sign-off within 4.7 ps, data nets at
most 0.949 ns and 0.971 ns with fill, the scan-enable tree 0.712 ns and
the test-mode tree 0.804 ns), the floorplan check passed, and every bad
case failed its check.

3 Hand-off checks
=================

.. code-block:: text

   PASS check-gds: esino_iommu.gds (217042148 bytes) is the GDS that sign-off passed
   pins: 50 signal pins in the DEF, 50 in the LEF, 50 compared, largest difference 0.000 um
   PASS check_lef
   clock-to-output arcs timed again: 80 tables, largest change 13.4 ps   (slow; typ 4.0 ps, fast 2.2 ps)
   slow limits: 50 pins, transition limits 0.66667 to 1 ns, at most the design's 1 ns
   corner   checks  largest diff ps  most optimistic ps  re-timing ps  failed
   slow         84           -181.7                 8.7          0.02       0
   typ          84           -108.6                 4.4          0.05       0
   fast         84            -69.8                 1.9          0.05       0
   check_liberty: all passed
   62 cells, 60744 instances in the hand-off netlist, 62 cells, 60744 in sign-off's
   PASS netlist: same connectivity as the netlist that LVS compared
   PASS supplies: same connectivity as the netlist that LVS compared
   func 12501, scan_shift 154, mbist 12500 commands, 0 differ
   PASS check-sdc: 3 modes match sign-off's constraints after normalisation of command order, number format, object lists and units
   pads in order, by name 68, 0 misplaced; against their slot centre 0.99 um
   PASS check_pads
   PASS check-registers: 29 registers of the RTL match the document's register map for revision 03h

Every damaged copy failed its check as it must: a GDS with a changed
shape, a LEF with a moved pin and blockages taken off, models with a
halved setup arc and no transition limit on ``link_in_valid``, no hold
arc on ``link_in_data[0]`` and fast output delays 2.41 times longer, a
netlist with a changed connection, constraints with a changed value, a
pad order with two pads swapped, and the register map at the wrong
revision.

The timing models differ from flat timing by up to 182 ps at the slow
corner, all of it on the outbound link, where the model can hold no
clock reconvergence pessimism removal and so errs on the safe side; the
most optimistic check is ``spi_miso`` setup at 8.7 ps, within the
check's 10 ps.
