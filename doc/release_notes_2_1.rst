.. ===========================================================================
.. release_notes_2_1.rst : change, figures and checks of release 2.1
.. ===========================================================================

=======================
Esino-IOMMU release 2.1
=======================

Release 2.1 is release 2.0 with two faults mended. A STATUS read that
shows BIST done now also shows BIST fail when the test failed, and an
SPI frame that starts 30 ns or more after the rise of ``link_rst_n`` is
taken. The ID reads 45534E04h. It is a metal-only change of the release
2.0 layout made from its spare cells, so the die, pads, clocks, modes,
constraints and limits are release 2.0's. Release 2.1 is not signed off: sign-off passes, but the project's transition check fails the monitor pads' four pins, a listed miss (section 5). ``make release`` from a clean clone gave SIGNOFF PASS at the release bars with every check in one verdict, the project and hand-off checks passed, and the hand-off views at revision 04h were written (run 62). The run records are
in ``runs/``.

1 Contents
==========

The main line of the repository is release 2.1. Its sources are those of
release 2.0 with the patches in ``eco/`` (``rtl.patch``: the three delay
flops, the ID and the SPI pin synchronizer without reset; ``tb.patch``:
the ID that the bench expects), which make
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
                            rises; SPI pin synchronizer not reset; ID
                            45534E04h, revision 04h
   Layout                   release 2.0's; Metal1 to Metal5 and Via1 to Via4
                            changed (9 of 32 masks)
   Spare cells used         5 of 1,110: three scan flops, one buffer, one
                            MUX2, and a spare tie-low and a spare tie-high
                            net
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

The SPI target's pin synchronizer was cleared by the link reset, so
after a reset it showed the chip selected for two or three link edges.
The target arms a frame only once it has seen ``spi_cs_n`` high, so a
frame whose ``spi_cs_n`` fell within about 37 ns after the rise of
``link_rst_n`` was ignored whole, and its ``spi_miso`` of zeros read as
status 00h. The synchronizer is no longer reset (specification, section
6.4): its six reset pins move from the link reset tree to a spare
tie-high net. A frame can now be ignored only while the target itself is
in reset, and the interface asks for ``spi_cs_n`` high for three link
cycles (30 ns) after the rise (interface, section 10). The ``link_reset``
run checks 63 frames from 0 to 60 ns after the rise and fails on release
2.0 (run 61).

The synchronizer model, the restated bench checks, the queue's unit
bench and the proofs of the queue are new in this release and apply to
release 2.0's RTL as well; the faults they found are listed in section
5.

3 Figures against release 2.0
=============================

The figures of the release run (run 62) are given below against those
of release 2.0 in run 58. The SPI change moved none of them: every
figure of run 58's record of release 2.1 lay within its bound.

.. table:: Release 2.1 against release 2.0

   ============================= ================ ================
   Figure                        Release 2.1      Release 2.0
   ============================= ================ ================
   Setup slack, slow corner      +0.167 ns        +0.177 ns
   Hold slack, fast corner       +0.080 ns        +0.080 ns
   Setup and hold with fill      +0.147, +0.067   +0.158, +0.070
   IR drop                       0.299%           0.293%
   Power, mbist run (estimate)   126.2 mW         123.3 mW
   DRC markers                   0                0
   Coverage, lines and branches  99.45%, 98.87%   99.17%, 97.92%
   Mutants, all and control      30/30, 18/20     30/30, 18/20
   Nets rerouted                 21               not applicable
   ============================= ================ ================

4 Checks
========

4.1 Checks run
--------------

``make release`` of release 2.1 from a clean clone of commit 08d6844
(run 62): SIGNOFF PASS at the release bars, 31 checks passed in one
verdict with nothing open, among them the frozen check (11 of 11 against
the release 2.0 DEF), equivalence (6 of 6), crossings, DRC, LVS, slack in
every mode and corner, electrical limits, IR drop, the bench (12 runs,
the 63 SPI frames in ``link_reset`` among them), the gate-level runs
(24 of 24), coverage, mutants, the goals of the change (0 cells added,
removed, moved or resized), the fault entries (6 of 6) and the record
(19 of 19 against run 58). The project's own checks then passed on the
same database: the spare census, the spare check against the used list,
the mask comparison, the bad edits, decap and filler, the scan shift on
the final netlist, timing and transitions with fill, and the flow
against sign-off slack (2.1 ps). The hand-off views at revision 04h were
written and every hand-off check passed against this run, each damaged
copy failing as it must. In ``make signoff`` (run 63) the sign-off of release 2.1 passed again on the same GDS, and the queue's unit bench, the soak runs, the proofs and their bad inputs passed; the fault proofs failed there inside make's job pool, which is mended and passed alone under ``-j2``, and the checks of the change had not run when that run was stopped. CI passed on a clean clone of the
same commit (run 64).

4.2 Checks not run
------------------

* The kit's extra DRC rules on the GDS of release 2.1; they ran on the
  release 2.0 GDS (run 50), whose base layers and top metals the change
  keeps.
* One ``make signoff`` of every release in which every sign-off and
  project check passes, with the SPI change (run 63 lost two sign-offs
  to the machine's memory and was stopped before the checks of the
  change).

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
                                    more (run 51). The SPI frames after a
                                    link reset add more: sign-off's RTL runs
                                    took 10.0 s in run 62 against 7.4 s in
                                    run 58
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
   SPI case on release 2.0          with synchronizers of exactly two edges,
                                    release 2.0 ignores frames only up to
                                    24 ns, inside the 30 ns rule, so its
                                    failure rests on the model's extra edge
                                    at the end of a reset (run 61)
   Monitor pad edges                release 1.2's miss, unchanged: 200 ns at
                                    the pad pins and 150 ns at the ports
                                    against 1.0 ns. The transition report
                                    now times these pins with the pad arc
                                    and fails its ``monitor-pads`` item, so
                                    ``make signoff`` and ``make release``
                                    end with exit 1 on it (run 65; README,
                                    Known issues)
   SPI window                       a frame that starts within 30 ns of the
                                    rise of ``link_rst_n`` can still be
                                    ignored and read as status 00h; the
                                    interface rules it out
   ================================ ============================================
