.. ===========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ===========================================================================

=========================
Esino-IOMMU design review
=========================

The plan was reviewed before design work by working concrete cases
through it and recomputing its budgets. Each finding below is a fault that
was shown with a failing case. Findings DR-1 to DR-14 came from the first
reading, and R2-1 to R2-4 from a second reading of the fixed plan.
ECO-1 to ECO-5 came from the review of the change of release 1.1 (read
clear of the error counters, ID 45534E02h), and R12-1 to R12-5 from the
review of release 1.2 (a new layout with transition limits), R20-1
to R20-4 from the review of release 2.0 (the release 1.2 function on a
compact die), R21-1 to R21-5 from the review of release 2.1 (the
clock crossings under synchronizer skew), and R21-6, a fault of the SPI
target found after that review. Every fix is part of
``doc/specification.rst`` and ``doc/interface.rst``.

The covering test is a run of the top-level testbench (``+test=NAME``), a
protocol model of ``make model``, or a sign-off check. The result column
gives what each covering test gave when it was last run.

The bench runs are those of run 13 (``runs/13_closure_signoff.rst``), made
on 2026-12-21 through the sign-off bench check of a whole run on the RTL
with every fix recorded here, and all twelve passed. The cases of the
``directed`` run stood in a second testbench until run 07. The bench runs
use the project's behavioural models of the kit's SRAM macros, so their
figures are estimates. The workload run printed ``FIGURE
link_cycles_per_request 2.000`` and the mixed run 21.467 link cycles per
request. The unit testbench of the group table passed with 401 upsets
flagged and corrected. The protocol models and their seeded checks are
those of ``doc/protocol_models.rst``, where every check passed and every
seeded weakening failed with its named error. Timing figures are from the
sign-off slack check named in each row. In run 13 every timing check of
every mode and corner passed.

1 Findings
==========

