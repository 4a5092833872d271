.. ===========================================================================
.. release_notes_2_0.rst : change, figures and checks of release 2.0
.. ===========================================================================

=======================
Esino-IOMMU release 2.0
=======================

Release 2.0 is the release 1.2 function, ID 45534E03h included, on a
compact, pad-limited die: 2,700.96 x 2,226.42 um (6.013 mm2) in place of
2,991.36 x 2,445.66 um (7.316 mm2), 18% less silicon. The pads keep their
order and sides, and the clocks, modes, constraints, limits, register map
and pin functions are release 1.2's, so software cannot tell the two dies
apart. Release 2.0 is commit 25ee5c9. Its figures come from the release
run 50, ``make release`` from a clean clone of that commit, and from
run 48, ``make signoff-2.0`` from a clean clone of commit fe40a30, which
wrote them to ``runs/signoff.csv``; the layout of both is run 47's, byte
for byte. The run records are in ``runs/``.

1 Contents
==========

The main line of the repository is release 2.0: the RTL and testbench of
release 1.2 unchanged (the testbench is locked), the constraints of each
mode as in release 1.2, the layout flow with the compact die's outline,
pad positions, supply feed points and settings, and the sign-off
configuration ``signoff/esino_iommu_c.toml``, which includes the locked
limits of the compact die (``esino_iommu_c.limits.toml``) and no other
limits file. ``make release`` builds the chip in ``build/esino_iommu_c/``,
signs it off at the release bars and writes the hand-off views of the
integration notes, sections 8 and 12, into ``build/esino_iommu_c/handoff/``.
Release 1.2 is built and signed off from its release commit 0df9892, and
releases 1.0 and 1.1 from commit 352299d (specification, section 18).

.. table:: Release 2.0

   ======================== ==================================================
   Item                     Value
   ======================== ==================================================
   Function                 release 1.2; ID 45534E03h, revision 03h; the
                            answer queue keeps its 64 places
   Limits                   release 1.2's: 1.0 ns on every pin, 0.6 ns on
                            clock paths, fanout 8, the output pads at the
                            board load held to their own tables
   Die                      2,700.96 x 2,226.42 um, 6.013 mm2 (locked goal
                            at most 6.3 mm2)
   Core                     1,900.32 x 1,425.06 um, 2.708 mm2, 71% starting
                            utilization less the keep-out (base part 53%)
   Pads                     68, same order and sides, new positions
                            (integration notes, section 12)
   Placed cells             60,287, fill and decap left out
   ======================== ==================================================

2 The change
============

The compact die takes the smallest core that the south side's 24 pads
allow, with 20 um spare there. Its central column has 0.98 mm2 of rows
between the macro halos against 1.61 mm2 in release 1.2, so the channels
under the macros hold logic rows for each macro's unit; the congestion
map called for no soft blockage. The first trial of the outline
(run 33) routed globally without overflow, so the larger outline that
the locked goal allows was not taken. The layout then needed these
changes, each found in a run and made at its cause (specification,
sections 18.3 and 18.4):

- placed buffer trees for the core and link resets, kept from the
  repairs, which had strung 48 buffers in series and missed recovery
  (runs 33 to 38);
- the gates between each macro's read data and its read registers held
  to the macro's read strip (run 34);
- hold repaired again after the repair rounds at global routing, with
  0.25 ns of uncertainty at the macros' clock pins (runs 38 and 42);
- the antenna repair after routing repeated, with the flow's own diodes
  for nets that cannot be bridged, and a stop on any net left (runs 40,
  43 to 46);
- clock leaf clusters of at most 120 um, so that none crosses a macro
  (runs 40, 45 to 47);
- GatPoly fill laid across the Activ fill, since the smaller die left
  12.5% of GatPoly against the kit's minimum of 15% (runs 40 and 45).

3 Figures against release 1.2
=============================

