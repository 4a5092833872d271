.. ===========================================================================
.. 13_closure_signoff.rst : sign-off of the closed chip
.. ===========================================================================

===================================
Run 13: sign-off of the closed chip
===================================

``make signoff`` was run in a fresh clone of commit c2468a4, beside the
locked limits, so that the lock check compared them. The commit adds the
testbench checks of section 3 and the placed spare check of run 12's
record to the flow of run 12. The clone rebuilt the chip from synthesis
to the filled GDS, ran the whole sign-off and the project's own checks,
and wrote ``runs/signoff.csv``. It took 55 min on 8 threads.

1 Verdict
=========

The verdict was SIGNOFF PASS with 29 checks passed, the lock check
among them, and none open. Every project check passed on the same
database, and each bad case failed its check.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1294 s
           note: survivor 90 (control): rtl/cdc_fifo.sv:88: u_fill_queue.write_released stuck at 1
           note: survivor 102 (control): rtl/cdc_fifo.sv:121: u_answer_queue.read_ack is never reset
   PASS  lvs          25 of 25 items passed, 2713 s
   figures: synth_cells=40013 die_area_um2=7.3158e+06 core_area_um2=3.6022e+06
            cell_area_um2=1.2191e+06 power_mw=125.21 period_ns=7.142
            setup_slack_ns=0.56586 hold_slack_ns=0.087135
   SIGNOFF PASS esino_iommu: 29 passed; not applicable: frozen, rebuilt,
            levels, faults, record
   PASS spare-share    1.97% of 56155 instances expected from 50138 placed
   PASS spare-share    2.01% of 54858 instances (target 2.0%, accepted 1.8 to 2.2)
   PASS scan-sim: 8 chains of 1519, 1519, 1519, 1519, 1519, 1519, 1519, 1519 flops
   PASS fill-timing: no slack below zero with fill

The final DEF equals run 12's byte for byte, so every layout figure of
run 12's record holds for this run too: worst setup +0.566 ns in
``func`` and ``mbist`` at the slow corner, worst hold +0.087 ns in
``scan_shift`` and +0.094 ns in ``func`` at the fast corner, 57,184
placed cells, 125.2 mW and a drop of 0.36% (4.37 mV). The testbench
changes of section 3 moved the mutant figures to 30 of 30 and 18 of 20;
lines and branches stay at 99.17% and 97.91%.

2 Flow against sign-off, fill and decap
=======================================

The final stage and sign-off read the same worst slack in every mode
and corner within 0.6 ps (``make timing-correlation``).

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

``make fill-timing`` gave the figures below, before decap, as built and
with the fill's rectangles grounded.

.. code-block:: text

   scene            check  no_decap     decap      fill fill_cost
   func_slow        setup     0.566     0.566     0.457     0.108
   func_slow        hold      0.252     0.252     0.290    -0.038
   func_fast        setup     2.417     2.417     2.442    -0.024
   func_fast        hold      0.094     0.094     0.106    -0.012
   scan_shift_slow  setup    13.528    13.528    13.151     0.376
   scan_shift_slow  hold      0.252     0.252     0.290    -0.038
   scan_shift_fast  setup    20.127    20.127    19.993     0.134
   scan_shift_fast  hold      0.087     0.087     0.082     0.005
   mbist_slow       setup     0.566     0.566     0.457     0.108
   mbist_slow       hold      0.252     0.252     0.290    -0.038
   mbist_fast       setup     3.315     3.315     3.276     0.039
   mbist_fast       hold      0.094     0.094     0.106    -0.012
   aim slow setup with fill at least 0.10 ns: worst 0.457 ns, met
   aim fast hold with fill at least 0.05 ns: worst 0.082 ns, met

Both aims of the closure hold with the fill counted: setup at the slow
corner keeps 0.457 ns in every mode, and hold at the fast corner 0.082
ns. The drop before and after decap is given in run 12's record (0.367%
without the decap cells, 0.364% with them).

3 Surviving mutants
===================

Three mutants of the sign-off's draw survived up to run 12. The
testbench got a check aimed at each, and none of them changes the RTL.

* Mutant 24 holds the filter on the core state at "equal", so the link
  side takes every sampled state at once. A synchronizer model that lets
  one bit cross a cycle late would need the testbench to reach inside the
  chip, which sign-off's bench rules forbid, and it would not compile
  against the flattened netlists that the mutant and gate-level runs
  build. The ``spi`` run therefore sweeps a core reset from 3 link cycles
  before to 3 after the end of a STATUS read. Each synchronizer takes
  two edges, and the filter one more, so the reads must give 00h, then
  03h exactly once, then 07h, and never a code the core did not have.
  The mutant gives 00h 00h 00h 00h 07h 07h 07h and fails with "STATUS
  showed the link closed with the core running in 0 reads, not in 1".
  It is caught in this run.
