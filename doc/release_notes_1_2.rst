.. ===========================================================================
.. release_notes_1_2.rst : limits, figures and checks of release 1.2
.. ===========================================================================

=======================
Esino-IOMMU release 1.2
=======================

Release 1.2 is a new layout, every mask, of the release 1.1 function, at
commit 0df9892. It holds every edge inside the chip to 1.0 ns at the
slow corner, but those of the monitor pads (section 5), and reads ID 45534E03h. Its figures come from the release run
32, ``make release`` from a clean clone of that commit, and from run 29,
``make signoff-1.2`` from a clean clone of commit fb468a2, which wrote
them to ``runs/signoff.csv``; the layout and sign-off of all three
commits are the same. Run 30, the first release run, passed sign-off
and every project check, and failed one hand-off check, that of the
timing models, which commit 0df9892 corrects (section 4.1). Run 28
rebuilt and signed off releases 1.0 and 1.1 from their commit, and run
31 signed off all three releases in one ``make signoff``. The run
records are in ``runs/``.

1 Contents
==========

The main line of the repository is release 1.2: the RTL and testbench of
release 1.1 with the ID of revision 03h, the constraints of each mode with
``constraints/limits.sdc``, the layout flow, and the sign-off
configuration ``signoff/esino_iommu_r12.toml``. ``make release`` builds
the chip in ``build/esino_iommu_r12/``, signs it off at the release bars
and writes the hand-off views of the integration notes, sections 8 and
11, into ``build/esino_iommu_r12/handoff/``. Releases 1.0 and 1.1 are
built from commit 352299d (specification, section 17).

.. table:: Release 1.2

   ======================== ==================================================
   Item                     Value
   ======================== ==================================================
   Function                 release 1.1: ECC_COUNT and UPSET_COUNT cleared by
                            a read; ID 45534E03h, revision 03h
   Limits                   1.0 ns on every pin, 0.6 ns on clock paths,
                            fanout 8, in every mode; the output pads at the
                            board load held to their own tables
   Outline, pads, macros    as release 1.0
   Placed cells             60,683, fill and decap left out
   GDS SHA-256              ea486459c1a91a8ceeb9d5b9660149e1
                            6757942b70b1524b30e1a589a419b415
   ======================== ==================================================

2 The limits
============

The slow library's delay tables step from 1.263 ns straight to 2.507 ns,
its own limit. Releases 1.0 and 1.1 held data nets only to that limit,
and 585 data nets of release 1.0 were over 1.0 ns at the slow corner, 16
of them over 2.0 ns, the worst 2.216 ns (run 22). Edges that slow fall in
the tables' coarse last interval, draw short-circuit current, take up
noise and widen the window in which a transient pulse is captured.

The limits, the pins that carry each and the reasons are given in the
specification, section 17.1, and the integration notes, section 11. The
timer takes the design's 1.0 ns for every pin, and no form of the
constraints keeps it off the 21 output pads' outside pins and ports,
which drive the 10 pF board load in about 2.5 ns. Sign-off holds those
pins to the pads' delay tables, and the hand-off constraints say so in
their header. The repair works to 0.8 ns up to global routing, and to
0.95 ns on extracted wires, where it may only resize or fill the little
room that decap leaves, with a hold check after it.

3 Figures against release 1.0
=============================

The figures of release 1.2 are those of runs 29, 30 and 32, equal in
all three, and those of release 1.0 are those of run 14.

