.. ===========================================================================
.. 52_queue_bench.rst : the queue's unit bench and checker under skew
.. ===========================================================================

===================================================================
Run 52: the queue's unit bench and checker under synchronizer skew
===================================================================

The queue's unit bench (``tb/cdc_fifo_tb.sv``) runs ``cdc_fifo`` in the
five configurations of the chip (32 by 5, 160 by 2, 48 by 6, 40 by 1 and
33 by 1 bits and address bits) with clocks of 3 to 16 ns at random
phase, random pushes and pops, and resets of either side at any time
relative to the other and to traffic. Each run forces one chain late
(``+sync_skew_force``) or none, and the model draws for every other
chain. The checker of ``tb/cdc_checks.sv`` is bound into every queue.

A reset shorter than the specification's minimum
================================================

The first form of the bench released a reset after one own edge. It
failed at seed 1 with ``u_sync_read_released`` forced, and 54 of 56 soak
runs failed:

.. code-block:: text

   read side presents word 1, which holds no unread word
   word 317 read after word 320: doubled or out of order

A read reset of about one read period falls during the write side's
handshake, after the read side has acknowledged. The write side releases
on that acknowledge and, with its copy of ``read_released`` one edge
late, accepts a word for one cycle before it sees the hold and clears.
The read side's reset ends before that clear has crossed, so it releases
on the acknowledge that the write side raised, takes the pointer of the
discarded word, then sees the pointer fall to 0 and reads the whole
store. The queue's proofs found the same case (run 53).

The interface requires each reset pin low for at least 100 ns with both
clocks running, and each side of a queue is reset from a pin through a
reset synchronizer, so its reset covers at least 10 edges of either
clock, during which the write side's clear crosses. The case is outside
the specification, and the bench now holds every reset for at least 10
periods of the slower clock (10 to 11.5 periods for a short reset, 30 to
80 for a long one). ``make cdc-short-reset`` keeps the case: it passes
only if the run with minimum resets passes and the same run with
``+short_resets`` fails on the message above.

Two checker rules that were too strict
======================================

Two soak cases, with resets at the minimum, failed on the checker alone,
with the scoreboard passing:

- A write side released, accepted a word and was reset again two edges
  later; the read side, still held, saw the brief release, copied the
  word and presented it until its third edge after the reset. Section 8.1
  allows a copy until the reset has crossed, so discarded words are
  dropped from the checker's list from the third read edge on.
- With ``u_sync_write_gray[0]`` forced, the copy of a pointer that moved
  five times in 31 ns read 101, bit 0 and bit 2 from one sample three
  edges back and bit 1 from the next. The model delays a bit by a whole
  period however early it changed, which the 7.0 ns crossing limit rules
  out in silicon. The copy check now holds each bit to the pointer's bit
  as sampled two or three edges back.

Results
=======

.. table:: Queue targets, 2 cores

   ========================== =================================== ==========
   Target                     Result                              Time
   ========================== =================================== ==========
   ``make cdc-bench``         14 of 14 runs (2 seeds, 7 forcings) 39 s
   ``make cdc-soak``          56 of 56 (8 seeds, 400 episodes)    2 min 55 s
   ``make cdc-bench-bad``     every bad input failed              4 min 59 s
   ``make cdc-short-reset``   as expected                         23 s
   ========================== =================================== ==========

Each bad input fails with its own message: a binary write pointer
(``write_gray 0000001 -> 0000010 changed 2 bits in one write edge while
neither side was held``), a word written over before its copy (``word 0
changed from fffd00000000 to 864c61000001 before the read side copied
it``), and an early release, which is harmless with resets at the
minimum and is shown with short resets (``write_gray_seen 000 is not
write_gray as sampled two or three read edges back``).

.. table:: The four handshake faults in the unit bench

   =========================== ========== ==================================================
   Fault                       Result     Message or evidence
   =========================== ========== ==================================================
   ``write_released`` stuck 1  caught     word 77, written before the write-side reset at
   (mutant 90)                            2140845, read 27.006 ns after it
   ``read_ack`` never reset    not caught ``read_peer_reset`` falls 10 to 46 ns earlier,
   (mutant 102)                           and once ``write_ready`` rises early; no word
                                          lost, doubled or out of order
   ``write_ack`` without reset not caught ``write_peer_reset`` falls and ``write_ready``
                                          rises up to 35 ns earlier; words as above
   released on the echo alone  not caught caught only with resets under the minimum
   =========================== ========== ==================================================

With the checker in the chip bench, 36 of 36 runs (12 runs, seeds 1 to
3) passed on the release 2.1 sources with no checker message, and on the
release 2.0 RTL only the three ``mbist`` runs failed, on the fault of
run 51.
