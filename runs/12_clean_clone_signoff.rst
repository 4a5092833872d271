.. ===========================================================================
.. 12_clean_clone_signoff.rst : sign-off of the closure flow
.. ===========================================================================

=======================================
Run 12: sign-off of the closure flow
=======================================

``make signoff`` was run in a fresh clone of commit 8128f8b, the flow of
run 11. It rebuilt the chip from synthesis to the filled GDS, whose DEF
equals run 11's byte for byte, ran the whole sign-off and the project's
own checks, and took 74 min on 8 threads. The clone stood in a folder
without the locked limits beside it, so the lock check had nothing to
compare (N/A); run 13 repeats it where the lock is found.

1 Verdict
=========

Sign-off gave SIGNOFF PASS with 28 checks passed. The project's own
checks passed but one: the spare check of the placed design still held
the spares to the share of the placed count, read 2.20% of 50,138 and
failed its band of 1.8 to 2.2%. The final layout held 2.01%, and commit
fc72ec6 makes the placed check take the share of the count expected at
the end.

.. code-block:: text

   figures: synth_cells=40013 die_area_um2=7.3158e+06 core_area_um2=3.6022e+06
            cell_area_um2=1.2191e+06 power_mw=125.21 period_ns=7.142
            setup_slack_ns=0.56586 hold_slack_ns=0.087135
   SIGNOFF PASS esino_iommu: 28 passed; not applicable: lock, frozen, rebuilt,
            levels, faults, record
   FAIL spare-share    2.20% of 50138 instances (target about 2%, accepted 1.8 to 2.2)

2 Flow against sign-off
=======================

``make timing-correlation`` compared the final stage's worst slack in
every mode and corner with sign-off's on the same database. The largest
difference was 0.6 ps, against 356 ps of setup in run 08.

.. code-block:: text

   mode        corner check       flow  sign-off  diff ps
   func        slow   setup      0.566     0.566      0.1
   func        slow   hold       0.252     0.252      0.0
   func        fast   setup      2.417     2.417      0.1
   func        fast   hold       0.094     0.094     -0.2
   scan_shift  slow   setup     13.528    13.527      0.5
   scan_shift  slow   hold       0.252     0.252      0.1
   scan_shift  fast   setup     20.127    20.128     -0.6
   scan_shift  fast   hold       0.087     0.087     -0.1
   mbist       slow   setup      0.566     0.566      0.1
   mbist       slow   hold       0.252     0.252      0.0
   mbist       fast   setup      3.315     3.315     -0.3
   mbist       fast   hold       0.094     0.094     -0.2
   largest difference 0.6 ps, within the aim of 20 ps

3 Fill and decap
================

``make fill-timing`` gave the table of run 11 again, since the database
is the same: the worst setup slack at the slow corner is +0.566 ns
before decap, +0.566 ns as built and +0.457 ns with grounded fill, and
the worst hold at the fast corner +0.087, +0.087 and +0.082 ns.

The drop was measured by sign-off on this layout and, with
``signoff/esino_iommu_no_decap.toml``, on the same layout with its 86,097
decap cells taken out (``make no-decap``, run on the identical database
of run 11).

.. table:: Drop and power before and after decap

   ==============================  ==============  ==============
   Layout                          Without decap   With decap
   ==============================  ==============  ==============
   Power, BIST workload            125.15 mW       125.21 mW
   Leakage                         0.016 mW        0.082 mW
   Static drop, VDD (limit 1.6%)   0.367% (4.40    0.364% (4.37
                                   mV)             mV)
   ==============================  ==============  ==============

The decap cells add 0.066 mW of leakage and change the drop by less
than 0.01 points. Metal fill joins no supply net and draws no current,
so it leaves the static drop as it is; no drop run was made with fill.

4 Figures
=========

.. table:: Figures of run 12

   ===================================  ========================================
   Item                                 Run 12
   ===================================  ========================================
   Worst setup, slow, every mode        +0.566 ns (func and mbist)
   Worst hold, fast                     +0.087 ns (scan_shift), +0.094 ns (func)
   With fill (grounded, own run)        +0.457 ns setup, +0.082 ns hold
   Clock skew, port skew, clock slew    0.210 ns, 0.115 ns, 63 ps
   Placed cells, logic cells            57,184, 37,373 (40,013 after synthesis)
   Utilization                          54.9%
   Power, BIST workload                 125.2 mW
   Static drop, VDD (limit 1.6%)        0.36% (4.37 mV)
   Spare groups                         92 of 12 cells, 2.01% of 54,858
                                        instances, farthest flop 145.3 um
   Decap and filler cells               86,097 and 66,309, no empty site
   Scan chains                          8 of 1,519 flops, shift simulated
   Scan enable tree, slow corner        8.39 ns to the last pin, slowest
                                        edge 1.45 ns
   Coverage, lines and branches         99.17%, 97.91%
   Mutants, all and control             29/30, 18/20
   ===================================  ========================================

5 Not checked
=============

* The lock check had no locked limits to compare with in this clone.
* The kit's extra DRC rules were left out, as in every whole run; they
  ran on this GDS in a run of their own (run 13's record).
