.. ===========================================================================
.. 65_monitor_pad_slew.rst : the monitor pads' edges against the limit
.. ===========================================================================

================================================================
Run 65: the monitor pads' edges against the design's 1.0 ns
================================================================

An electrical check run outside this repository on commit fcd2547 gave
nine failing slew items for each of the sign-offs ``esino_iommu_c``
(releases 2.0 and 2.1) and ``esino_iommu_r12`` (release 1.2), each with
four pins over the design's 1.0 ns, the worst the two monitor pads' pad
pins at 200 ns. The sign-off command of this repository passes its
electrical check on the same layouts. This run found why, measured the
pins on each layout, and recorded the miss.

1 Layouts
=========

On a replaced machine, with an empty build folder, ``make -j2 eco`` at
commit fcd2547 rebuilt release 2.0's layout on the main line and the
change of release 2.1 on it, and release 1.2's own Makefile, in the
folder that ``make r12-source`` unpacks from commit 0df9892, rebuilt
``final.gds``. Each GDS equals the released one byte for byte:

.. code-block:: text

   6664b0f703de752eb4e5e8e96a8db35c73ce5ed3b80a711d2250c9535397aedf  build/esino_iommu_c_eco/final.gds   (release 2.1)
   b91fc84697207a17d456c2b630a3c9ae177e5c427d0225de5a55f8cecb0082da  build/esino_iommu_c/final.gds       (release 2.0)
   ea486459c1a91a8ceeb9d5b9660149e16757942b70b1524b30e1a589a419b415  build/r12/build/esino_iommu_r12/final.gds

2 Sign-off's electrical check, with and without the arc
=======================================================

``signoff run CONFIG --only electrical -j 4``, each into a folder of its
own. With the committed configurations of releases 2.1 and 1.2 the
check passed 28 of 28 items, as before:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 224 s      (esino_iommu_c, release 2.1)
   PASS  electrical   28 of 28 items passed, 229 s      (esino_iommu_r12, release 1.2)

Each mode's constraints end with ``constraints/limits.sdc``, which takes
the analog monitor pads' pad-to-pad arc out of timing with
``set_disable_timing``. A copy of the constraints without that one line
was made under the build folder (``grep -v`` of the line), with copies of
the configuration that point their modes at it and keep the sign-off's
name; nothing else differs, and none of these copies is committed. On
release 2.1's layout (``build/mon/esino_iommu_c.toml``), on release 2.0's
(the same with the release 2.0 design and files) and on release 1.2's
(``build/r12/build/mon/esino_iommu_r12.toml``) the check then failed 9 of
its 28 items, the names and texts equal to those of the outside run:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 227 s      (release 2.1; 203 s release 2.0, 224 s release 1.2)
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_pad_e_mon_temp.u_cell/pad 200 ns (at most 1), u_pad_e_mon_tid.u_cell/pad 200 ns (at most 1)
           fail slew/func/typ_1p20V_25C: 4 pins over; ...
           fail slew/func/fast_1p32V_m40C: 4 pins over; ...
           fail slew/scan_shift/slow_1p08V_125C: 4 pins over; ...
           fail slew/scan_shift/typ_1p20V_25C: 4 pins over; ...
           fail slew/scan_shift/fast_1p32V_m40C: 4 pins over; ...
           fail slew/mbist/slow_1p08V_125C: 4 pins over; ...
           fail slew/mbist/typ_1p20V_25C: 4 pins over; ...
           fail slew/mbist/fast_1p32V_m40C: 4 pins over; ...
           note: 21 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged

The check's slew reports (``timing/MODE/CORNER/max_slew.rpt``) give the
same four pins in all nine items on all three layouts:

.. table:: Monitor pins with the pad arc timed, every mode and corner

   ==================================  =========  =======  =========
   Pin                                 Slew (ns)  Limit    Slack (ns)
   ==================================  =========  =======  =========
   ``u_pad_e_mon_temp.u_cell/pad``     200.000    1.000    -199.000
   ``u_pad_e_mon_tid.u_cell/pad``      200.000    1.000    -199.000
   ``mon_temp`` (port)                 150.000    1.000    -149.000
   ``mon_tid`` (port)                  150.000    1.000    -149.000
   ==================================  =========  =======  =========

