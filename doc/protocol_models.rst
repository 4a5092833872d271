.. ===========================================================================
.. protocol_models.rst : Murphi models of the link and miss protocols
.. ===========================================================================

==================================
Esino-IOMMU protocol models
==================================

The link protocol (doc/interface.rst sections 4, 5, 8 and 10) and the lookup
pipeline with its miss entries are checked in two Murphi models before the
miss engine is written.  ``model/messages.m`` models the controller, both
links and the chip at the level of whole messages.  ``model/pipeline.m``
models one cache set, the lookup pipeline, the miss entries and the request
table cycle by cycle.  ``make model`` (``model/model.mk``) builds each model
with rumur, compiles it with ``cc -O2 -mcx16``, runs it on 4 threads with a
limit of 300 s and fails on any error, time-out or missing tool.

1 Properties
============

Both models check the four properties below.  A message or event that a
state does not expect is an assertion failure.

.. table:: Checked properties

   ==========  ===============================================================
   Property    Check
   ==========  ===============================================================
   ownership   a line is never valid in two ways of the set; two entries that
               are not stale never fetch one line
   data        a grant carries data of the requested page, and its table
               version is no older than the version of the last Flush sent
               before the Request (voided Flushes included)
   order       a flush answer follows the answers of every older Request; no
               answer arrives for a Request that a Ready voided; a Request
               younger than a Flush never answers from a line read before
               the Flush's invalidation
   deadlock    every Request is eventually answered or voided
   ==========  ===============================================================

Deadlock is checked by a draining phase.  From any state the controller can
stop sending Requests, Flushes and resets, after which every path is
finite.  Traffic resumes only when nothing is outstanding, so a draining
state that can no longer change is reported by the checker as a deadlock
(``--deadlock-detection stuttering``).

2 Message model
===============

2.1 Contents
------------

The controller sends Requests and Flushes on credits, answers every Fetch
with one Fill (good or failed), writes its table, answers each Ready with a
Start carrying its epoch and voids its Requests, Flush, Fetches and credits
on each Ready.  It reads the table for a Fill when it receives the Fetch,
which is the oldest data it may return.  The inbound and outbound links are
ordered channels with arbitrary delay.

The chip has a receiver in the link domain, the request queue and fill
queue, the miss entries with fetch numbers, stale bits, a refill way and a
refetch count, one cache set with two ways, and the flush ordering.  A
lookup, a fill, a flush invalidation and a reset are each one atomic step.
A core reset clears the core, the queues and the fetch numbers, and a link
reset clears the link domain and the queues and frees the entries.  Either
reset is followed by array initialization, then the core queues a Ready and
the link domain sends it as a separate step.  An array upset makes one way
uncorrectable with its tag unknown, and the scrubber may invalidate it.

2.2 Sizes and results
---------------------

The message model is run in three configurations, so that each run stays
well inside the time limit.  The sizes and the results of ``make model``
(4 threads, this machine) are given below.

.. table:: Message model runs

   ========  =======  ======  ======  =======  ======  ======  ==========  =====
   Run       Credits  Resets  Writes  Flushes  Failed  Upsets  States      Time
                                               fills
   ========  =======  ======  ======  =======  ======  ======  ==========  =====
   traffic   3        1       1       1        1       0       11,707,521  53 s
   resets    2        3       1       1        0       0       22,065,556  106 s
   errors    2        0       1       1        3       1       10,220,674  48 s
   ========  =======  ======  ======  =======  ======  ======  ==========  =====

Every run has two masters (one outstanding Request each), two pages mapping
to one set, two entries and two ways, a refetch limit of two, and no error.
A Fill that matches no waiting fetch is an error in the model, and it was
never reached: a Fill sent before a Ready is always ahead of the Start that
answers it on the inbound link, so the receiver drops it.  The fetch number
is a second defence that these runs do not exercise.

2.3 Left out
------------

Table walks (two fetches per miss), the group table, master enables and
SPI are not modelled, and a miss always fetches one line.  Flush scopes are
full and page only.  The answer queue is part of the outbound link, so
answers queued at a reset are delivered rather than dropped, which only
adds behaviour.  Both domains are never reset together, and a
correctable word is not modelled.  Two credits do not allow a Request to
join a stale entry (its first Request, the Flush and the joiner are three
messages), so the traffic run uses three.

3 Pipeline model
================

3.1 Contents
------------

