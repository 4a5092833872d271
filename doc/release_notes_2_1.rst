.. ===========================================================================
.. release_notes_2_1.rst : change, figures and checks of release 2.1
.. ===========================================================================

=======================
Esino-IOMMU release 2.1
=======================

Release 2.1 is release 2.0 with the BIST result crossing mended: a STATUS
read that shows BIST done now also shows BIST fail when the test failed.
The ID reads 45534E04h. It is a metal-only change of the release 2.0
layout made from its spare cells, so the die, pads, clocks, modes,
constraints and limits are release 2.0's. Release 2.1 is signed off:
``make signoff`` of every release in one invocation from a clean clone
gave SIGNOFF PASS for release 2.1 with every check in one verdict, the
fault entries among them, and for each earlier release (run 58).
``make release`` of release 2.1 (run 59) was started from a clean clone
and did not finish in the session, so its hand-off views at revision 04h
are not yet written or checked. The run records are in ``runs/``.

1 Contents
==========

The main line of the repository is release 2.1. Its sources are those of
release 2.0 with the patches in ``eco/`` (``rtl.patch``: the three delay
flops and the ID; ``tb.patch``: the ID that the bench expects), which make
applies to a copy in ``build/eco/src``. Make rebuilds the release 2.0
database from the unchanged sources, checks that its DEF is the released
one, and makes the change on it with ``flow/eco.tcl`` and ``eco/edit.tcl``
into ``build/esino_iommu_c_eco``. The sign-off configuration
``signoff/esino_iommu_c.toml`` includes the locked limits of the compact
die, names the release 2.0 DEF as its frozen start, holds cells added,
removed, moved and resized to 0, and lists the six faults that the
bench and the proofs must catch. Release 2.0 is built and signed off
from commit 25ee5c9, release 1.2 from 0df9892 and releases 1.0 and 1.1
from 352299d.

.. table:: Release 2.1

   ======================== ==================================================
   Item                     Value
   ======================== ==================================================
   Function                 release 2.0; STATUS bit 3 set from a copy of done
                            taken three core cycles after ``mbist_done``
                            rises; ID 45534E04h, revision 04h
   Layout                   release 2.0's; Metal1 to Metal5 and Via1 to Via4
                            changed (9 of 32 masks)
   Spare cells used         5 of 1,110: three scan flops, one buffer, one
                            MUX2, and a spare tie-low net
   Cells added, removed,    0, 0, 0, 0
   moved, resized
   ======================== ==================================================

2 The change
============

Done and fail of the memory BIST are set at one core edge and cross to
the link domain on separate synchronizer chains, each of which takes two
or three link edges. With done's chain at two and fail's at three, a
STATUS read in that link cycle returned 0Ah (BIST done, state 2) on a
failing array, against the interface's rule that a read which shows done
shows the result. The bench found it once each chain could take its
third edge (run 51). The change delays done by three core cycles
(21.4 ns) before its synchronizer, which is longer than the 7.0 ns
crossing limit plus one link period, so fail is held in its first stage
before done can be sampled (specification, section 19.4). The
``mbist_done`` and ``mbist_fail`` pins are unchanged.

The synchronizer model, the restated bench checks, the queue's unit
bench and the proofs of the queue are new in this release and apply to
release 2.0's RTL as well; the faults they found are listed in section
5.

3 Figures against release 2.0
=============================

The figures of run 58 are given below against those of release 2.0
in the same run; run 55 gave the same figures.

.. table:: Release 2.1 against release 2.0

   ============================= ================ ================
   Figure                        Release 2.1      Release 2.0
   ============================= ================ ================
   Setup slack, slow corner      +0.167 ns        +0.177 ns
   Hold slack, fast corner       +0.080 ns        +0.080 ns
   IR drop                       0.299%           0.293%
   Power, mbist run (estimate)   126.2 mW         123.3 mW
   DRC markers                   0                0
   Coverage, lines and branches  99.45%, 98.87%   99.17%, 97.92%
   Mutants, all and control      30/30, 18/20     30/30, 18/20
   ============================= ================ ================

4 Checks
========

4.1 Checks run
--------------

Sign-off of release 2.1 in ``make signoff`` (run 58): SIGNOFF PASS, 30
checks passed in one verdict, among them the frozen check (11 of 11
against the release 2.0 DEF), equivalence (6 of 6), DRC, LVS, slack in
every mode and corner, electrical limits, IR drop, the bench, the
gate-level runs (24 of 24), coverage, mutants, the goals of the change
(0 cells added, removed, moved or resized) and the fault entries (6 of
6). The project's own checks of the change ran on the same database in
the same invocation: the spare, mask and edit checks, the scan shift on
the final netlist, timing and transitions with fill, the flow against
sign-off slack, the queue's unit bench, soak and proofs passed; the
transitions check without fill failed on a race of the make rules, and
the fault proofs on their job count, which is fixed and passed after
(run 58, section 3).
The queue's unit bench, soak and short reset case (run 52) and the proofs
(run 53) ran again in run 58. CI passed on a clean clone (run 57).

4.2 Checks not run
------------------

* The kit's extra DRC rules on the GDS of release 2.1; they ran on the
  release 2.0 GDS (run 50), whose base layers and top metals the change
  keeps.
* ``make release`` of release 2.1, and with it the hand-off views at
  revision 04h and their checks (run 59 was started and did not finish).
* ``make formal-faults`` with its fixed job count inside ``make
  signoff``; it ran alone in the working tree.

5 Listed misses and weaknesses
==============================

Release 2.1 keeps the misses of release 2.0 (its release notes, section
5) and adds the items below.

.. table:: Misses and weaknesses of release 2.1

   ================================ ============================================
   Item                             Figure
   ================================ ============================================
   Bench time                       47.0 s for the twelve runs against 43.8 s
                                    in release 2.0 (7% more); the aim was no
                                    more (run 51)
   Surviving mutants                mutants 90 and 102 survive the chip bench;
                                    both fail the handshake proof (run 53)
   Restated ``flush`` check         accepts one Fetch where the pair was
                                    fetched once, so a stale install in that
                                    case is not seen (run 51)
   Skew model                       a bit may take its extra edge however long
                                    before the edge it changed, which the
                                    7.0 ns crossing limit rules out in silicon;
                                    the queue checker holds each copied bit to
                                    the model's two or three edges (run 52)
   Reset pulse width                a reset shorter than the interface's 100 ns
                                    can let a queue read an unwritten slot
                                    (runs 52 and 53); the rule is the
                                    interface's, unchanged since release 1.0
   Proofs                           the queue alone, at one and two address
                                    bits; the handshake proof reads internal
                                    signals and has no cover of its own
   Reset branch of the change       the new flops' reset comes through a branch
                                    of about 980 um, since every nearby reset
                                    net drives the fanout limit
   Make rules of the own checks     in ``make signoff`` (run 58) the transitions
                                    check read an extraction file that another
                                    target was writing again (passed alone
                                    after); the cause is not found
   Fault proofs' job count          with 3 jobs for 14 tasks a found
                                    counterexample timed out waiting to write
                                    its trace (run 58); fixed with one job a
                                    task, not yet run inside ``make signoff``
   ================================ ============================================
