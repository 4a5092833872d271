.. ===========================================================================
.. release_notes_1_1.rst : change, checks and limits of release 1.1
.. ===========================================================================

=======================
Esino-IOMMU release 1.1
=======================

Release 1.1 clears ECC_COUNT and UPSET_COUNT when they are read and
reads ID 45534E02h. It is a metal-only change of the release 1.0 layout,
made from its spare cells, at commit a6fbbdd. Its figures come from the
release runs 20 and 21, each ``make eco-release`` from a clean clone of
that commit, and from run 19, ``make signoff`` from another clean clone,
which signed off release 1.0 and release 1.1 in one run. Run 20's log
was lost when its machine was replaced; run 21 repeated it on the new
machine and gave the same figures. The run records are in ``runs/``.

1 Contents
==========

Release 1.1 holds the release 1.0 sources unchanged, the patches in
``eco/`` (``rtl.patch`` for the RTL, ``tb.patch`` for the testbench and
the reference model), the edit ``eco/edit.tcl`` and the ECO stage
``flow/eco.tcl``, and the sign-off configuration
``signoff/esino_iommu_eco.toml``. ``make eco`` builds release 1.0, copies
and patches the sources, synthesizes them, and makes the changed layout
and its GDS in ``build/esino_iommu_eco/``. ``make eco-release`` then
signs it off at the release bars and writes the hand-off views into
``build/esino_iommu_eco/handoff/``, which are the views of the
integration notes, section 8, made from the changed database.

.. table:: Release 1.1

   ======================== ==================================================
   Item                     Value
   ======================== ==================================================
   Change                   read clear of ECC_COUNT and UPSET_COUNT, ID
                            45534E02h (interface, section 9.3)
   Cells                    none added, removed, moved or resized; 9 spare
                            cells wired, 1,095 left
   Masks changed            Metal1 to Metal5, Via1 to Via4 (9 of 32)
   Masks kept               every base layer, TopVia1, TopMetal1, TopVia2,
                            TopMetal2
   Pins, outline, pads      as release 1.0
   GDS SHA-256              fcb362966c5745c845b12eb51007ac01
                            b6c464c0d26af3164d2bab497af76c7a
   ======================== ==================================================

2 The change
============

The registers whose next state the change reaches are the three error
counts and the two low bits of the bridge's read data, 50 registers in
all. In the release 1.0 netlist each counter's clear is one signal, and
the ID reaches the read data through one select, so the change needs few
gates (specification, section 16.1).

.. table:: Spare cells used

   ================================  ==================  ==============
   Function                          Spare cell          Distance (um)
   ================================  ==================  ==============
   read select of ECC_COUNT          NOR2 of group 53    88.7
   load of ``corrected_count[0]``    MUX2 of group 45    63.4
   load of ``corrected_count[1]``    MUX2 of group 89    81.7
   load of ``failed_count[0]``       MUX2 of group 53    56.6
   load of ``failed_count[1]``       MUX2 of group 53    71.6
   read select of UPSET_COUNT        NOR2 of group 53    100.5
   load of ``upset_count[0]``        MUX2 of group 45    74.3
   ID select onto bit 1              INV of group 46     105.1
   ID select onto bit 1              NOR2 of group 46    104.3
   ================================  ==================  ==============

The distance is from the spare cell to the centre of the pins that it
joins. Two gate inputs of release 1.0 are moved in metal, and bit 0 of
the ID select is tied low to a spare tie cell of group 46, 116.6 um away.
The router works on a copy of the design in which every other net is
held, so that only the 36 nets whose pins changed are routed again, on
Metal1 to Metal3, with one neighbour moved where it covered a spare
input (run 17). Metal fill is drawn again on Metal1 to Metal5 and is
the released fill on every other layer.

3 Figures against release 1.0
=============================

The figures of release 1.1 are those of runs 20 and 21, and those of release 1.0
are those of run 19, which built it from the same commit.