The figures of release 2.0 are those of run 48 (sign-off and the
project's own checks) and run 47 (the layout, the same DEF), those of
release 1.2 are those of runs 29 and 32.

.. table:: Targets and figures

   ============================ ============================ ====================== ======================
   Target                       Specification                Release 1.2            Release 2.0
   ============================ ============================ ====================== ======================
   Die area                     at most 6.3 mm2 (goal)       7.316 mm2              6.013 mm2 (-18%)
   Core area                    reported                     3.602 mm2              2.708 mm2
   Starting utilization         reported                     53% (50.8% from the    71% (67.9% from the
                                                             netlist)               netlist)
   Rows occupied, final         reported                     about 45%              72.4% (central column
                                                                                    76.4%, channels 46.7
                                                                                    to 75.1%)
   Setup, every mode, slow      at least +0.10 ns with fill  +0.529 ns              +0.177 ns
   Setup with metal fill        as above                     +0.493 ns              +0.158 ns
   Hold, every mode, fast       at least +0.05 ns with fill  +0.061 ns              +0.080 ns
   Hold with metal fill         as above                     +0.086 ns              +0.070 ns
   Port budgets                 met at every corner          least 0.379 ns         least 0.333 ns
   Data nets over 1.0 ns        none, in every mode and      0; none with fill      0; none with fill
                                corner, with fill
   Largest data transition      at most 1.0 ns               0.949 ns, 0.971 ns     0.936 ns, 0.937 ns
                                                             with fill              with fill
   Scan-enable tree             at most 1.0 ns, case lifted  0.712 ns, 0.876 ns     0.806 ns, 0.888 ns
                                                             with fill              with fill
   Test-mode tree               at most 1.0 ns, case lifted  0.804 ns, 0.837 ns     0.777 ns, 0.799 ns
                                                             with fill              with fill
   Clock edges                  0.6 ns; 150 ps at typical    0.531 ns; 106 ps       0.531 ns; 90.4 ps
   Output pads at board load    pads' own tables             2.545 ns, held to the  the same, held to the
                                                             tables                 tables
   Repair buffers               reported                     9,522 (9,324 limits,   8,040 (5,388 limits,
                                                             198 setup)             2,652 setup)
   Hold cells                   reported                     915                    1,186
   Tie cells                    reported                     2,720 for 6,991 pins   2,720 for 6,991 pins
   Clock and reset trees        reported                     2,037 and none         2,947 and 1,047
   Placed cells                 reported                     60,683                 60,287
   Cell area                    reported                     1,246,034 um2          1,249,893 um2 (+0.3%)
   Wire length                  reported                     4,821,027 um           4,845,066 um
   Static IR drop               1.6% at the BIST load        0.336%                 0.293%
   Power at the BIST load       reported                     124.0 mW (estimate)    123.3 mW (estimate)
   Spare cells                  about 2%, within 150 um      1.91%, 146.0 um        1.92%, 140.8 um
   Decap and filler             every empty site             83,897 and 67,755, 0   18,445 and 39,888, 0
                                                             empty sites            empty sites
   Fill cost                    no margin lost               0.034 ns setup, none   0.019 ns setup,
                                                             of hold                0.010 ns hold
   Scan chains                  8 within 5%                  8 of 1,519             8 of 1,519
   DRC, density                 no violation                 0 markers              0 markers
   Kit's extra DRC rules        no violation                 863 rules, 0 markers   863 rules, 0 markers
   LVS                          no error                     pass                   pass
   Coverage                     90% lines and branches       99.17%, 97.92%         99.17%, 97.92%
   Mutants                      85% and 70% caught           30 of 30, 18 of 20     30 of 30, 18 of 20
   Equivalence                  with the RTL                 6 of 6                 6 of 6
   ============================ ============================ ====================== ======================

Every target of release 1.2 holds at its bar. Setup is 0.35 ns below
release 1.2's: the worst path runs from the miss engine into the
address of the PVC macro in the south-west corner; the macros' clock
arrivals spread over 0.244 ns in run 47 against 0.174 ns in run 39, and
setup fell by 0.31 ns from run 45 when the leaf clusters were held to
120 um. It stays 0.058 ns above its aim with fill. Hold is higher
than release 1.2's without fill and lower with it, and the hold drop
that release 1.2 left untraced is explained (run 38): the macros' hold
times on their BIST inputs (0.33 to 0.40 ns at the fast corner), fed by
BIST nets that fan out to every macro and that the slew repair rebuffered
after the hold repair. Hold is now repaired again after that repair,
with 0.25 ns in hand at the macros' clock pins. The shorter wires take
3,936 fewer limit buffers, and the setup repair, the larger clock tree
and the reset trees take them back, so the cell area is within 0.3% of
release 1.2's.

4 Checks
========

4.1 Checks run
--------------

``make release`` from a clean clone (run 50) signed release 2.0 off at
the release bars with ``signoff run signoff/esino_iommu_c.toml
--release``: 30 checks passed, the lock and the record of 19 figures
among them. It then wrote every hand-off view from the 2.0 database and
checked each against sign-off: the GDS that sign-off passed
(188,584,456 bytes, SHA-256 b91fc846...0082da), the LEF with the compact
die's 50 pin positions, the Liberty models of three corners (84 port
checks a corner, 0 failed), the netlists (60,348 instances), the SDC of
three modes, the pad order (68 pads within 0.96 um of their slots) and
the register map (29 registers at revision 03h); each damaged copy
failed. The kit's extra DRC rules ran on the same GDS in a run of their
own: 863 rules, 0 markers, 6,104 s.

