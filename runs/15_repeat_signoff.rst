.. ===========================================================================
.. 15_repeat_signoff.rst : repeat sign-off of release 1.0
.. ===========================================================================

======================================
Run 15: repeat sign-off of release 1.0
======================================

``make signoff`` was run in a second fresh clone of commit fb72b93, with
the same environment as run 14 and started six minutes after it, to show
that the release rebuilds to the same figures. It took 49 min on 8
threads.

The verdict was SIGNOFF PASS with 29 checks passed, the lock among them;
the record check does not compare in a run that writes the record. The
run wrote ``runs/signoff.csv``, and the file equals the committed one
byte for byte (``git diff`` is empty in the clone). Every project check
passed, and each bad case failed its check.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          25 of 25 items passed, 2344 s
   SIGNOFF PASS esino_iommu: 29 passed; not applicable: frozen, rebuilt,
            levels, faults, record
   PASS scan-sim: 8 chains of 1519, 1519, 1519, 1519, 1519, 1519, 1519, 1519 flops
   PASS fill-timing: no slack below zero with fill
   largest difference 0.6 ps, within the aim of 20 ps

.. table:: Run 15 against run 14

   ============================ ===================== =====================
   Item                         Run 14                Run 15
   ============================ ===================== =====================
   final.def SHA-256            185f79c2...           equal
   final.gds SHA-256            17228b3e...fa9fe7     equal
   Sign-off figures             103                   102 equal; RTL
                                                      simulation time
                                                      5.45 s against 5.78 s
   runs/signoff.csv             compared, 19 equal    written, equal to the
                                                      committed file
   ============================ ===================== =====================

The hand-off views were not written in this run.