.. table:: Targets and figures

   ============================ ============================ ====================== ======================
   Target                       Specification                Release 1.0            Release 1.2
   ============================ ============================ ====================== ======================
   Setup, every mode, slow      at least +0.10 ns with fill  +0.566 ns              +0.529 ns
   Setup with metal fill        as above                     +0.457 ns              +0.493 ns
   Hold, every mode, fast       at least +0.05 ns with fill  +0.087 ns              +0.061 ns
   Hold with metal fill         as above                     +0.082 ns              +0.086 ns
   Port budgets                 met at every corner          least 0.344 ns         least 0.379 ns
   Data nets over 1.0 ns        none, in every mode and      585 (325 over          0; none with fill
                                corner, with fill            1.263 ns, 16 over
                                                             2.0 ns)
   Largest data transition      at most 1.0 ns               2.216 ns               0.949 ns, 0.971 ns
                                                                                    with fill
   Scan-enable tree             at most 1.0 ns, case lifted  1.450 ns               0.712 ns, 0.876 ns
                                                                                    with fill
   Test-mode tree               at most 1.0 ns, case lifted  0.767 ns               0.804 ns, 0.837 ns
                                                                                    with fill
   Clock edges                  0.6 ns; 150 ps at typical    0.531 ns               0.531 ns; 106 ps
   Repair buffers               reported                     7,669 (5,235 limits,   9,522 (9,324 limits,
                                                             2,434 setup)           198 setup)
   Hold cells                   reported                     823                    915
   Placed cells                 reported                     57,184                 60,683
   Cell area                    reported                     1,219,065 um2          1,246,034 um2 (+2.2%)
   Static IR drop               1.6% per rail                0.36%                  0.336%
   Power at the BIST load       reported                     125.2 mW (estimate)    124.0 mW (estimate)
   Spare cells                  about 2%, within 150 um      2.01%, 145.3 um        1.91%, 146.0 um
   Decap and filler             every empty site             0 empty sites          0 empty sites
   Fill cost                    no margin lost               0.108 ns setup,        0.034 ns setup,
                                                             0.005 ns hold          none of hold
   Scan chains                  8 within 5%                  8 of 1,519             8 of 1,519
   DRC, density                 no violation                 0 markers              0 markers
   Kit's extra DRC rules        no violation                 863 rules, 0 markers   863 rules, 0 markers
                                                             (run 12)               (run 30)
   LVS                          no error                     pass                   pass
   Coverage                     90% lines and branches       99.17%, 97.91%         99.17%, 97.92%
   Mutants                      85% and 70% caught           30 of 30, 18 of 20     30 of 30, 18 of 20
   ============================ ============================ ====================== ======================

