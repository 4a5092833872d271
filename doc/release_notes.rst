.. ===========================================================================
.. release_notes.rst : contents, checks and limits of release 1.0
.. ===========================================================================

=======================
Esino-IOMMU release 1.0
=======================

Release 1.0 is the closed chip for chip integration and the board, at
commit fb72b93. Its figures come from the release run 14, ``make release``
from a clean clone of that commit, and the repeat run 15, ``make
signoff`` from another clean clone of it. The run records are in
``runs/``.

1 Contents
==========

The release holds the RTL, the testbench, the constraints of each mode,
the layout flow and the sign-off configuration, from which ``make``
rebuilds every view. The hand-off views are written by ``make handoff``
and are listed in the integration notes, section 8, each with the step
that makes it and the check that compares it with what sign-off judged.
The chip is summarized below.

.. table:: Release 1.0

   ======================== ==================================================
   Item                     Value
   ======================== ==================================================
   Process                  IHP SG13G2, Metal1 to TopMetal2, one flat chip
   Die                      2,991.36 x 2,445.66 um (7.316 mm2)
   Core                     2,190.72 x 1,644.30 um, 54.9% of it in cells
                            and macros
   Pads                     68: 48 signal, 2 analog monitor, 12 core
                            supply, 6 ring supply, and 4 corner cells
   Clocks                   core_clk 140 MHz, link_in_clk 100 MHz,
                            link_out_clk forwarded
   Macros                   11 single-port SRAMs of 256 words with BIST
                            ports
   Placed cells             57,184, fill and decap left out
   Supplies                 VDD 1.08 to 1.32 V, IOVDD 3.3 V
   GDS SHA-256              17228b3e9bc4957d4f9a3c23fc7d5b30
                            7f1742d55622fec232c54b0121fa9fe7
   ======================== ==================================================

2 Figures
=========

The specification's targets and the figures of the release run are given
below.

.. table:: Targets and figures, run 14

   ============================ ============================ ==================================
   Target                       Specification                Run 14
   ============================ ============================ ==================================
   Setup, every path            7.142 ns at 1.08 V, 125 C    +0.566 ns in func and mbist,
                                                             +13.527 ns in scan_shift
   Setup with metal fill        no margin lost               +0.457 ns, fill grounded
   Hold, fast corner            no negative slack            +0.087 ns in scan_shift,
                                                             +0.094 ns in func and mbist
   Link at the pins             in 1.0 to 4.5 ns, out 0 to   least slack 0.344 ns (outbound
                                5.0 ns into 10 pF            hold, fast corner)
   Static IR drop               1.6% per rail                0.364% on VDD, 0.335% on VSS
   Power at the BIST load       reported                     125.21 mW (estimate)
   Link throughput              2.0 link cycles a request    2.000 (estimate)
   DRC                          no violation                 0 markers, density included
   LVS                          no error                     pass
   Coverage                     90% lines and branches       99.17% and 97.91%
   Mutants                      85% and 70% caught           30 of 30, 18 of 20
   Spare cells                  about 2%, within 150 um      2.01%, 145.3 um
   Scan                         8 chains within 5%           8 chains of 1,519 flops
   ============================ ============================ ==================================

The repeat run 15 wrote the same sign-off figures as run 14 judged
(``runs/signoff.csv``).

3 Checks
========

3.1 Checks run
--------------

Sign-off at the release bars gave SIGNOFF PASS in run 14, with nothing
pending and the locked limits compared. The project's checks below ran on
the same database in the same run, and each of them also ran on a bad
case of its own, which it failed as it must.

.. table:: Project checks of the release run

   ============================== ============================================
   Check                          Scope
   ============================== ============================================
   Spare cells                    share and reach, placed and final layout
   Decap and filler               every empty site of the final layout
   Scan shift                     all 8 chains of the final netlist
   Floorplan and scan targets     outline, keep-out, pads, macros, fences,
                                  chains, routing layers
   Timing with metal fill         every mode at both corners, fill grounded
   Flow against sign-off          12 worst slacks of mode, corner and check
   GDS                            the hand-off file is the one DRC and LVS
                                  passed
   LEF abstract                   size, pins, obstructions, keep-out
   Liberty models                 84 port checks a corner against flat
                                  timing
   Netlists                       connectivity of the netlists LVS compared
   Constraints                    each mode against what sign-off read
   Pad order                      the specification's table, pitch and slots
   Register map                   RTL against the interface document
   ============================== ============================================