3 Cause
=======

The kit's Liberty gives ``sg13g2_IOPadAnalog`` one arc, from ``pad`` to
``pad``, with a 1000 ns delay and a 200 ns transition at every table
point, at each corner, and a ``max_transition`` of 200 ns on both pins.
Timed, that arc drives the pad pin with a 200 ns edge whatever its load,
and the port on the same net reads 150 ns. The pins meet the kit's own
limit of 200 ns and miss the design's 1.0 ns, which every mode's
constraints set on every pin (``set_max_transition 1.0
[current_design]``).

The constraints take the arc out of timing. The timer then gives these
pins no edge, so neither sign-off's electrical check nor any other timer
reading the constraints (the flow's own repair and reports, the fill
timing run, an integrator's timer with the hand-off constraints) judges
them. The arc closes no loop: with it timed, the timer reported no
combinational loop and cut no edge of its own in a test of the two pads
alone, so the exception exists only to keep the pins from timing.

The project's transition report (``scripts/slew_report.tcl``) listed
the two monitor nets apart and printed them at 0.000 ns, "not timed and
not counted": the figure of the exception, not of the pins. So it did on
release 2.1's layout at commit fcd2547 and on release 1.2's, run by its
own Makefile in its folder (``make check-slew``, 3 min 2 s):

.. code-block:: text

   analog: mon_temp at u_pad_e_mon_temp.u_cell/pad, 0.000 ns in func_slow, not timed and not counted
   analog: mon_tid at u_pad_e_mon_tid.u_cell/pad, 0.000 ns in func_slow, not timed and not counted
   slew-report: all passed

4 Not mended
============

No change of this repository brings these pins to 1.0 ns without easing
a limit or the design. The arc's tables hold 200 ns at any load, so no
driver, load or wire changes the edge; a limit set on a pin or port can
only tighten the design's; and listing the pins among the board loads
would hold them to the pad's own tables instead of 1.0 ns. The analog
pads are the specification's. The miss stands, with its figure, in the
README's known issues, release notes 1.2 and 2.1 (section 5), the
integration notes (section 11), the specification's table of limits and
design review row R12-1. The arc stays out of timing, and the
constraints' comment states what that leaves unjudged.

5 The transition report
=======================

The report now puts the arc back in every mode (``unset_disable_timing``
on the two pads), times the delays again, holds the four pins to the
limit in every scene, and restores the exception before the test-pin
trees are timed. ``make -k eco-checks`` at commit 31dc271, on release
2.1's layout rebuilt at that commit (section 6), ran it as
``check-slew`` and ``check-slew-fill``:

.. code-block:: text

   monitor      port               pin                                           func_slow        func_fast  scan_shift_slow  scan_shift_fast       mbist_slow       mbist_fast
   monitor      mon_temp           u_pad_e_mon_temp.u_cell/pad                     200.000          200.000          200.000          200.000          200.000          200.000
   monitor      mon_temp           mon_temp                                        150.000          150.000          150.000          150.000          150.000          150.000
   monitor      mon_tid            u_pad_e_mon_tid.u_cell/pad                      200.000          200.000          200.000          200.000          200.000          200.000
   monitor      mon_tid            mon_tid                                         150.000          150.000          150.000          150.000          150.000          150.000
   PASS data-nets        func_slow        worst 0.936 ns at _52867_/B2 (net net89366), 0 of 54366 nets over 1.00 ns
   FAIL monitor-pads     func_slow        worst 200.000 ns at u_pad_e_mon_temp.u_cell/pad, 4 of 4 pins over 1.00 ns with the pad arc timed (README, Known issues)
   ...                                                                  (the same in the five other scenes)
   PASS scan-enable-tree scan_shift_slow  worst 0.806 ns at u_core.u_pvc.u_data_w0_s0.rdata[19]$_DFFE_PN0P_/SCE, 0 of 16807 pins over 1.00 ns
   PASS test-mode-tree   scan_shift_slow  worst 0.794 ns at u_link_clock_mux.u_cell/S, 0 of 68 pins over 1.00 ns
   slew-report: 6 failed

With fill (``check-slew-fill``) the monitor pins read the same, and the
data nets 0.937 ns and the scan-enable tree 0.888 ns at worst. The data,
clock and test-pin tree items gave the same figures as the report before
the change on the same layout (0.936 ns and 0.806 ns without fill), so
the exception is restored before the trees are timed. ``make
check-slew`` and ``make check-slew-fill`` now end with exit 1, and with
them the project checks of ``make signoff`` and ``make release`` of
release 2.1. The reports of releases 1.2 and 2.0 run from their own
commits and still print 0.000 ns.

The other checks of that ``make -k eco-checks`` passed, each bad case
failing as it should: the spare census and spare check, the mask
comparison, the bad edits, the fill and empty-site checks, the scan
shift simulation of the final netlist (8 chains of 1,519 flops) and the
fill timing (setup +0.147 ns, hold +0.067 ns with fill, the aims met).
``timing-correlation`` failed because it found no sign-off report
(``build/signoff/esino_iommu_c_eco/report.json``): no whole sign-off ran
on this machine, so it was not judged here.

The fill timing run reads the constraints, so it does not time the
monitor pins either. Its passing line now says so (commit 58d2ae3); run
again on the same layout:

.. code-block:: text

   aim slow setup with fill at least 0.10 ns: worst 0.147 ns, met
   aim fast hold with fill at least 0.05 ns: worst 0.067 ns, met
   PASS fill-timing: no slack below zero and no timed pin over the transition limit with fill (the monitor pads' pins are not timed; make check-slew-fill times them)

6 After the change
==================

The constraints' comment changed, so ``make -j2 eco`` at commit 31dc271
rebuilt every stage of release 2.0's layout on the main line and the
change of release 2.1: both GDS files came out equal to those of
section 1. On that layout ``signoff run signoff/esino_iommu_c.toml --only
sdc,exceptions,constrained,electrical,slack -j 4`` (own folder) passed
all five checks, as in run 62:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 284 s
   PASS  slack        63 of 63 items passed, 285 s
   PASS  constrained  26 of 26 items passed, 500 s
   PASS  sdc          33 of 33 items passed, 500 s
   PASS  exceptions   3 of 3 items passed, 500 s
           note: paths through the arcs disabled at constraints/func.sdc:24, constraints/limits.sdc:32, constraints/mbist.sdc:23 are not timed
   figures: period_ns=7.142 setup_slack_ns=0.16656 hold_slack_ns=0.079945 timed_endpoints=74519 ...

The whole sign-off, the bench and the hand-off views were not run again
in this run.

The hand-off constraints carry the same exception. Their header now
says so; the functional SDC of release 2.1, written again from the
rebuilt layout (``build/esino_iommu_c_eco/handoff/esino_iommu_func.sdc``),
begins:

.. code-block:: text

   # The design's transition limit below reaches every pin. The outside pins of
   # the 21 output pads and their ports drive the 10 pF board load in about
   # 2.5 ns at the slow corner and are held to the pads' delay tables instead.
   # The two monitor pads' pad pins and ports miss it: timed, the analog pad's
   # pad-to-pad arc gives them 200 ns and 150 ns. That arc is disabled below,
   # so a timer reading this file does not judge those four pins.

and holds, at lines 10,827 and 10,828, ``set_disable_timing -from {pad}
-to {pad}`` on each monitor pad. The hand-off checks were not run again
here, since they compare with a whole sign-off's reports.

7 CI
====

``.ci/run`` under ``nice -n 5`` on a clean clone of commit 31dc271, in a
clean environment with an empty home folder, beside the checks above,
from 16:41 to 17:26 (44 min 19 s): the log holds no make error line; the exit status was not kept. Release 1.0's
RTL failed the ``core_regs`` and ``read_clear`` runs, as the test of the
release 1.1 change requires.