* Mutant 90 keeps the fill queue's write side released. The
  ``link_reset`` run now cuts four back-to-back Fills with a link reset
  at 12 points, changes each line and asks again, and must see each line
  fetched exactly once more, then wraps the queue's pointers with three
  bursts of four Fills. The mutant still passes, and it is equivalent at
  the pins. With the write side never held, the core side keeps its
  pointers over a link reset and loads up to seven old words. The first
  becomes valid at the core edge at which ``link_rst`` rises, since both
  cross equal two-flop synchronizers, and no Fill is popped while
  ``link_rst`` is high. When it falls, every miss entry has been freed, so
  the old words are popped in consecutive cycles and match no entry,
  which requires the wait state. Nothing is installed, answered or
  counted. A new Fill needs the link open, which needs a Start for a
  Ready sent after the 256-cycle initialization, so no Fill can be pushed
  while the pointers realign.
* Mutant 102 leaves the answer queue's read acknowledge without a reset.
  The ``directed`` run now releases a second reset from 157 ns before to
  195 ns after the first, in both orders and 24 trials, with answers in
  flight, and a full window of 32 credits must be answered after it. The
  mutant still passes, and it is equivalent at the pins. Its only effect
  is an acknowledge seen during a link reset, which can set the core
  side's released flag early when the resets overlap. The core side is
  then held by the peer hold already, the cleared link-side flag arrives
  in two core edges where the early echo needs at least three, and the
  hold ends at the same edge in both versions, because it follows
  ``write_ack`` and not the released flag. The link side unblocks earlier
  only while the queue is empty.

Running the RTL and the two mutant copies side by side left every output
pin identical in ``link_reset``, ``core_reset``, ``spi`` and the reset
cases of ``directed``, in a draft with 8 Fill trials. Hand-made faults of
the answer queue's handshake were caught by the new checks with these
messages.

.. table:: Failing messages on faulty copies of the RTL

   ===========================================  ==============================================
   Fault                                        Message
   ===========================================  ==============================================
   initialization covers only 128 sets          request answered grant page 36647, expected
                                                deny reason 0
   miss entries not freed at a link reset       lines of Fills cut by a link reset: 4 requests
                                                or flushes unanswered after 5000 ns
   answer queue ``read_released`` not reset     Answer for tag 24, which has no request or
                                                flush outstanding
   answer queue write side ignores the hold     Ready (epoch 04) without a reset before it
   answer queue read side ignores the hold      Answer for tag 0, which has no request or
                                                flush outstanding
   answer queue read pointers kept while held   Answer (tag 28, deny reason 2) while the link
                                                is closed
   ===========================================  ==============================================

Two further hand-made faults, ``write_ack`` without a reset and a
released flag set on the echo alone, pass the old and the new testbench
alike. Like mutant 24 they would show only with synchronizer skew, which
the testbench cannot model from the pins, and they stay listed as a
weakness of the testbench.

4 The kit's extra DRC rules
===========================

The kit's extra DRC rules had never run on this chip. They ran once, in
a run of their own, on the GDS of run 12, whose layout is this run's:
the two final DEF files are equal byte for byte, and the two GDS files
differ only in the date fields of their structure headers (1,612 bytes).

.. code-block:: text

   signoff run signoff/esino_iommu_extra_drc.toml --only drc -j 3 --out build/signoff/extra_drc
   PASS  drc          3 of 3 items passed, 4757 s
   deck pass ran 863 KLayout rules, density; markers in build/signoff/extra_drc/drc

The deck ran 863 rules, 272 more than the 591 of the whole sign-off, in
79 min, most of it in the front-end rules on one core. It found no
marker, so nothing needed a fix. The kit's pads, corner cells, pad
fillers and SRAM macros stay black boxes in this run as in every other,
and are not checked inside.

5 Later changes
===============

Commit 738a02f, after this run, moved the fill scripts' table of GDS
layers into one module and joined two procedures of the census. The
fill of this run's layout drawn again with the changed scripts gave the
same list of rectangles, and the census the same counts. Only documents
changed besides.

6 Not checked
=============

* The side-by-side comparison of the RTL and the mutant copies was made
  on the RTL alone, in a draft of the testbench with 8 Fill trials.
* The fill's cost is an upper bound from grounded fill; floating fill was
  not modelled.