Each clock step moves every stage at once from the state at the start of
the cycle.  The stages follow the hit path of the plan: cycle 0 pops the
request queue, cycle 1 arbitrates the slot, cycle 2 accesses the set,
cycles 3 and 4 carry the read, cycle 5 answers, replays, joins, allocates
or stalls, and cycle 6 writes a hit answer.  The slot goes to fill
installs, then the flush invalidation, then lookups (replays first).  An
entry moves through the states below.

.. table:: Miss entry states

   ==========  ===========================================  ============
   State       Meaning                                      Takes joins
   ==========  ===========================================  ============
   Free        unused                                       no
   Wait        Fetch outstanding                            yes
   Filled      fill held, install slot requested            yes
   Installing  install write in cycle 2 of its slot         yes
   Answering   one waiting slot answered per free cycle     no
   ==========  ===========================================  ============

A stale entry goes from Filled straight to Answering.  Hit answers take
the answer port first.  A Flush at the queue head marks every busy entry
stale, marks every request in flight as older, and needs one invalidation
write.  Younger requests stay in the queue until that write is done, and
the flush answer waits for the older requests.  Fills and upsets happen
between clocks at any time.

3.2 Sizes and results
---------------------

The run below has four request tags, two pages in one set of two ways,
two entries, one Flush and one upset.

.. table:: Pipeline model run

   ========  ==========  =====  ========
   Run       States      Time   Result
   ========  ==========  =====  ========
   pipeline  9,213,076   38 s   no error
   ========  ==========  =====  ========

3.3 Left out
------------

The model has one set, so a group or full flush is one invalidation write
rather than a sweep of 256 sets.  Scrub reads and write-backs, failed
fills, denials, resets, initialization and answer-queue back-pressure are
not modelled.

4 Rules the models depend on
============================

The plan and doc/interface.rst leave the points below open.  Each was
decided as stated and is checked by the models.  The two epoch rules are
now those of doc/interface.rst section 5.

1. The epoch is one 8-bit count of Readys sent, kept through a reset of
   either domain alone and cleared only while both reset pins are
   asserted together.  Consecutive Readys therefore differ, and an epoch
   repeats only after 256 Readys.  The controller drops any Start it has
   not sent when it resets both domains.  The message model was run with
   the earlier form of this rule, two 4-bit counts of resets, each kept
   through a reset of its own domain and cleared only by a reset of both,
   and has not yet been run with the single count.
2. From any reset until the header of the next Ready has been sent, the
   receiver holds no epoch and drops every Start.
3. A lookup is replayed if its set was written in its cycle 3, 4 or 5,
   counting a write in the same cycle as its cycle 5.
4. An entry takes joins from its allocation until the end of its install
   write, not only while its Fetch is outstanding.  It answers its slots
   only after the install write.
5. A lookup behind a stall at cycle 5 that has no stage to move into is
   dropped and replayed, and replays take the slot ahead of new lookups.
6. Fill installs keep their slot while cycle 5 is stalled.
7. An entry allocated in the cycle in which a Flush leaves the queue is
   marked stale with the others.

With rule 4, a join during Answering was found to be unreachable: a run
with joins allowed in that state (four tags, 9,213,076 states, 36 s) found
no error, because a lookup that reaches cycle 5 after the install write
either read the set after the write and hits, or is replayed.

5 Seeded checks
===============

Each check below weakens exactly one rule and must fail with the named
error, which shows that the property can fail.  ``make model`` runs them on
one thread, so every trace is a shortest one.

.. table:: Seeded checks

   ============  ===============================================  ====================================
   Check         Rule weakened                                    Error reported
   ============  ===============================================  ====================================
   messages-v1   epoch counts cleared by their own domain reset   second Start for one Ready
   messages-v2   receiver keeps the old epoch over a reset        second Start for one Ready
   messages-v3   Start accepted with any epoch                    second Start for one Ready
   messages-v4   Requests may join a stale entry                  answer older than a preceding flush
   messages-v5   stale entries install their fill                 answer older than a preceding flush
   messages-v6   flush answered at once                           flush answered before an older request
   messages-v7   refetch installs into any way                    one line in one way
   messages-v8   arrays not invalidated after a reset             answer older than a preceding flush
   messages-v9   an uncorrectable way forces a miss               one line in one way
   messages-v10  fills queued behind Requests (one entry)         deadlock
   pipeline-v1   no replay                                        one line in one way
   pipeline-v2   replay window and joins end one cycle early      one line in one way
   pipeline-v3   joins only while the Fetch is outstanding        one line in one way
   pipeline-v4   flush answered without waiting                   flush answered before an older request
   pipeline-v5   younger lookups pass the invalidation            younger request answered from a line
                                                                  read before the flush
   pipeline-v6   refetch installs into any way                    one line in one way
   pipeline-v7   stale entries install their fill                 one line in one way
   pipeline-v8   installs wait while cycle 5 stalls (one entry)   deadlock
   ============  ===============================================  ====================================