Without fill the setup slack is 0.037 ns below that of release 1.0, and
with fill it is 0.036 ns above it. The worst path of release 1.2 is a
protection-vector macro's read into its register: 5.63 ns of the macro's
access time and 0.2 ns of wire, with the macro clocked about 0.38 ns
after its register by the new clock tree (sign-off's setup report of
run 29). Its edges play no part (0.08 ns at the macro's output). The xor
path of release 1.0, which lost 1.63 ns to a 2.05 ns edge, is no longer
the worst. Hold is 0.026 ns lower, at the tag macro's BIST address; its
cause was not traced. Both stay above their aims with fill. The repair for the limits adds
4,089 buffers, and the setup repair needs 2,236 fewer, since sharper
edges shorten the paths it served.

4 Checks
========

4.1 Checks run
--------------

``make release`` signed release 1.2 off at the release bars with
``signoff run signoff/esino_iommu_r12.toml --release`` (runs 30 and 32:
30 checks passed, the lock and the record of 19 figures among them), and
``make signoff-1.2`` from another clean clone (run 29) passed 29 checks
with the lock compared, among them the electrical check at
``max_slew_ns = 1.0`` and ``max_fanout = 8``. The project's own checks
then ran on the same database, each also on a damaged copy or bad case
that it failed as it must.

.. table:: Project checks of release 1.2 (run 29)

   ========================= ==============================================
   Check                     Result
   ========================= ==============================================
   Transitions               no net over 1.0 ns in any mode or corner;
                             data at most 0.949 ns, scan-enable tree
                             0.712 ns, test-mode tree 0.804 ns
   Transitions with fill     data at most 0.971 ns, trees 0.876 and
                             0.837 ns, none over
   Spare cells               93 groups, 1,116 cells, 1.91%, farthest flop
                             146.0 um
   Decap and filler          83,897 and 67,755 cells, 0 empty sites
   Scan shift                8 chains of 1,519 flops
   Timing with fill          setup +0.493 ns, hold +0.086 ns
   Flow against sign-off     largest difference 4.7 ps
   ========================= ==============================================

.. table:: Hand-off checks of release 1.2 (run 32)

   ========================= ==============================================
   Check                     Result
   ========================= ==============================================
   GDS                       the file that sign-off passed, 217,042,148
                             bytes, SHA-256 ea486459...a419b415
   LEF                       50 signal pins, 4 supply pins, 7 blockage
                             layers, the keep-out open
   Liberty, 3 corners        84 port checks a corner against sign-off's
                             flat timing, 0 failed; every pin's transition
                             limit at most 1.0 ns (0.667 to 1.0 ns)
   Netlists                  60,744 instances of 62 cells, the
                             connectivity that LVS compared, with and
                             without supply pins
   SDC, 3 modes              func 12,501, scan_shift 154 and mbist 12,500
                             commands as sign-off read them, limits
                             included; read back without warning
   Pad order                 68 pads in the specification's order, each
                             within 0.99 um of its slot
   Register map              29 registers at revision 03h
   ========================= ==============================================

The first release run (run 30) failed the Liberty check at the slow
corner: the model writer's late clock-to-output arcs of
``link_out_data[8]`` to ``link_out_data[15]`` and ``link_out_valid``
stood 13.4 ps above the writer's own timing of the same paths, at the
same clock slew and load, without derates, so 14 ps of the model's
pessimism there was left unexplained, over the check's 10 ps. The cause
inside the writer was not found. From commit 0df9892 the hand-off step
times every table point of the clock-to-output arcs again after the
model is written (integration notes, section 11.1); the check then
passed at every corner.

4.2 Checks not run
------------------

These checks did not run in the release run of 1.2.

* The kit's extra DRC rules, which a release over 10,000 cells leaves
  out. They ran on the release 1.2 GDS in a run of their own beside
  run 30 (``signoff/esino_iommu_r12_extra_drc.toml --only drc``):
  863 rules, 0 markers, 3,524 s. An earlier such run was stopped after
  65 minutes to give its memory to the sign-off runs.
* The drop without decap cells, crosstalk, dynamic drop, the package and
  the drop at each pad, as for release 1.0.
* No transition was measured on silicon, and the fill's effect on edges
  is bounded from above with grounded fill.

5 Listed misses and weaknesses
==============================

Release 1.2 keeps the misses of release 1.0 (its release notes, section
4) that the new layout does not change, and adds the items below.

.. table:: Misses and weaknesses of release 1.2

   ================================ ============================================
   Item                             Figure
   ================================ ============================================
   Monitor pad edges                200 ns at the monitor pads' pad pins and
                                    150 ns at ports ``mon_temp`` and
                                    ``mon_tid``, in every mode at every
                                    corner, over the design's 1.0 ns: the
                                    kit's tables give the analog pad's arc
                                    200 ns at any load. The constraints take
                                    the arc out of timing, so sign-off and
                                    the transition report of this release do
                                    not judge these pins; timed, sign-off's
                                    electrical check fails 9 of 28 items
                                    (run 65; README, Known issues)
   Output pads at the board load    2.545 ns, over the design's 1.0 ns; no form
                                    of the constraints exempts them, so an
                                    integrator's timer lists these 21 pins and
                                    their ports (integration notes, section 11)
   Timing model input limits        the model writer gives every input pin
                                    two thirds of the tightest limit on it,
                                    0.667 ns, tighter than the constraints'
                                    1.0 ns (run 30, section 3)
   Timing model output arcs         the writer's late clock-to-output arcs
                                    stood up to 13.4 ps above its own timing
                                    for a cause not found; the hand-off step
                                    times them again (runs 30 and 32)
   Margin at the limit              the worst data edge is 0.971 ns with
                                    grounded fill, 3% under the limit; fill
                                    keeps clear only of nets over 0.85 ns
   Setup and hold                   0.037 ns and 0.026 ns below release 1.0,
                                    above their aims
   Spare share                      1.91%, under the 2% aimed at, inside the
                                    accepted 1.8 to 2.2%
   ================================ ============================================