The findings are listed below.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 28 7 25 15 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - A streaming vector master sends about 9 requests to one PVC line
       while its fill is outstanding. An entry held only one request, so
       the joined requests were never answered, their credits never came
       back and the link stopped.
     - serious
     - A 32-slot request table, one slot per credit, each slot naming its
       entry. The slots are answered one per cycle from the line buffer.
     - run ``joins``
     - bench run ``joins`` passed (2026-12-21)
   * - DR-2
     - With 16 credits and a hit loop of 9 request slots, 8 outstanding
       misses left 8 credits for hits, and 12 misses left 4, halving the
       link rate.
     - serious
     - 32 credits and a 32-place request queue, derived in the
       specification, section 6.1.
     - run ``workload``
     - bench run ``workload`` passed (2026-12-21), 2.000 link cycles
       per request (estimate)
   * - DR-3
     - A group flush sweeps 256 sets of both caches in about 512 slots. A
       younger request to set 255 looked up before the sweep reached it
       and hit the entry from before the flush.
     - serious
     - No request younger than a Flush leaves the request queue until its
       invalidation is complete. The sweep cost is stated.
     - run ``flush``
     - bench run ``flush`` passed (2026-12-21)
   * - DR-4
     - A core reset alone set the core-side read pointer of the request
       queue to 0 while the link-side write pointer stayed at 13, so 10
       handled requests were looked up again after Ready under stale
       tags.
     - serious
     - Each queue and the register bridge are reset as a unit by either
       reset. The receiver drops messages while the core is in reset,
       initializing or in BIST.
     - run ``core_reset``
     - bench run ``core_reset`` passed (2026-12-21)
   * - DR-5
     - Entry 2 fetched a line of group 1, a reset freed it and group 4
       reused it. The late fill from before the reset was installed as
       group 4's line.
     - serious
     - Fetch and Fill carry a 2-bit fetch number, which a link reset keeps.
       A Fill matching no waiting entry, number and length is dropped.
     - runs ``core_reset`` and ``link_reset``
     - bench runs ``core_reset`` and ``link_reset`` passed (2026-12-21)
   * - DR-6
     - A link reset released at beat 8 of a Fill made the receiver decode
       payload as a Request, Flush or Fill, and a request sent on an old
       credit met a new set of credits.
     - serious
     - After any reset the receiver drops beats until ``link_in_valid`` has
       been low, then drops messages until Start. Ready voids older
       requests, flushes and credits. The SPI target waits for
       ``spi_cs_n`` high.
     - run ``link_reset``, release inside a Fill with
       ``link_in_valid`` held high past the next Ready
     - bench run ``link_reset`` passed (2026-12-21). The release case
       failed on the RTL before the receiver was fixed to align only on
       a low sampled after the release (run 05).
   * - DR-7
     - A link reset dropped a queued page flush but kept the caches, so a
       revoked page stayed granted after Ready.
     - serious
     - After either reset every tag and IOTLB word is written invalid
       before Ready.
     - run ``link_reset``
     - bench run ``link_reset`` passed (2026-12-21)
   * - DR-8
     - A Request and an Answer take two beats each, so at one request per
       two link cycles both links are full, and any fill, fetch or flush
       takes request slots.
     - serious
     - The throughput is defined on a stream of hits. The beat cost of
       every message is stated, and a stream with misses is reported
       separately.
     - runs ``workload`` and ``mixed``
     - bench runs ``workload`` and ``mixed`` passed (2026-12-21),
       2.000 and 21.467 link cycles per request (estimates)
   * - DR-9
     - A lookup that read its set just before an install missed and
       fetched the same line into the second way.
     - minor
     - A lookup whose set is written between its read and cycle 5 is
       replayed.
     - assertions ``single_way_lookup`` and ``single_way_install`` in
       every run, and ``model/pipeline.m``
     - both assertions held in all twelve bench runs of run 13.
       ``model/pipeline.m`` passed, and pipeline-v1 and pipeline-v2
       failed as seeded.
   * - DR-10
     - A line refetched after an uncorrectable array word could be
       installed in the other way, leaving two copies.
     - minor
     - The refetched line is installed into the way that failed.
     - run ``array_ecc``
     - bench run ``array_ecc`` passed (2026-12-21)
   * - DR-11
     - A PVC codeword spans two 48-bit slices, so one slice cannot be
       checked or scrubbed alone.
     - minor
     - The scrubber reads the three slices of a way together. A sweep is
       512, 256 and 1,024 reads.
     - run ``array_ecc``
     - bench run ``array_ecc`` passed (2026-12-21)
   * - DR-12
     - If one clock pin of a macro were gated in one mode, the macro's
       other port would be untimed in that mode.
     - minor
     - The wrapper drives both clock pins of its macro from one net in
       every mode.
     - sign-off timing of ``func`` and ``mbist``, no unconstrained
       endpoint at a macro
     - no unconstrained endpoint in the early sign-off run on the
       placement of run 02. Run 03 at sign-off, macro inputs
       included: setup +0.217 ns (func) and +0.276 ns (mbist) at the
       slow corner, hold +0.114 ns at the fast corner in both. Run 13:
       setup +0.566 ns in both, hold +0.094 ns at the fast corner.
   * - DR-13
     - A one-bit flush epoch wrapped after two flushes and let a waiting
       entry install data from before the second flush.
     - minor
     - Each entry has a stale bit, set by every Flush. A stale entry
       answers its requests and installs nothing.
     - ``model/messages.m`` and run ``flush``
     - ``model/messages.m`` passed, messages-v4 and messages-v5
       failed as seeded. bench run ``flush`` passed (2026-12-21).
   * - DR-14
     - A read of a core register over SPI at one eighth of the link clock
       left almost no time for MISO.
     - minor
     - Each MISO bit is launched from the detected sampling edge, and a
       read frame carries a dummy byte before its data.
     - run ``spi``
     - bench run ``spi`` passed (2026-12-21)
   * - R2-1
     - After a reset and Ready, a Fill sent for a Fetch from before the
       reset matched a new Fetch with the same entry and fetch number and
       installed the wrong data.
     - serious
     - Ready voids every Fetch before it, and the controller sends no Fill
       for a Fetch older than the latest Ready. The receiver drops every
       message before the matching Start.
     - runs ``core_reset`` and ``link_reset``
     - bench runs ``core_reset`` and ``link_reset`` passed (2026-12-21)
   * - R2-2
     - An asynchronous reset of one domain cleared flops of a queue or of
       the register bridge in the other domain inside the setup window of
       live logic, such as the group table, which a link reset keeps.
     - serious
     - In the other domain the reset is applied synchronously, and the
       outputs of the queue or bridge are blocked before its registers
       clear.
     - run ``link_reset`` with an SPI write in flight, run
       ``core_reset`` with a core reset swept over 60 placements across
       the write of one answer, and the sign-off crossing check
     - bench runs ``link_reset`` and ``core_reset`` passed
       (2026-12-21). The sweep failed on the RTL before the queues'
       stored words lost their reset (run 05). The sign-off crossing
       check passed on the layout of run 06.
   * - R2-3
     - After two resets in quick succession, the Start for the older Ready
       arrived after the newer Ready and opened the link early, so a
       voided request was answered under a tag that was in use again.
     - serious
     - Ready carries an epoch and Start must echo it. A Start with another
       epoch is dropped.
     - run ``link_reset`` with two resets back to back, and
       ``model/messages.m`` with two resets
     - bench run ``link_reset`` passed (2026-12-21). The resets run
       of ``model/messages.m`` passed, and messages-v1 to messages-v3
       failed as seeded.
   * - R2-4
     - One IOTLB way was uncorrectable and another way hit the same page.
       Treating the lookup as a miss and refilling the failed way held one
       page in two ways.
     - minor
     - The lookup is answered from the way that hits and the failed word
       is left to the scrubber. A refetch happens only when no good way
       hits.
     - run ``array_ecc``
     - bench run ``array_ecc`` passed (2026-12-21)
   * - ECO-1
     - A read frame of ECC_COUNT cut short after its command byte clears
       the count, and the value is never shifted out. The core takes the
       read about 0.1 us after the command byte, and the value leaves
       ``spi_miso`` up to 3.2 us later. Release 1.0 says that a frame cut
       short has no effect.
     - serious
     - The interface (section 9.3) states that a read of 03h or 04h
       clears when the core takes it, whether or not the frame completes,
       and narrows the cut-frame sentence and the sum rule to frames
       clocked to their last data bit with no reset.
     - run ``read_clear`` (``+test=read_clear``, and the last part of
       the ``spi`` run), reads cut after byte 0 and after byte 3
     - passed on the patched RTL and failed on release 1.0
       (``make eco-bench``, ``make eco-bench-on-1.0``, 2026-12-22)
   * - ECO-2
     - A link reset inside a read frame, after the core took the read,
       loses the count and still returns status 00h, with zeros or part
       of the value followed by zeros. Release 1.0 speaks only of
       status 01h.
     - serious
     - The interface (section 9.3) states the case, the status and data
       returned, and that the controller, which drives ``link_rst_n``,
       discards such a frame.
     - run ``read_clear``: a link reset swept from -30 to 3,100 ns
       across a read frame of 03h, and a core reset from 0 to 2,500 ns
       inside one
     - passed on the patched RTL: the count was kept for resets up to
       30 ns after the command and cleared from 60 ns; a core reset gave
       01h up to 60 ns and 00h with the whole value from 100 ns
       (2026-12-22)
   * - ECO-3
     - UPSET_COUNT cannot be raised from the pins, so the top-level bench
       cannot test half the change, and a wrong patch of it would pass
       every planned check.
     - serious
     - A unit bench of the register block pulses the upset and
       error-count inputs from two cycles before to two cycles after a
       read of each counter, at saturation too.
     - ``tb/core_regs_tb.sv`` of ``eco/tb.patch`` (``make eco-bench``)
     - 450 reads checked on the patched RTL; failed on release 1.0
       (2026-12-22)
   * - ECO-4
     - One register-map table cannot pass the register check for both
       releases, since ID is 45534E01h in 1.0 and 45534E02h in 1.1.
     - minor
     - The table gives ID and the read clear for each revision, and the
       check takes the revision and compares each release's RTL with its
       own row.
     - ``make check-registers`` for each release, and its bad cases with
       the revisions swapped
     - both releases passed and each swapped case failed (2026-12-22)
   * - ECO-5
     - The plan froze every flow script and also asked for the ECO stage
       script to be corrected.
     - minor
     - The scripts that build the 1.0 database stay as released. The ECO
       stage script, which release 1.0 never runs, is corrected.
     - sign-off of both releases in one ``make signoff`` from a clean
       clone, with the 1.0 DEF and GDS compared with run 14
     - run 19 signed off both releases, with the 1.0 DEF and GDS equal
       to run 14's; runs 20 and 21 passed the release 1.1 release run
   * - R12-1
     - A design transition limit of 1.0 ns reaches the 21 output pads,
       whose outside pins drive the 10 pF board load in about 2.4 ns, so
       the electrical check would fail on every output pad and the
       hand-off SDC would carry the limit beside the 10 pF load.
     - serious
     - The draft constraints are timed on the release 1.0 layout before
       any layout. Sign-off lists the pads' outside pins as board loads
       and holds them to the pads' tables; the monitor pads' resistor
       arc is taken out, so their four pins, 200 ns and 150 ns with the
       arc timed, miss the limit unjudged (README, Known issues). The
       hand-off SDC and the integration notes (section 11) give the pins
       that carry each limit.
     - run 22 (``signoff run --only timing`` on the release 1.0
       layout); sign-off's electrical check of release 1.2; run 65
       (the same check with the monitor arc timed, and the project's
       transition report)
     - run 22: the 21 pad pins and ports not judged, 1,984 core pins
       over 1.0 ns at the slow corner; run 29: electrical 28 of 28 with
       the 21 pad pins held to their tables; run 65: with the monitor
       arc timed, electrical fails 9 of 28 items on releases 2.1, 2.0
       and 1.2 (4 pins each, 200 ns), and the report's
       ``monitor-pads`` item fails in every scene
   * - R12-2
     - Making the 1.1 change the source breaks releases 1.0 and 1.1: the
       1.1 patch no longer applies, make builds the new function under
       the 1.0 name, and the check that the 1.1 tests fail on 1.0 fails.
     - serious
     - The main line moves to release 1.2, and releases 1.0 and 1.1 are
       built, checked and signed off from commit 352299d, unpacked into
       a folder of their own (``earlier.mk``).
     - ``make earlier-ci`` in CI (the bench checks of both releases as
       before); ``make bench-on-1.1``; ``make earlier-signoff`` with the
       released GDS compared
     - CI passed on a clean clone of fb468a2, the release 1.1 tests
       failing on 1.0 as before and the spi run failing on release 1.1
       on the ID read; run 28 rebuilt release 1.0 (sign-off passed) and
       release 1.1, both GDS equal to the released ones; run 31, one
       ``make signoff`` from a clean clone, signed off releases 1.2, 1.0
       and 1.1 with both earlier GDS equal to the released ones
   * - R12-3
     - The mode SDCs, the sign-off configuration and the record rows are
       shared with releases 1.0 and 1.1, so a limit added there re-lays
       release 1.0 and a ``max_slew_ns`` in the shared limits fails both
       released SDCs.
     - serious
     - Release 1.2 has its own constraints on the main line, its own
       configuration (``esino_iommu_r12``) with ``max_slew_ns`` and
       ``max_fanout``, build folder and record rows. The locked limits
       are unchanged.
     - the lock check; ``make earlier-signoff``, which compares each
       earlier GDS with the released one
     - lock 1 of 1 passed in runs 29, 31 and 32; runs 28 and 31: the
       release 1.0 and 1.1 GDS equal to the released ones byte for byte
   * - R12-4
     - The repair on extracted wires has 1.44 um of free row a gap, less
       than the smallest buffer, and no hold repair follows it. At
       1.0 ns it would have real work and fail to legalize or leave nets
       over, and an upsized driver eats the hold margin unseen.
     - serious
     - Every repair up to global routing works to 0.8 ns, sizing for
       setup included, and global routing repeats its repair on new
       routes. The last repair reports what it changes, legalization
       stops the flow if it needs room, and hold is checked after it.
     - runs 23 to 25
     - run 23 (margin on the design repair alone): 56 pins over 1.0 ns
       after extraction; run 29: none, the last repair added 9 cells and
       resized 6, all legal, hold +0.061 ns after it
   * - R12-5
     - Fill keeps clear only of nets on near-critical paths, so a net at
       0.95 ns crosses the limit with fill beside it; and the scan-enable
       tree, constant in every mode, is seen neither by the repair nor by
       the timer's limit check.
     - serious
     - Fill keeps clear of nets over 0.85 ns, and the fill timing run
       fails on any pin over the limit with grounded fill. The repair
       lifts the case analysis on ``scan_en`` and ``test_mode``, and the
       project's transition check times both trees with it lifted.
     - ``make check-slew`` and ``make check-slew-bad``; ``make
       fill-timing``
     - run 22: the release 1.0 scan-enable tree at 1.450 ns; run 29:
       scan-enable tree 0.712 ns (0.876 ns with fill), test-mode tree
       0.804 ns (0.837 ns), data nets at most 0.971 ns with fill, none
       over, and the bad case failed at 1.313 ns
   * - R20-1
     - The central column of the compact die cannot hold the logic: 0.98
       mm2 of rows against about 1.20 mm2 of release 1.2's cells, and the
       first draft of the die goal left no room to widen it.
     - serious
     - The macro channels are planned as logic rows for each macro's own
       unit, with soft blockages only where the congestion map calls for
       them; the pad-limited outline goes to global routing first with
       density by region recorded; the locked goal leaves one outline
       step, taken only on a recorded cause.
     - ``make region-report``; runs 33 to 35 (the trial at global
       routing) and 39 (the layout)
     - run 33: the pad-limited core placed and routed globally without
       overflow (central column 76.3%, channels 49 to 75%); run 47:
       central column 76.4%, channels 46.7 to 75.1%, 0 routing
       violations; run 48: SIGNOFF PASS with setup +0.177 ns and hold
       +0.080 ns (+0.158 and +0.070 ns with fill); no soft blockage and
       no larger outline were needed
   * - R20-2
     - The compact outline departs from the specification's floorplan
       (71% against 53%), and the floorplan check in CI holds 53% and R0
       macros with 40 um channels, so every 2.0 landing would fail it.
     - serious
     - The specification states the 2.0 outline as a change from the
       base part's (section 18). The floorplan check takes its targets
       from the flow settings of the release it runs in: 71% within
       5 points, R0, at least 100 um of channel; release 1.2's stay in
       its commit and run there.
     - ``make check-floorplan`` and ``make check-floorplan-bad`` in CI;
       ``make r12-signoff`` runs release 1.2's own check
     - release 2.0 (run 39's placement, the same floorplan as run 47):
       72.2% of the core less the keep-out, 11 macros R0 with 100 um
       clear, fences 22.7 um apart, 8 chains within 5%; the bad case
       failed on 8 items
   * - R20-3
     - Release 1.2 stops being reproducible once 2.0 edits the shared
       RTL, flow settings or sign-off part, which hold its only outline
       and its feed points.
     - serious
     - The main line moves to 2.0; release 1.2 is unpacked from its
       release commit 0df9892 and built, signed off and released there
       by its own Makefile (``earlier.mk``), with its GDS compared with
       the released checksum. Release 2.0 has its own outline, pad
       positions, feed points, flow settings and sign-off configuration
       (``esino_iommu_c``, including the locked compact-die limits).
     - ``make r12-ci`` in CI; ``make r12-signoff``
     - run 41: release 1.2 rebuilt from its commit in a clean clone,
       SIGNOFF PASS (28 checks) and its GDS equal to the released one
       byte for byte; run 48: release 2.0 signed off with its own
       configuration
   * - R20-4
     - The answer queue cannot shrink to 32 or 40 places: its Gray
       pointers need a power-of-two depth, and at four miss entries it
       must hold 37 entries.
     - serious
     - The item is dropped: the RTL of release 2.0 is that of release
       1.2 and the queue keeps its 64 places.
     - the locked testbench of release 1.2, run unchanged on 2.0
       (``make bench``); sign-off's equivalence check
     - the RTL is unchanged from release 1.2 (no file of ``rtl/``
       differs from commit 0df9892); run 48: bench 16 of 16, coverage
       99.17% and 97.92%, mutants 30 of 30 and 18 of 20, equivalence 6
       of 6
   * - R21-1
     - Checks written for two-edge chains fail on correct RTL once a
       chain may take three edges: the ``spi`` run wants STATUS to read
       03h in exactly one of seven reads across a core reset, and a Gray
       check would fire when a held side clears its pointer in one edge.
     - serious
     - Every check and figure that counted two edges was listed and
       restated for n or n+1 edges before the model went on, the Gray
       check exempts the clear of a held side, and each failure on the
       unchanged RTL was judged against the specification
       (specification, section 19.2).
     - ``spi``, ``flush`` and ``joins`` runs with the model on, seeds 1
       to 20, on the release 2.0 RTL
     - run 51: 24 of 240 runs failed with the release 2.0 checks (13
       ``spi``, 10 ``flush``: checks too exact; 1 ``joins``: a fault of
       the bench); after the restatement 240 of 240 on the release 2.1
       sources
   * - R21-2
     - Done and fail of the BIST are set at one core edge and cross on
       separate chains; with done at two edges and fail at three, STATUS
       reads done without fail on a failing array for one link cycle.
     - serious
     - The link domain takes done three core cycles after it rises, from
       three spare core-clock flops laid in metal (release 2.1,
       specification, sections 19.4 and 19.7).
     - ``mbist`` run, STATUS read stepped one link cycle at a time across
       the rise of done on a failing array, each draw order forced;
       ``make bench-on-2.0``; the sign-off fault entry of the pair
     - run 51: release 2.0 reads 0Ah (done without fail) in every seed;
       release 2.1 reads 12h 1Ah 1Ah and 12h 12h 1Ah; run 62: release
       run of the change, SIGNOFF PASS with 31 checks in one verdict, the
       fault entries 6 of 6
   * - R21-3
     - A mutant proved harmless cannot also be a sign-off fault entry,
       and the queue's own ports are the wrong boundary: mutant 90 lets
       the fill queue present old words after a link reset.
     - serious
     - Only caught faults become fault entries. The four handshake faults
       are caught at the queue's boundary by the handshake proof, and
       mutant 90 also by the queue's unit bench, so each is a fault entry;
       the two mutants stay survivors of the chip bench within the bar
       (specification, section 19.6).
     - ``make formal-handshake``, ``make formal-faults``, ``make
       cdc-bench``; the sign-off fault entries
     - run 53: each of the four fails ``handshake_1`` and ``handshake_2``
       (mutant 90 also ``hold``, ``order`` and ``old``); the fill queue's
       data miter with mutant 90 differs at step 38, three steps after a
       write reset with a word stored
   * - R21-4
     - A metal-only change cannot add link-clock state, and the queues'
       link sides run on the link clock.
     - serious
     - The spare flops were counted by clock net before the fix was
       chosen; the fix needs core-clock flops only.
     - ``make eco-spare-census``
     - run 54: 148 spare flops, all on the core clock over 137 leaf nets;
       the fix uses three of them
   * - R21-5
     - The bench cannot grow: coverage and mutants repeat it once per
       mutant, and it already has the most runs allowed.
     - serious
     - The new checks go into the existing twelve runs; soak runs of a
       fixed length stand outside the mutant path and run in CI and
       ``make signoff``.
     - ``make ci`` and the mutant check timed before and after
     - run 51: twelve runs, 43.8 s before and 47.0 s after (7% over,
       listed); run 57: CI 26 min 2 s against 6 min 13 s, the mutant check 1,472 s against 173 s, mostly the compiler
   * - R21-6
     - ``spi_cs_n`` high through a link reset falls 0 to 37 ns after the
       rise of ``link_rst_n``. The SPI pin synchronizer, cleared by the
       link reset, still shows the chip selected, so the frame is never
       armed, ``spi_miso`` stays 0, and an ID read returns 00h with zero
       data and a core-register write returns 00h without its effect.
     - serious
     - The pin synchronizer is not reset, and the interface asks for
       ``spi_cs_n`` high for three link cycles (30 ns) after the rise,
       which covers the release of the target's own reset
       (specification, sections 6.4 and 19; interface, section 10).
     - ``link_reset`` run, 63 frames of three kinds at 0 to 60 ns after
       the rise; ``make bench-on-2.0`` (``+test=spi_after_link_reset``
       on the release 2.0 RTL)
     - run 61: release 2.0 fails with false successes at 30 to 36 ns on
       seeds 1 to 4; release 2.1 passes on seeds 1 to 4, with frames
       ignored only up to 15 ns

2 Protocol model cases
======================

The counterexamples of the protocol models (``doc/protocol_models.rst``,
section 6) are cases of the bench runs listed below. The models count
core cycles from a request's pop, which the pins cannot place, so their
timings are approached by messages sent back to back and by sweeps in
link cycles. Every case passed in the bench runs of run 05.

.. table:: Counterexamples in the bench

   ================================  ===========  ============================================
   Counterexample                    Run          Case
   ================================  ===========  ============================================
   messages-v1, v2, v3               core_reset   Start for the Ready before a core reset,
                                                  sent through initialization and after the
                                                  next Ready
   messages-v8                       core_reset   page flush still queued behind another
                                                  flush at a core reset
   messages-v3                       link_reset   Start for an old Ready after link resets
   messages-v4, pipeline-v9          flush        Flush behind a waiting miss, in two
                                                  variants (after its Fetch, and back to back)
   messages-v5                       flush        as above, next request after both answers
   messages-v6, pipeline-v4, v5      flush        flush answer order, younger lookups held
                                                  until the invalidation
   pipeline-v7                       flush        two requests to one line, Flush behind
                                                  them, then the Fills
   pipeline-v1, v2, v3               joins        B to the line of A's waiting Fill, at link
                                                  offsets -4 to +12 from the end of that Fill
   messages-v10, pipeline-v8         hit_bound    one more miss and two hits stalled with
                                                  every entry waiting
   pipeline-v6                       array_ecc    way turned uncorrectable right after its
                                                  install, refetch into that way
   messages-v7, v9                   array_ecc    refetch into the failed way, answer from a
                                                  good way
   ================================  ===========  ============================================

3 Open points
=============

The receiver's alignment after a link reset (DR-6) and the reset of the
queues' stored words (R2-2) are fixed in the RTL and covered by the cases
named in their rows. The points below remain open.

* Two mutants survive the chip bench, mutant 90 (the fill queue's
  ``write_released`` stuck at 1) and mutant 102 (the answer queue's
  ``read_ack`` never reset). The argument of run 13, which counted edges
  between separate chains, is withdrawn. Both are caught at the queue's
  boundary by the handshake proof and are sign-off fault entries
  (run 53); neither changes a pin in the bench runs of run 51, and
  neither has a proof of equivalence at the pins.
* The bench takes 7% longer than in release 2.0 (run 51), and the SPI
  frames after a link reset add more: sign-off's RTL runs took 10.0 s in
  run 62 against 7.4 s in run 58.
* In run 58 two of the project's checks failed for faults of the make
  rules: the transitions check read an extraction file that the fill
  timing was writing again, and the fault proofs ran 14 tasks on 3 jobs,
  so a found counterexample timed out. Both are fixed (run 63, section
  4). One ``make signoff`` with every check passing has not yet been
  run with them.
* The SPI case fails on release 2.0 only through the model's extra edge
  at the end of a reset: with two-edge synchronizers release 2.0 ignores
  frames only up to 24 ns, inside the 30 ns rule (run 61).
* The ``flush`` run's restated fetch count accepts one Fetch where the
  pair was fetched once, so a stale install in that case goes unseen.
* The model gives a bit its extra edge however long before the edge it
  changed, which the 7.0 ns crossing limit rules out in silicon, so the
  queue checker holds each copied bit to the model's own two or three
  edges rather than to the Gray neighbours of the pointer.
