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
the link domain sends it as a separate step.  The link domain counts the
Readys it sends, and the count gives the epoch.  Neither reset changes the
count, which is cleared only in the start state.  Either reset leaves the
receiver without an epoch until the next Ready has been sent, and the
receiver drops every Start in that time.  An array upset makes one way
uncorrectable with its tag unknown, and the scrubber may invalidate it.

2.2 Sizes and results
---------------------

The message model is run in three configurations, so that each run stays
well inside the time limit.  The sizes and the results of one ``make
model`` run (4 threads, this machine, every check passed) are given below.

.. table:: Message model runs

   ========  =======  ======  ======  =======  ======  ======  ==========  =====
   Run       Credits  Resets  Writes  Flushes  Failed  Upsets  States      Time
                                               fills
   ========  =======  ======  ======  =======  ======  ======  ==========  =====
   traffic   3        1       1       1        1       0       8,314,984   40 s
   resets    2        3       1       1        0       0       8,086,744   36 s
   errors    2        0       1       1        3       1       10,220,674  54 s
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
adds behaviour.  A correctable word is not modelled.

A reset of both domains is modelled only as the start state.  The links
have no bound on their delay in the model, so a Start sent before such a
reset could arrive after the first Ready that follows it.  In the chip
that Start arrives while the receiver is still in reset, which the model
cannot express, and the controller's discarding of unsent Starts is
therefore not checked.  The count of Readys never wraps in the model,
because its range holds one more value than the number of Readys a run
can send.  Two credits do not allow a Request to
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

   ==========  ===========================================  ===========  =======
   State       Meaning                                      Takes joins  Answers
   ==========  ===========================================  ===========  =======
   Free        unused                                       no           no
   Wait        Fetch outstanding                            yes          no
   Filled      fill held, install slot requested            yes          yes
   Installing  install write in cycle 2 of its slot         yes          yes
   Answering   install written, released when no slot       no           yes
               waits
   ==========  ===========================================  ===========  =======

A filled entry answers one waiting slot per free cycle from the cycle
after its fill arrives, so a request can be answered before the install
write.  The entry is released only after that write, so a second entry
for the line is never allocated.  A stale entry goes from Filled straight
to Answering.  Hit answers take the answer port first.  A Flush at the queue head marks every busy entry
stale, marks every request in flight as older, and needs one invalidation
write.  Younger requests stay in the queue until that write is done, and
the flush answer waits for the older requests.  The entry allocated in the
cycle in which the Flush leaves the queue is not marked stale.  Fills and
upsets happen between clocks at any time.

The model has no table data.  Each entry records instead whether its
Fetch left before the Flush arrived in the queue, in which case its fill
may have been read before the flush.  Such a fill marks the line it
installs as read before the flush, and a younger request answered from it
is an error.  An entry allocated after the Flush arrived is taken to read
the table as the controller left it when it sent the Flush, because the
controller reads the table when it receives the Fetch.

3.2 Sizes and results
---------------------

The run below has four request tags, two pages in one set of two ways,
two entries, one Flush and one upset.  Its figures are from the same
``make model`` run.

.. table:: Pipeline model run

   ========  ==========  =====  ========
   Run       States      Time   Result
   ========  ==========  =====  ========
   pipeline  14,097,374  69 s   no error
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
   not sent when it resets both domains.  The message model checks the
   count over resets of one domain (section 2.3).
2. From any reset until the header of the next Ready has been sent, the
   receiver holds no epoch and drops every Start.
3. A lookup is replayed if its set was written in its cycle 3, 4 or 5,
   counting a write in the same cycle as its cycle 5.
4. An entry takes joins from its allocation until the end of its install
   write, not only while its Fetch is outstanding.  It answers its slots
   from the cycle after its fill arrives and is released only after the
   install write.
5. A lookup behind a stall at cycle 5 that has no stage to move into is
   dropped and replayed, and replays take the slot ahead of new lookups.
6. Fill installs keep their slot while cycle 5 is stalled.
7. An entry allocated in the cycle in which a Flush leaves the queue is
   not marked stale, because its Fetch leaves after the Flush arrived.
   Every entry allocated earlier is marked stale.

With rule 4, a join during Answering was found to be unreachable.  A run
of the pipeline model with joins allowed in that state (four tags, 4
threads, 14,097,374 states, 64 s) found no error and reached no more
states than the clean run, because a lookup that reaches cycle 5 after
the install write either read the set after the write and hits, or is
replayed.

5 Seeded checks
===============

Each check below weakens exactly one rule and must fail with the named
error, which shows that the property can fail.  ``make model`` runs them on
one thread, so every trace is a shortest one.

.. table:: Seeded checks

   ============  ===============================================  ====================================
   Check         Rule weakened                                    Error reported
   ============  ===============================================  ====================================
   messages-v1   count of Readys cleared by a reset of one        second Start for one Ready
                 domain
   messages-v2   receiver keeps the old epoch until the next      second Start for one Ready
                 Ready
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
   pipeline-v9   no entry marked stale by a Flush                 younger request answered from a line
                                                                  read before the flush
   ============  ===============================================  ====================================

6 Counterexamples
=================

Every counterexample below is a test case for the testbench.  An epoch is
written as the count of Readys it carries.  In the pipeline cases, T is
the cycle in which the first request leaves the request queue.

6.1 Epoch repeated after a reset
--------------------------------

This case comes from messages-v1, in which a reset of one domain clears
the count of Readys.

1. The chip sends Ready 1.
2. A core reset clears the count, so the next Ready again carries 1.
3. The controller answers the first Ready with Start 1.  It reaches the
   chip after the second Ready has left and opens the link.
4. The controller's Start for the second Ready arrives on an open link.
   Requests sent on the first Ready's credits are accepted, although the
   second Ready voided them.

Rule 1 of section 4 gives the second Ready epoch 2.  The test: after a
Ready, reset the core alone, hold back the Start for the first Ready until
the second has been sent, and check that the second Ready carries the next
epoch and that the old Start and the Requests behind it are dropped.

6.2 Old Start accepted before the new Ready leaves
--------------------------------------------------

This case comes from messages-v2, in which the receiver keeps its epoch
over a reset.

1. The chip sends Ready 1.
2. A core reset.  The core initializes and queues Ready 2, which has not
   yet left the chip.
3. The controller's Start 1 arrives.  The core is running and the
   receiver still holds epoch 1, so the link opens.
4. Ready 2 leaves, and the controller's Start 2 later arrives on an open
   link.  Requests sent after Start 1 are answered although Ready 2
   voided them.

Rule 2 of section 4 fixes it.  The test: a core reset alone, with the
Start for the previous Ready sent in the first cycle after initialization
ends, then Requests, and a check that no answer arrives before Ready 2 is
answered.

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
   pipeline-v7     A to P at T, B to P at T+2; Flush at T+6; A's Fill at   A's line not installed, P
                   T+7, B's Fill at T+8                                    in one way
   pipeline-v8     one entry; A to P misses; B to Q stalls at cycle 5;     install proceeds, both
                   A's Fill                                                answered
   pipeline-v9     A to P at T; Flush at T+6; C to P at T+8; A's Fill at   C misses and fetches
                   T+13                                                    again, A's fill not
                                                                           installed
   ==============  ======================================================  =========================