6 Counterexamples
=================

Every counterexample below is a test case for the testbench.  Epochs are
written (link resets, core resets).  In the pipeline cases, T is the cycle
in which the first request leaves the request queue.

6.1 Epoch repeated after two resets
-----------------------------------

This case breaks doc/interface.rst section 5 as written.

1. A core reset during power-up initialization.  The chip sends Ready
   (0,1).
2. A link reset, then a core reset before the next Ready.  The core
   clears its link count and the link domain clears its core count, so the
   next Ready again carries (0,1).
3. The controller answers the first Ready with Start (0,1).  It reaches the
   chip after the second Ready has left and opens the link.
4. Requests sent on the first Ready's credits are accepted and answered,
   although the controller voided them on the second Ready, and the
   controller's second Start (0,1) arrives on an open link.

Rule 1 of section 4 fixes it.  The test: after a Ready, reset the link,
then the core before the next Ready, hold back the Start for the first
Ready until the second has been sent, and check that the old Start and the
Requests behind it are dropped.

6.2 Old Start accepted before the new Ready leaves
--------------------------------------------------

This case also breaks doc/interface.rst section 5 as written.

1. The chip sends Ready (0,0).
2. A core reset.  The core initializes and queues Ready (0,1), which has
   not yet left the chip.
3. The controller's Start (0,0) arrives.  The core is running and the
   receiver still holds epoch (0,0), so the link opens.
4. Ready (0,1) leaves, and the controller's Start (0,1) later arrives on
   an open link.  Requests sent after Start (0,0) are answered although
   Ready (0,1) voided them.

Rule 2 of section 4 fixes it.  The test: a core reset alone, with the
Start for the previous Ready sent in the first cycle after initialization
ends, then Requests, and a check that no answer arrives before Ready
(0,1) is answered.

6.3 Cases for rules that hold
-----------------------------

The remaining counterexamples show rules of the plan that the models
confirm.  Each is a test whose outcome is given.

.. table:: Counterexample tests

   ==============  ======================================================  =========================
   From            Sequence                                                Outcome to check
   ==============  ======================================================  =========================
   messages-v3     Ready, core reset, Start for the old Ready, Requests    old Start and Requests
                                                                           dropped
   messages-v4     Request A to page P misses; table of P rewritten;       B misses and is answered
                   Flush; Request B to P while A's Fill is outstanding     from a second Fetch
   messages-v5     as v4, but B is sent after A's answer                   B misses (no install of
                                                                           A's fill)
   messages-v6     Request A misses; Flush                                 flush answer after A's
   messages-v7     P installed in way 0; double-bit error in way 0;        refetch installed in way
                   Request to P                                            0 only
   messages-v8     A misses; table rewritten; Flush; A's Fill installs;    the Request after Start
                   core reset before the Flush is taken; Ready, Start,     misses
                   Request to P
   messages-v9     P in way 0, Q in way 1; double-bit error in way 0;      Q answered from way 1,
                   Request to Q                                            no Fetch
   messages-v10    one entry fetching P; Request to Q stalls at cycle 5;   the Fill is taken and
                   Fill for P                                              both are answered
   pipeline-v1     A to P leaves the queue at T, B to P at T+3; A's Fill   B replayed, hits; P in one
                   ready at T+6, installed at T+7; B reaches cycle 5 at    way
                   T+8
   pipeline-v2     A to P at T, B to P at T+2; A's Fill ready at T+6,      B replayed or joined, never
                   written at T+7, in B's cycle 5                          allocated
   pipeline-v3     A to P at T, B to P at T+1; A's Fill ready at T+6, in   B joins A
                   B's cycle 5, before its install slot
   pipeline-v4     A to P at T; Flush at T+1                               flush answer after A's
   pipeline-v5     A to P at T; A's Fill ready at T+6; B to P at T+5;      C misses after the
                   Flush and C to P at T+6                                 invalidation
   pipeline-v6     A to P at T, Fill at T+6 into way 0; upset of way 0     refetch into way 0 only
                   at T+8; B to P at T+6; B's Fill at T+12
   pipeline-v7     A to P at T, B to P at T+1; Flush at T+5; A's Fill at   A's line not installed, P
                   T+6, B's Fill at T+7                                    in one way
   pipeline-v8     one entry; A to P misses; B to Q stalls at cycle 5;     install proceeds, both
                   A's Fill                                                answered
   ==============  ======================================================  =========================
