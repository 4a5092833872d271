.. ===========================================================================
.. 51_bench_skew.rst : the bench under synchronizer skew, twenty seeds
.. ===========================================================================

===================================================================
Run 51: the bench under synchronizer skew on the release 2.0 RTL
===================================================================

The synchronizer model of specification section 19.1 went into every RTL
run of the bench. Before it went on, the bench checks and the figures of
the specification and interface that counted two edges a chain were
listed and restated (specification, section 19.2). The twelve runs were
then made at seeds 1 to 20 on the unchanged release 2.0 RTL, with the
release 2.0 bench, in the project's own Verilator build (240 runs, 4 at a
time, 3 min 45 s).

Synthesis reads only ``rtl/`` (``SYNTH_RTL`` in the tool include), and
the synthesized netlist built on this machine with the model in place
has the same SHA-256 as release 2.0's (3628a9f2...), as do the final DEF
(d1bca57e...) and GDS (b91fc846...).

Twenty seeds with the release 2.0 checks
========================================

216 of 240 runs passed; seeds 1, 2, 6 and 14 passed every run. Every
failing run passed with ``+sync_skew_off`` on the same seed.

.. table:: Failures with the release 2.0 checks

   ======== ===================== =============================================== =====================
   Run      Seeds                 Message                                         Verdict
   ======== ===================== =============================================== =====================
   spi      4, 7, 8, 11, 12, 13,  STATUS showed the link closed with the core     check too exact,
            15 to 20              running in 0/2/3 reads, not in 1; went from 07  restated (section
                                  back to 03                                      19.2)
   flush    4, 5, 7, 8, 9, 10,    line fetched 1 times after a pair fetched it 1  check too exact,
            12, 16, 17, 18, 20    times (stale install?)                          restated
   joins    3                     2 and 1 Fetches for one page's two levels       fault of the bench:
                                                                                  a page used earlier
                                                                                  shares the test
                                                                                  page's first-level
                                                                                  word; counts now
                                                                                  start at the test
   ======== ===================== =============================================== =====================

In the ``flush`` case one more edge brings the allocation of A's entry to
the Flush's pop or after it, so the entry is fresh and installs, and the
Fetch reads the table as rewritten. The restated check accepts 2 Fetches,
or 1 when the pair was fetched once, so it can no longer tell a stale
install apart in that case; this is listed as a weakness.

New checks
==========

The new checks went into the existing runs (specification, sections 14.1
and 19.3): the BIST result pair and the core-state filter in ``mbist``,
both reset pins at overlaps of 120 ns, 5 ns, 1 ns and 1 ps and gaps of
2 ns and 150 ns with every queue busy in ``core_reset`` (core first) and
``link_reset`` (link first). On the release 2.0 RTL the ``mbist`` run
fails on every seed:

.. code-block:: text

   ERROR mbist: STATUS 0a shows BIST done without fail (u_sync_core_status[3],u_sync_core_status[0] late, read 2 of 3)

The part does what the interface forbids, so the fault is real (section
19.4). On the release 2.1 sources the run reads 12h 1Ah 1Ah with fail's
bit late and 12h 12h 1Ah with done's bit late, and the read across the
change from state 1 to 2, one state bit late, reads 01h 01h 02h. Both
reset runs print ``120.000:cleared 5.000:cleared 1.000:cleared
0.001:cleared 0.000:kept 0.000:kept``: in simulation an overlap of 1 ps
cleared the Ready count. The interface states 5 ns, from the kit flop's
reset pulse-width figures at the slow corner (0.17 to 2.1 ns over the
slews of the reset tree) with margin for the skew between the two pad
paths.

After the restatement, the 240 runs gave 220 passes on the release 2.0
RTL, the 20 failures being the ``mbist`` run on the fault above, and 240
of 240 on the release 2.1 sources. ``make bench-on-2.0`` (68 s with its
build) passes only on that message, and ``make soak`` (4 runs at 8 seeds,
137 s on 4 cores) passed 32 of 32.

Mutants 90 and 102 in the chip bench
====================================

Copies of the RTL with each mutant limited to its instance ran the
``link_reset``, ``core_reset`` and ``directed`` runs at seeds 1 to 3 and
once with the chain forced late: all 24 runs passed. With mutant 90 the
fill queue's stale head is offered three core edges after the link reset
at the earliest, while ``link_rst`` rises within two or three; while it
is high ``fill_pop`` is held off and every entry is freed, and the stale
words then drain with no entry waiting. With mutant 102 the read
acknowledge matters only when a link reset lands in a core reset's
handshake, and then brings the core side's release forward while nothing
is queued. Run 53 gives what the proofs found.

Time
====

The bench keeps its twelve runs. Run one at a time in the same build, they
took 43.8 s before (43.2 s in a first measurement) and 47.0 s after on
the release 2.1 sources (46.0 s on release 2.0), with about 1 s of noise
a run: the six BIST result reads (``mbist`` +0.9 s) and the twelve
reset trials (``link_reset`` +0.9 s) cost 7%, with no time spare in the
runs to pay for them. This misses the aim of keeping the bench time as it
was and is listed. The sign-off bench, coverage and mutant checks and
``make ci`` before and after are given in run 54 and run 55.