``make signoff-2.0`` from a clean clone (run 48) signed release 2.0 off
with ``signoff run signoff/esino_iommu_c.toml --record``: SIGNOFF PASS,
28 checks, the electrical check at ``max_slew_ns = 1.0`` and
``max_fanout = 8`` from the locked limits among them; the lock check was
not applicable in that clone and ran in the release run. The project's
own checks then passed on the same database, each also on a bad case
that it failed as it must: spares, decap and filler, the shift of the
eight chains on the final netlist, timing and transitions with metal
fill, the flow's timing against sign-off (2.0 ps at most) and the
transitions of every net with the test trees free. The floorplan check
holds release 2.0 to its own targets (specification, section 18.2) and
ran in CI. The layout records (runs 33 to 47) give the density and
congestion by region, the worst paths and the transition histogram of
each layout tried. Release 1.2 was rebuilt from its commit and signed off
(run 41, GDS equal to the released one), and releases 1.0 and 1.1 from
theirs (run 49).

4.2 Checks not run
------------------

* The kit's extra DRC rules inside the release run, which leaves them
  out over 10,000 cells; they ran beside it on the same GDS (section 4.1).
* One ``make signoff`` for all four releases in one invocation. Its
  parts ran from clean clones side by side: ``make signoff-2.0`` (run 48),
  ``make r12-signoff`` (run 41) and ``make earlier-signoff`` (run 49).
* The drop without decap cells, crosstalk, dynamic drop, the package and
  the drop at each pad, as for the earlier releases.
* The area candidates of release 1.2's census (limit buffers, tie cells,
  antenna diodes) were not taken, since the die routes and times without
  them; no run measured their gain.

5 Listed misses and weaknesses
==============================

Release 2.0 keeps the misses of release 1.2 (its release notes,
section 5), but the hold drop, which section 3 now explains, and adds
the items below.

.. table:: Misses and weaknesses of release 2.0

   ================================ ============================================
   Item                             Figure
   ================================ ============================================
   Setup margin                     +0.177 ns at the slow corner, 0.35 ns below
                                    release 1.2, above the aim of +0.10 ns;
                                    with the clusters of 120 um the tree took
                                    866 more buffers and setup fell 0.31 ns
                                    from run 45 (runs 45 and 47)
   Activ density                    35.5% of the die against the kit's global
                                    minimum of 35%, by the project's count
                                    (run 45)
   Congestion in the channels       the channels under PVC macro ``w1_s0``
                                    and IOTLB way 2 carry Metal3 demand over
                                    their adjusted tracks (114% and 111% by
                                    the guides' estimate) and most of the
                                    gcells over the adjusted capacity
                                    outside the central column; no overflow
   Antenna diodes of the flow       the flow's own diode round serves the
                                    pads' nets on TopMetal1, which the
                                    repair neither bridges nor gives a diode;
                                    it ran on one net in runs 46 and 47
   Reset trees                      the trees are kept from every repair,
                                    so a later repair cannot mend a slow edge
                                    on them; no pin was over 0.8 ns at global
                                    routing nor over 1.0 ns after it (run 47)
   Placed count                     60,287, far above the first estimate of
                                    31,000, as for release 1.0
   ================================ ============================================
