.. ===========================================================================
.. 58_signoff_all.rst : make signoff of every release in one invocation
.. ===========================================================================

=====================================================================
Run 58: ``make signoff`` of every release in one invocation
=====================================================================

``make -k -j2 signoff`` from a clean clone of commit e258823, in a clean
environment with an empty home folder, on a new machine of the same kind
(15 cores, 48 GB), started at 21:38:51. Make unpacked releases 2.0, 1.2
and 1.0/1.1 from their commits (25ee5c9, 0df9892, 352299d), rebuilt each
from synthesis to GDS, and built the release 2.0 database of this line
and the metal-only change of release 2.1 on it. Each sign-off ran with
``-j 8 --record``, two chains at a time. The last verdict, that of
release 2.1, came at 01:46; its project checks followed in the same
invocation (section 3).

An earlier start of this run at 21:10, as ``make -k -j2 signoff
release``, was stopped after 27 minutes, before any verdict: with both
goals in one make, the release run could have started while the sign-off
of release 2.1 still wrote into the same report folder. The release run
is run 59.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS esino_iommu_c: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record      (2.0, report 22:30)
   PASS r20-gds: release 2.0 GDS b91fc84697207a17d456c2b630a3c9ae177e5c427d0225de5a55f8cecb0082da
   SIGNOFF PASS esino_iommu_r12: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record    (1.2, report 22:46)
   PASS r12-gds: release 1.2 GDS ea486459c1a91a8ceeb9d5b9660149e16757942b70b1524b30e1a589a419b415
   SIGNOFF PASS esino_iommu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record        (1.0, report 23:46)
   SIGNOFF PASS esino_iommu_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record           (1.1, report 00:51)
   PASS earlier-gds: release 1.0 GDS 17228b3e9bc4957d4f9a3c23fc7d5b307f1742d55622fec232c54b0121fa9fe7
   PASS earlier-gds: release 1.1 GDS fcb362966c5745c845b12eb51007ac01b6c464c0d26af3164d2bab497af76c7a
   SIGNOFF PASS esino_iommu_c: 30 passed; not applicable: lock, rebuilt, levels, record                     (2.1, report 01:40)

Every GDS of an earlier release is the released one byte for byte. The
lock check is not applicable in every run, since the clone has no lock
folder beside it; the locked limits are those that the configurations
include.

