.. ===========================================================================
.. 55_r21_signoff.rst : the sign-off of release 2.1 with its record
.. ===========================================================================

===================================================================
Run 55: sign-off of release 2.1, every check but the fault entries
===================================================================

``signoff run signoff/esino_iommu_c.toml -j 8 --record`` on the database
of run 54, in the working tree at commit 752324d, from 08:52 to about
10:20. The run was started by the recipe of ``make signoff-2.1`` under
``make -n``, which runs a recipe that calls make and passes the dry-run
flag on in the environment. Thirty checks passed; the fault check failed,
because the commands of its entries ran under the same dry-run flag:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 1362 s
   PASS  drc          3 of 3 items passed, 1934 s
   PASS  lvs          25 of 25 items passed, 3699 s
   PASS  slack        63 of 63 items passed, 4314 s
   PASS  electrical   28 of 28 items passed, 4313 s
   PASS  ir           2 of 2 items passed, 4770 s
   PASS  gatesim      24 of 24 items passed, 5173 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  faults       0 of 5 items passed, 2621 s
           fail read_ack_no_reset: the command exited with 0 and did not print 'FAIL handshake_1'
           fail fault_bist_pair: no item of bench went from pass to fail
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL esino_iommu_c (not signed off): 30 passed; failed: faults

The fault check ran on its own, without the flag, on the same sources:
5 of 5 entries at commit 752324d (2,609 s, run 54) and 6 of 6 at commit
c265cb6 with the core-state filter entry (2,753 s). A whole run with
every check passing in one verdict has not been made for release 2.1.

.. table:: Release 2.1 against release 2.0

   ============================= ================ ================
   Figure                        Release 2.1      Release 2.0 (48)
   ============================= ================ ================
   Setup slack, slow corner      +0.167 ns        +0.177 ns
   Hold slack, fast corner       +0.080 ns        +0.080 ns
   IR drop, VDD and VSS          0.299%, 3.59 mV  0.293%, 3.52 mV
   Power, mbist run (estimate)   126.2 mW         123.3 mW
   DRC markers, router faults    0, 0             0, 0
   Cells added, removed, moved,  0, 0, 0, 0       not applicable
   resized
   Nets rerouted                 19               not applicable
   Wire length                   4,846,820 um     4,845,070 um
   Synthesized cells             40,138           40,068
   ============================= ================ ================

Setup falls by 0.011 ns on the same worst path, an SRAM address, with
the neighbouring wires that the change moved. The power comes from the
``mbist`` run, which now runs six more BISTs for its crossing reads, so
its activity is not that of release 2.0's run. The sources of the fault
check's second run differ from this run's in the bench alone (run 57).