The kit's antenna deck, with the credit for protection diodes taken out,
was also run by hand on the GDS of run 13, whose DEF and fill are those
of run 14: 0 markers in 25.5 min. Sign-off's antenna check reads the
database, where the macro abstracts carry no antenna data, so this run
covers the macro edges.

3.2 Checks not run
------------------

These checks did not run in the release run.

* The kit's extra DRC rules, which a release over 10,000 cells leaves
  out. They ran in a run of their own on the layout of run 12, which has
  the same DEF: 863 rules, 0 markers.
* The drop without decap cells. It ran in run 12 on the same layout:
  0.367% (4.40 mV).
* Crosstalk, dynamic drop, the package and the drop at each pad. None
  was analysed.
* Glitch power. The activity comes from a simulation without cell delays.
* The four-state reset simulation and the equivalence check of the placed
  netlist with the project's own tool. Both run in ``make ci`` on every
  commit, and sign-off's own equivalence check ran in the release run.

3.3 Estimates
-------------

The link throughput (2.000 link cycles a request) and the power of the
BIST load (125.21 mW, of which 28.79 mW in the macros) rest on the
behavioural SRAM models, and are estimates.

4 Listed misses and weaknesses
==============================

The release has the misses and weaknesses below.

.. table:: Misses and weaknesses

   ================================ ============================================
   Item                             Figure
   ================================ ============================================
   Placed cell count                57,184 placed against the first estimate of
                                    about 31,000, at the smallest MISS_ENTRIES
                                    allowed (4); 40,013 synthesized (run 14)
   Metal fill in timing             upper bound with grounded fill, 0.108 ns of
                                    setup and 0.005 ns of hold (run 14);
                                    floating fill was not modelled
   Surviving control mutants        2 of 20 (90 and 102), argued equivalent at
                                    the pins (run 13 record)
   Handshake faults                 2 hand-made faults of the queues' reset
                                    handshake (write_ack without reset,
                                    released flag on the echo alone) pass the
                                    testbench, which cannot model synchronizer
                                    skew
   Timing model, slow corner        inbound hold up to 9.7 ps optimistic
                                    against flat timing, from the model
                                    writer's timer; outputs 5.4 ps pessimistic
                                    for a cause not found (run 14)
   Timing model, outbound link      68 to 160 ps pessimistic at the slow
                                    corner, since the model holds no clock
                                    reconvergence pessimism removal (run 14)
   ================================ ============================================

5 Changes since the closure sign-off
====================================

Run 13 signed off the same layout. Release 1.0 adds the hand-off checks
and these changes, none of which moves a sign-off figure.

* The final GDS is written without dates in its headers, so a rebuild
  from the same DEF gives the file that sign-off read, byte for byte.
* The LEF abstract leaves the keep-out open on every layer, since the
  monitor is placed there after hand-off.
* The hand-off netlists leave out the cells that have no signal pin, as
  the netlists that LVS compares do.
* The hand-off constraints state their units.
* The SPI and reset pins of the timing models get back the clock latency
  that the model writer subtracted from their setup arcs, which made them
  up to 1.9 ns optimistic.

6 Reproduction
==============

A ``make signoff`` of release 1.0 on a slower machine of the same kind
ran out of time in the layout extraction for LVS, which had 60 min there
and took 67 min alone. The extraction spends most of its time reading
the routed top cell; the metal fill is not in the copy that it reads
(run 16). The sign-off configuration now gives every tool eight times its
base time-out (commit 9bd3f28), and nothing else changed: a ``make
signoff`` from a clean clone of that commit (run 16) gave SIGNOFF PASS
with the same DEF and GDS as run 14, with the extraction taking 36.7 min
of its 160 min. Release 1.0 is therefore reproduced by ``make signoff``
from commit 9bd3f28 or later, and its layout and views are those of
commit fb72b93.
