.. ===========================================================================
.. 63_signoff_all.rst : make signoff of every release, two runs killed
.. ===========================================================================

=================================================================
Run 63: ``make signoff`` of every release, with the SPI change
=================================================================

``make -k -j2 signoff`` from a clean clone of commit 08d6844, in a clean
environment with an empty home folder, started at 04:09, beside the
release run of run 62 and, for part of the time, a CI run. It rebuilt
releases 2.0, 1.2 and 1.0/1.1 from their commits and release 2.1 from
this line, and ran each sign-off with ``-j 8 --record``, two at a time.

1 Memory
========

With the release run beside it, three sign-offs ran at once, and twice
the machine's 47 GB ran out. The kernel's out-of-memory killer ended the
sign-off of release 1.2 at 04:33, when a CI run also shared the machine,
and that of release 1.1 at 05:58. From the kernel log:

.. code-block:: text

   Out of memory: Killed process 15174 (python3) total-vm:13076576kB, anon-rss:7921324kB ...
   Out of memory: Killed process 784 (python3) total-vm:14621952kB, anon-rss:9795632kB ... oom_score_adj:800

Each sign-off process held 7 to 10 GB, and its routing and DRC tools
up to 4.5 GB more each. After the first kill the CI run was stopped, and
the remaining processes of this run were marked to be killed first, so
that the release run would keep its sign-off; the second kill took the
release 1.1 sign-off, as marked. The project checks of those two
releases that read the sign-off report failed for want of it
(``timing-correlation``). Two sign-offs at once fit, as in run 58;
three do not.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS esino_iommu_c: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record   (2.0)
   PASS r20-gds: release 2.0 GDS b91fc84697207a17d456c2b630a3c9ae177e5c427d0225de5a55f8cecb0082da
   (release 1.2: sign-off killed, no verdict)
   PASS r12-gds: release 1.2 GDS ea486459c1a91a8ceeb9d5b9660149e16757942b70b1524b30e1a589a419b415
   SIGNOFF PASS esino_iommu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record     (1.0)
   (release 1.1: sign-off killed, no verdict)
   PASS earlier-gds: release 1.0 GDS 17228b3e9bc4957d4f9a3c23fc7d5b307f1742d55622fec232c54b0121fa9fe7
   PASS earlier-gds: release 1.1 GDS fcb362966c5745c845b12eb51007ac01b6c464c0d26af3164d2bab497af76c7a
   SIGNOFF PASS esino_iommu_c: 30 passed; not applicable: lock, rebuilt, levels, record                  (2.1)

Every GDS of an earlier release is the released one byte for byte, so
the layouts that runs 58 and 62 signed off were rebuilt unchanged.

3 Release 2.1 and its project checks
====================================

The sign-off of release 2.1 passed with the fault entries 6 of 6 and
wrote its figures to ``runs/signoff.csv``. Its GDS is that of run 62
(``6664b0f7...aedf``), and its figures equal run 62's; against run 58's
record only the count of timed endpoints (74,519 against 74,537) and the
sixth digit of setup slack and wire length moved.

The project checks of release 2.1 then ran in the same invocation under
``-j2``:

.. code-block:: text

   PASS formal-bad release ... old                         (6 of 6 bad inputs fail their property)
   order_2 ... old_2   abc pdr   PASS   unbounded           (12 proofs, wrap cover reached at step 60)
   cdc_check_release_early, forced u_sync_write_gray[1], short resets: caught
   minimum resets: pass; short resets: caught               (cdc-short-reset)
   PASS soak ... (32 of 32)
   order_2  order  2 abc pdr  UNDECIDED  no proof  121      (formal-faults, echo_alone)

The queue's unit bench and its bad inputs, the soak runs, the proofs and
their bad inputs passed. The fault proofs failed again: under ``make
-j2`` the solver runner joins make's job pool and then runs only as many
tasks as make has jobs, two here, so the fix of run 58 (one job a task)
had no effect inside ``make signoff``. ``echo_alone``'s ``handshake_1``
timed out as undecided, and the runner of the next fault hung on
finished solver processes; it was stopped at 08:35. The checks of the
change (``eco-checks``) wait behind the fault proofs for a job and had
not started by 08:47, when the run was stopped so that these records could land.

The fault proofs now start the runner outside make's job pool
(``formal/formal.mk``). ``make -j2 formal-faults`` in the working tree
then passed in 7 min 25 s, each of the four faults failing
``handshake_1``, ``handshake_2`` and the miter within seconds.

4 The make race of run 58
=========================

In run 58 the transition check read ``final_min.spef`` while another
target rewrote it. The cause is the fill timing check: it extracted the
database three times, and its extraction without fill was written under
the final stage's own name, so ``final_max.spef`` and ``final_min.spef``
were written again while the transition check, which runs beside it
under ``-j``, read them. The hand-off copies the same files. The fill
timing now writes that extraction under a name of its own
(``final_unfilled``), and no other target of the checks writes the final
stage's files. In the working tree ``make -j2 eco-checks`` then
ran on the same database: the fill timing wrote ``final_unfilled_*.spef``
and left ``final_max.spef`` and ``final_min.spef`` untouched, and the
transition checks with and without fill passed. Its flow-against-sign-off
check failed there for want of a sign-off report in that tree, whose
partial sign-off was stopped (run 61). One ``make signoff`` in which
every check passes has still not been run.