.. table:: Targets and figures

   ============================ ============================ ====================== ======================
   Target                       Specification                Release 1.0            Release 1.1
   ============================ ============================ ====================== ======================
   Setup, every path            7.142 ns at 1.08 V, 125 C    +0.566 ns              +0.566 ns
   Setup with metal fill        at least +0.10 ns for the    +0.457 ns              +0.457 ns
                                change, no margin lost
   Hold, fast corner            at least +0.05 ns for the    +0.087 ns              +0.087 ns
                                change
   Hold with metal fill         no margin lost               +0.082 ns              +0.082 ns
   Changed registers            as above                     setup +2.067 ns,       setup +1.453 ns,
                                                             hold +0.239 ns         hold +0.239 ns (run 17)
   Static IR drop               1.6% per rail                0.364%                 0.364%
   Power at the BIST load       reported                     125.21 mW (estimate)   125.22 mW (estimate)
   DRC                          no violation                 0 markers              0 markers
   LVS                          no error                     pass                   pass
   Coverage                     90% lines and branches       99.17%, 97.91%         99.17%, 97.92%
   Mutants                      85% and 70% caught           30 of 30, 18 of 20     30 of 30, 18 of 20
   Spare cells                  about 2%, within 150 um      1,104, 2.01%,          9 used, 1,095 left
                                                             145.3 um
   Cells added, removed,        none                         -                      0, 0, 0, 0
   moved, resized
   Nets rerouted                the changed nets             -                      37 (36 changed, 1
                                                                                    moved)
   Masks changed                as few as the change allows  -                      9 of 32
   ============================ ============================ ====================== ======================

4 Checks
========

4.1 Checks run
--------------

``make eco-release`` signed release 1.1 off at the release bars with
``signoff run signoff/esino_iommu_eco.toml --release``: SIGNOFF PASS in
runs 20 and 21, 31 checks, among them the frozen check (11 of 11) and
the record check (19 of 19, every figure equal to the release 1.1 rows
of ``runs/signoff.csv``). Sign-off's checks not applicable to the ECO
were rebuilt, levels and faults. The project's own checks of release
1.1 and the hand-off checks then ran, each also on a damaged copy that
it failed as it must.

.. table:: Project checks of release 1.1 (run 21)

   ========================= ==============================================
   Check                     Result
   ========================= ==============================================
   New fill                  new fill on Metal1 to Metal5, the released
                             fill on the 4 other layers
   Spare cells               9 used, 1,095 left; share 2.01%, farthest
                             flop 145.3 um from a group
   Masks                     9 of 32 changed, the expected ones
   Decap and filler          86,097 and 66,309 cells, 0 empty sites
   Scan shift                8 chains of 1,519 flops
   Timing with fill          setup +0.457 ns, hold +0.082 ns
   Flow against sign-off     largest difference 0.5 ps
   GDS checksum              the hand-off GDS is the one sign-off passed
   LEF                       50 pins
   Liberty, per corner       84 checks at each of slow, typ and fast,
                             none failed
   Netlists                  57,245 instances of 62 cells, the
                             connectivity that LVS compared
   SDC                       3 modes, equal to sign-off's constraints
   Pad order                 68 pads
   Register map              29 registers at revision 02h, ID 45534E02h
   ========================= ==============================================

4.2 Checks not run
------------------

These checks did not run in the release run of 1.1.

* The kit's extra DRC rules, which a release over 10,000 cells leaves
  out, as for release 1.0.
* The floorplan and scan target check. It reads the placed database of
  release 1.0, which the ECO keeps: the frozen check holds placement,
  pins, outline and clock tree to release 1.0.
* The drop without decap cells, crosstalk, dynamic drop, the package and
  the drop at each pad, as for release 1.0.
* The four-state reset simulation and the project's own equivalence
  check of the placed netlist, which CI runs on the release 1.0 sources.
  Sign-off's equivalence and RTL checks ran on release 1.1.

5 Listed misses and weaknesses
==============================

Release 1.1 keeps the misses of release 1.0 (its release notes, section
4), and adds the items below.

.. table:: Misses and weaknesses of the change

   ================================ ============================================
   Item                             Figure
   ================================ ============================================
   Masks                            Metal4, Metal5, Via3 and Via4 change,
                                    though the change is wired on Metal1 to
                                    Metal3: the router takes a changed net's
                                    old wires off every layer, and eight of the
                                    changed nets had wires there (run 17)
   Mutants in the changed code      sign-off's mutants fell outside the
                                    changed lines; the new tests were shown
                                    to fail on release 1.0 instead
   UPSET_COUNT from the pins        not testable; the unit bench of the
                                    register block covers it
   Clearing edge from the pins      the top-level bench sweeps the read
                                    across two core cycles; the unit bench
                                    checks the edge exactly
   ================================ ============================================
