.. ===========================================================================
.. 20_eco_release.rst : release runs of release 1.1
.. ===========================================================================

===========================================
Runs 20 and 21: release runs of release 1.1
===========================================

Both runs were ``make eco-release`` in a fresh clone of commit a6fbbdd,
the release 1.1 commit, with an empty home folder and an empty build
folder, on 8 threads. The target builds release 1.0, makes the release
1.1 change on its final database, signs the changed layout off at the
release bars (``signoff run signoff/esino_iommu_eco.toml --release``),
runs the spare and mask checks of release 1.1, writes the hand-off
views from the changed database and runs every hand-off check against
the sign-off of release 1.1, each also on a damaged copy that it must
fail.

Run 20 ended with exit status 0 after 3,227 s: SIGNOFF PASS at the
release bars with 31 checks, the record check 19 of 19 and the frozen
check 11 of 11, and every own and hand-off check passed. Its log was
lost when the machine it ran on was replaced, so the release run was
made again on the new machine as run 21, from a new clone of the same
commit. The excerpts and figures below are those of run 21, taken
from its log before that machine was replaced in turn; its log is lost
too.

Run 21
======

Run 21 ended with exit status 0 after 4,676 s (78 min), longer than
run 20 on the machine it replaced; the sign-off's times below count
from its start.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  bench        16 of 16 items passed, 191 s
   PASS  frozen       11 of 11 items passed, 243 s
   PASS  slack        63 of 63 items passed, 473 s
   PASS  drc          3 of 3 items passed, 1670 s
   PASS  lvs          25 of 25 items passed, 3062 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS esino_iommu_eco: 31 passed; not applicable: rebuilt, levels, faults
   build/esino_iommu_eco/final.gds recorded as fcb362966c5745c845b12eb51007ac01b6c464c0d26af3164d2bab497af76c7a

The record check compares every figure of the run with the rows of
``runs/signoff.csv`` for release 1.1, which run 19 wrote, and all 19
were equal. The project checks of release 1.1 and the hand-off checks
gave:

.. code-block:: text

   PASS eco-fill: build/esino_iommu_eco/final.gds carries new fill on Metal1,Metal2,Metal3,Metal4,Metal5 and the released fill on 4 other layers (100 s)
   PASS spare-share    2.01% of 54858 instances (target 2.0%, accepted 1.8 to 2.2)
   PASS spare-used     9 spare cells used (5 mux2_1, 1 inv_1, 3 nor2_1), 1095 left; not found: none
   PASS spare-distance 12152 flops, 0 beyond 150 um, farthest 145.3 um
   9 of 32 masks changed: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5 (41 s)
   PASS compare-gds-layers: changed masks are the expected ones
   PASS decap          86097 decap cells, 66309 filler cells
   PASS scan-sim: 8 chains of 1519, 1519, 1519, 1519, 1519, 1519, 1519, 1519 flops
   aim slow setup with fill at least 0.10 ns: worst 0.457 ns, met
   aim fast hold with fill at least 0.05 ns: worst 0.082 ns, met
   largest difference 0.5 ps, within the aim of 20 ps
   PASS check-gds: esino_iommu.gds (217505134 bytes) is the GDS that sign-off passed
   PASS check_lef
   corner   checks  largest diff ps  most optimistic ps  re-timing ps  failed
   slow         84           -164.0                 9.7          0.05       0
   typ          84            -98.1                 4.5          0.02       0
   fast         84            -66.6                 1.8          0.04       0
   check_liberty: all passed
   62 cells, 57245 instances in the hand-off netlist, 62 cells, 57245 in sign-off's
   PASS netlist: same connectivity as the netlist that LVS compared
   PASS supplies: same connectivity as the netlist that LVS compared
   PASS check-sdc: 3 modes match sign-off's constraints after normalisation of command order, number format, object lists and units
   PASS check_pads
   PASS check-registers: 29 registers of the RTL match the document's register map for revision 02h

Every damaged copy failed its check as it must, among them the spare
check with one wired spare left off its list, the mask comparison with
a moved shape, a moved cell and a wrong list, the Liberty check with a
halved setup, a removed hold arc and longer output delays, the pad check
with two pads swapped, and the register check with the revisions
swapped.

The final DEF and GDS of release 1.1 (SHA-256 947ea97f... and
fcb36296...) and of release 1.0 (185f79c2... and 17228b3e...) are those
of runs 14 to 19, and the hand-off GDS is the file that sign-off passed.
The Liberty models differ from flat timing by up to 164 ps, each
difference within 10 ps or with its cause, as for release 1.0
(integration notes, section 8.1).

.. table:: Run 21 against the release 1.1 targets

   ============================  ========================  ===================
   Item                          Target                    Run 21
   ============================  ========================  ===================
   Sign-off at release bars      SIGNOFF PASS              PASS, 31 checks
   Frozen                        base layers, placement,   11 of 11
                                 tree, pins, outline,
                                 top four layers
   Cells added, removed,         0                         0, 0, 0, 0
   moved, resized
   Setup with fill, slow         at least +0.10 ns         +0.457 ns
   Hold with fill, fast          at least +0.05 ns         +0.082 ns
   Masks changed                 as few as the change      9 of 32
                                 allows
   Hand-off checks               each passed, each         passed; every
                                 damaged copy failed       damaged copy failed
   ============================  ========================  ===================
