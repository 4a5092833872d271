.. ===========================================================================
.. 53_queue_proofs.rst : proofs of the clock-crossing queue
.. ===========================================================================

===================================================================
Run 53: proofs of the clock-crossing queue and its handshake faults
===================================================================

``make formal``, ``make formal-bad``, ``make formal-faults`` and ``make
formal-handshake`` on ``cdc_fifo`` alone (specification, section 19.5),
with SymbiYosys at three processes on a machine shared with other runs.

A reset of one edge
===================

The first form of the harness let a reset end after one own edge. Word
order and old words then failed at both widths: the read side releases,
a read reset of one edge follows a few steps later, the write side has
seen the release and pushes a word, and after its short reset the read
side completes a second handshake on the write side's acknowledge that
is still high from the first. It is released before the write side's
cleared pointer has crossed, takes the discarded word and then reads
slots that were never written. The unit bench found the same case (run
52). The interface requires each reset pin low for 100 ns with both
clocks running, so each reset now covers at least 10 rising edges of
both clocks, and the case is outside the specification. With a reset of
one own edge, ``old`` at one address bit still fails at step 35 and
``order`` at step 41.

Results
=======

.. table:: Proofs with resets at the specification's minimum

   ========== ====== ============= ========== ===========
   Property   Bits   Engine        Result     Time
   ========== ====== ============= ========== ===========
   order      1 / 2  abc pdr       unbounded  63 / 453 s
   old        1 / 2  abc pdr       unbounded  66 / 91 s
   release    1 / 2  abc pdr       unbounded  4 / 8 s
   hold       1 / 2  abc pdr       unbounded  4 / 8 s
   gray       1 / 2  abc pdr       unbounded  8 / 63 s
   handshake  1 / 2  abc pdr       unbounded  12 / 12 s
   wrap cover 1 / 2  smtbmc yices  reached    58 / 80 s
   ========== ====== ============= ========== ===========

``order`` at two address bits closed only with six auxiliary facts proved
in the same assertion: each side's count equals its own pointer while it
is free, and with both sides free the push and pop difference, the
pointer difference, the words in use and the read side's view of the
write pointer all stay within the depth. The release bound is 17 own
edges after the later reset ends; 16 fails. The wrap cover reaches a
full pointer wrap followed by the tracked word at index twice the depth
in 60 steps. Every task has a time-out of 780 s, and a task that times
out is reported as undecided and fails the target. ``make formal`` took
345 s with the handshake tasks, all passed; ``make formal-bad`` took
21 s, each property failing on its own bad input (``release_2`` at step
61, ``hold_2`` at 34, ``gray_2`` at 41, ``order_2`` at 55, ``old_2`` at
57, ``handshake_2`` at 35).

The four handshake faults
=========================

``make formal-faults`` (451 s) first proves the unchanged queue equal to
itself in the miter (unbounded, 19 s and 68 s), then runs every task on
each fault with a time-out of 120 s. Before the handshake property was
written, only mutant 90 failed a property (``hold``, ``old`` and
``order``), and the miters of the other three showed that the queue's
own ports differ: with ``read_ack`` left high through a reset the write
side releases before its own handshake ends (step 30), with
``write_ack`` left high the read side does the same (step 30), and with
the echo alone the read side releases one edge early (step 29). In the
fill queue's configuration the data miter with mutant 90 differs at
step 38: the mutant accepts a word while the original is still held, the
write reset falls at step 35 and the read side shows that word at its
first edge after it.

The ``handshake`` property states the handshake of section 8.1: a side's
released flag rises only after the other side has answered this side's
latest reset with an acknowledge, and after the echo was seen at two own
edges in a row. ``make formal-handshake`` runs it and ``hold`` at both
widths in 1.6 s on the unchanged queue and fails on each fault:

.. table:: make formal-handshake on each fault

   ================================ =========================================== ======
   Fault                            Lines printed                               Time
   ================================ =========================================== ======
   ``write_released`` stuck at 1    FAIL handshake_1, FAIL handshake_2,         4.4 s
                                    FAIL hold_1, FAIL hold_2
   ``read_ack`` never reset         FAIL handshake_1, FAIL handshake_2          2.5 s
   ``write_ack`` without reset      FAIL handshake_1, FAIL handshake_2          2.6 s
   released on the echo alone       FAIL handshake_1, FAIL handshake_2          2.2 s
   ================================ =========================================== ======

With both acknowledges forced to 0 at power-up, ``read_ack`` never reset
and ``write_ack`` without reset are still caught: the other side answers
during a reset of this side, the mutant's acknowledge stays high through
the next reset, and the side releases on it. Each fault is a sign-off
fault entry that must print ``FAIL handshake_1``; sign-off's fault check
passed 5 of 5 entries, the BIST pair among them, in a run of its own on
the release 2.1 sources (run 54).

The proofs read the queue's echo, acknowledge and released flag through
probes, so a rename in the RTL breaks the script rather than the proof.
No cover of the handshake itself was written; that the handshake proof
is not vacuous rests on the five faults that fail it.
