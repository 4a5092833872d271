.. ===========================================================================
.. 05_bench_coverage_mutants.rst : bench, coverage and mutants after RTL fixes
.. ===========================================================================

=========================================
Run 05: bench, coverage and mutants
=========================================

The RTL was checked by the sign-off bench, coverage and mutant checks
after three faults had been fixed in it. Two were found by reading the
clock-crossing queues and the receiver, and one by reading the Verilog
that Yosys writes back for the mutant check. Each of the three RTL changes
was made after the freeze of run 03, and its reason is given here. The
bench was run with ``signoff run --only lock,design,bench``. Coverage and
mutants were run with the second testbench, ``tb/esino_extra_tb.sv``,
added as ``[[extra_bench]]``. Every bench figure rests on the project's
behavioural models of the SRAM macros and is an estimate.

1 Queue words cleared by a reset
================================

Each clock-crossing queue cleared its stored words at a reset of either
side, while the other side went on copying words until the reset had
crossed its synchronizer. An answer written into the empty answer queue
just before a core reset could then be copied after it had been cleared
and sent as an all-zero Answer, which is a grant of physical page 0 under
tag 0. The request and fill queues could pass such a word to the core at
a link reset in the same way.

The stored words no longer have a reset (commit "Take the reset off the
clock-crossing queues' stored words"). The pointers alone mark them
empty, so a word that the other side still copies after a reset is the
word that was written. The pointers, the head register and the hold
handshake are unchanged.

Run ``core_reset`` now sweeps a core reset over 60 placements across the
write of one answer into the empty answer queue. 48 placements lie 1.5 ns
apart around a denial for a disabled master, and 12 lie 6 ns apart around
a granting hit. Only genuine answers with their expected result may
leave before the next Ready. On the RTL before the fixes the run stopped
with the line below.

::

   325087.0 ns ERROR Answer for tag 0, which has no request or flush outstanding (grant page 00000)

2 Receiver alignment after a link reset
=======================================

The link reset cleared the receiver's captured copy of ``link_in_valid``,
and the framing took that cleared value as a low beat. The receiver
therefore aligned at the first edge after the release even when
``link_in_valid`` was high throughout, and a release inside a message was
framed from a payload beat. One more flop now marks that the capture
register holds a sample taken after the release, and the framing aligns
only on a low level sampled after it (commit "Align the receiver only on
a valid low sampled after a link reset").

Run ``link_reset`` now releases a link reset in the middle of a Fill with
``link_in_valid`` held high until after the next Ready. The payload and
the beats behind it are laid out as Start, Request and Flush headers, the
Start carrying the next Ready's epoch, and none of them may be framed. On
the RTL before the fixes the run stopped with the line below.

::

   203067.0 ns ERROR Fetch of line 01000900 that no outstanding request needs

3 Payload select in the Yosys form
==================================

The receiver wrote each Fill beat into the payload through the variable
part select ``payload[16*beat-16 +: 16]``. Yosys read it as a shift by a
negated offset and wrote it back as a select with a negative base, which
Verilator reads as out of range. In that form, which the mutant check
simulates, every Fill lost beats 2 to 9 and failed its code check, while
the RTL itself simulated correctly. Each beat now has its own constant
select (commit "Write each fill beat into the payload with its own
constant select"). After the change the bench passes on the RTL, on the
form written by Yosys and on the synthesized netlist.

4 Bench
=======

All eleven runs of the main bench passed on the RTL with the three fixes.
The sign-off report gave the lines below.

::

   PASS  bench        15 of 15 items passed, 67 s
   figures: bench_link_cycles_per_request=2 bench_mixed_link_cycles_per_request=21.467 bench_hit_bound_link_cycles_per_request=2

The figures of the runs that print one are listed below. They are
estimates.

.. table:: Bench figures, run 05

   =========  ============================  =======
   Run        Figure                        Value
   =========  ============================  =======
   workload   link cycles per request       2.000
   mixed      link cycles per request       21.467
   hit_bound  link cycles per request       2.0
   =========  ============================  =======

The simulations of all eleven runs took about 7.5 s together. The
counterexamples of the protocol models are now cases of these runs, as
listed in ``doc/design_review.rst`` section 2, and every one of them
passed. The unit testbench of the group table (``make group-table-bench``)
passed with 401 upsets flagged and corrected.

5 Coverage
==========

Coverage was measured over both testbenches. The figures are given
below against the floor of 90% that the check applies.

.. table:: Coverage, run 05

   ========  =======  =====  =======
   Measure   Covered  Total  Percent
   ========  =======  =====  =======
   Lines     1,431    1,443  99.17
   Branches  515      526    97.91
   ========  =======  =====  =======

The report also gave the figures of the main bench alone, which are the
ones that count at a release.

::

   note: lines: 99.2% by the design's own bench alone, which is what binds at a release
   note: branches: 97.9% by the design's own bench alone, which is what binds at a release

Two code points are left out of coverage, each with its reason in
``signoff/esino_iommu.toml``. The increment of ``UPSET_COUNT`` in
``core_regs`` is reached only after an upset of the group table, which no
pin can cause, and the group table's unit testbench covers it. The
bad-address response of ``reg_bridge`` is never set, because the link
side answers every address that holds no core register itself.

The points below are neither covered nor left out.

.. table:: Uncovered points, run 05

   ==============================  ====================================================
   Place                           Point
   ==============================  ====================================================
   core_regs.sv:111, 112           saturation of ``ECC_COUNT``, which needs 65,536
                                   codewords
   iommu_core.sv:80                ``ans_ready`` branch of the running state
   lookup_pipe.sv:934 to 956       the answer skid queue
   lookup_pipe.sv:1006, 761        rewind of the flush sweep
   lookup_pipe.sv:740              install retry
   lookup_pipe.sv:928              a lookup age of 7
   ==============================  ====================================================

6 Mutants
=========

With the main bench alone the mutant check failed its bar for the draw
over all modules, as below.

::

   FAIL  mutants      1 of 2 items passed, 484 s
           fail all: 70 % (at least 85), 21 of 30 caught (3 others proved equivalent)

The second bench, with its runs ``codes``, ``entries`` and ``states``,
raised both draws above their bars. The passing check reported its
survivors as below.

::

   PASS  mutants      2 of 2 items passed, 343 s
           note: survivor 24 (all): rtl/esino_iommu.sv:275: 'core_state_seen == core_state_last' stuck at 1, in the logic of core_state_link
           note: survivor 90 (control): rtl/cdc_fifo.sv:88: u_fill_queue.write_released stuck at 1
           note: survivor 102 (control): rtl/cdc_fifo.sv:121: u_answer_queue.read_ack is never reset

The results before and after, for the mutants and for the two fault
cases of sections 1 and 2, are listed below.

.. table:: Before and after, run 05

   ==============================  ===================  ===================
   Check                           Before               After
   ==============================  ===================  ===================
   ``core_reset``                  fail (RTL before     pass
                                   the fixes)
   ``link_reset``                  fail (RTL before     pass
                                   the fixes)
   Mutants, all modules (85%)      21 of 30, 70%, fail  29 of 30, 96.7%
   Mutants, control logic (70%)    14 of 20, 70%        18 of 20, 90%
   ==============================  ===================  ===================

The before column of the mutants is the main bench alone, and the after
column adds the second bench. The three survivors are explained below.

* Survivor 24 is the compare of the filter on the core state. In a
  simulation without delays both bits of the state always cross
  together, so the filter only delays STATUS by one link cycle, which
  the specification does not time.
* Survivor 90 leaves the fill queue's write side always released. Fill
  words left over after a link reset are dropped in any case, because
  every entry is then free.
* Survivor 102 leaves the answer queue's ``read_ack`` without a reset.
  It only shortens a handshake inside an overlap of the two resets.

7 Not checked
=============

The second bench counts for the coverage and mutant checks but not at a
release. The design check allows the main bench at most 12 runs and it
has 11, so the checks of ``codes``, ``entries`` and ``states`` must be
moved into the main bench's runs before a release. The uncovered points
of section 5 and the three survivors of section 6 stay open. This run
built no layout and ran neither the crossing check, the equivalence
check nor the timing checks on the fixed RTL.