.. table:: Figures of each release in run 58 (from each run's report)

   ======== ============ ============ ========== ========== ============ =============
   Release  Setup, slow  Hold, fast   IR drop    Power      Longest      Synthesized
            corner       corner                  (estimate) check        cells
   ======== ============ ============ ========== ========== ============ =============
   2.1      +0.167 ns    +0.080 ns    0.299%     126.2 mW   ir, 5,730 s  40,138
   2.0      +0.177 ns    +0.080 ns    0.293%     123.3 mW   lvs, 2,687 s 40,068
   1.2      +0.529 ns    +0.061 ns    0.336%     124.0 mW   lvs, 3,700 s 40,068
   1.1      +0.566 ns    +0.087 ns    0.364%     125.2 mW   lvs, 3,451 s 40,005
   1.0      +0.566 ns    +0.087 ns    0.364%     125.2 mW   lvs, 2,960 s 40,013
   ======== ============ ============ ========== ========== ============ =============

2 Release 2.1
=============

The sign-off of release 2.1 ran from 00:04 to 01:40 beside that of
release 1.1. Every check passed in one verdict, the fault entries among
them:

.. code-block:: text

   PASS   frozen       11 of 11       235 s
   PASS   equiv         6 of 6       1596 s
   PASS   crossings    12 of 12      1604 s
   PASS   slack        63 of 63      1904 s
   PASS   electrical   28 of 28      1903 s
   PASS   drc           3 of 3       2433 s
   PASS   faults        6 of 6       3039 s
   PASS   lvs          25 of 25      3462 s
   PASS   bench        16 of 16      3856 s
   PASS   coverage      5 of 5       3860 s
   PASS   gatesim      24 of 24      4586 s
   PASS   mutants       2 of 2       4706 s
   PASS   rtl           7 of 7       4887 s
   PASS   ir            2 of 2       5730 s
   PASS   goals         6 of 6          0 s
   N/A    record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS esino_iommu_c: 30 passed; not applicable: lock, rebuilt, levels, record

The figures are those of run 55 but for the power estimate, which
differs in the sixth figure (126.236 mW against 126.235 mW), so the
record in ``runs/signoff.csv`` is this run's. Cells added, removed,
moved and resized are 0, 0, 0 and 0 and 19 nets were rerouted; coverage
is 99.45% of lines and 98.87% of branches; mutants 100% and control
mutants 90% (survivors 90 and 102, which fail the handshake proof). The
faults check took 3,039 s, most of it in two compilations of the bench
with a fault, one after the other, about 18 minutes each on this
machine.

3 Project checks of release 2.1
===============================

After the verdict, ``make -k`` ran the project's checks of release 2.1
on the same database. Make ended at 02:38 with ``Target 'signoff' not
remade because of errors``: two of them failed, both faults of the
project's own make rules, not of the design.

.. code-block:: text

   PASS spare-used     5 spare cells used (1 buf_1, 3 sdfrbpq_1, 1 mux2_1), 1105 left; not found: none
   PASS compare-gds-layers: changed masks are the expected ones
   PASS scan-sim: 8 chains of 1519, 1519, 1519, 1519, 1519, 1519, 1519, 1519 flops
   PASS fill-timing: no slack below zero and no pin over the transition limit with fill
   aim slow setup with fill at least 0.10 ns: worst 0.147 ns, met
   aim fast hold with fill at least 0.05 ns: worst 0.067 ns, met
   largest difference 2.1 ps, within the aim of 20 ps          (flow against sign-off slack)
   CDC RUNS PASS / CDC BAD INPUTS PASS / CDC SHORT RESET PASS
   soak: 32 of 32 runs passed (seeds 101 to 108)
   formal: 12 proofs unbounded, wrap covered at step 60 (both widths); formal-bad: 6 of 6 fail
   FAIL slew-report      -                loading failed: STA-1670
   fault echo_alone: failed by no task
   make[1]: *** [formal/formal.mk:64: formal-faults] Terminated

* ``check-slew`` read ``final_min.spef`` at 02:34:31 while another
  target of the same ``make -k -j2`` wrote it again (file time 02:34:32),
  and stopped on a syntax error at a line that the finished file does not
  have. The same check with the fill's parasitics passed in the same
  invocation. Which target rewrites the extraction during the checks was
  not found in this session; the race stands as a listed miss. The same
  check run alone on the same database afterwards passed (``slew-report:
  all passed``, exit 0).
* ``formal-faults`` ran each fault's 14 tasks with 3 jobs. The
  ``handshake_1`` task of ``echo_alone`` found its counterexample in
  0.43 s, then waited for a job to write its trace behind the queued
  proofs until its 120 s limit ended it as a time-out, so the summary
  read no failing task and the check failed, as it must on an undecided
  task. The tool then did not exit and was stopped after 27 minutes. The
  same happened to ``read_ack_no_reset``. With as many jobs as tasks
  (``FORMAL_FAULT_JOBS``, committed after this run), every fault fails its
  tasks in seconds: ``echo_alone``, ``read_ack_no_reset`` and
  ``write_ack_no_reset`` by ``handshake_1``, ``handshake_2``, ``miter_1``
  and ``miter_2``, and ``write_released_stuck`` by those and by ``hold``,
  ``old`` and ``order`` (``make formal-faults FORMAL_JOBS=16`` in the
  working tree, exit 0; then ``make formal-faults`` with the committed
  job count, exit 0 in 6 min 53 s, the same tasks failing). Sign-off's own fault entries, which run ``make
  formal-handshake`` (4 tasks on 3 jobs), were not affected: 6 of 6.

The main proofs' times in this run (317 to 505 s) are the times to each
task's end with 14 tasks on 3 jobs, not the time of each proof.
