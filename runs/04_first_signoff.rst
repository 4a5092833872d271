.. ===========================================================================
.. 04_first_signoff.rst : first whole sign-off of the final GDS
.. ===========================================================================

=================================
Run 04: first whole sign-off
=================================

The chip was built from a clean tree to the filled GDS with seal ring and
judged by the whole sign-off run, on 8 threads. The layout took about 6
minutes from synthesis to the final database and 2 minutes more for the
GDS. The sign-off run took 1 h 39 min, most of it in the kit's DRC decks
with their extra rules.

1 Faults mended before the run
==============================

Each fault below was found on a trial GDS or database of run 03, and each
fix was judged on the layout stage that it changed before the whole run.

* Sign-off could not read the final DEF, because its kit has no LEF view
  of the pad cells. The pad LEF that the layout reads is now added to the
  platform's list of LEF views. Pads declared as macros instead had made
  the bench and design checks look for behavioural models of the pads.
  DRC and LVS still take the kit's pads and SRAMs as black boxes.
* The core TopMetal1 straps lay half over the ends of the macro grids'
  Metal5 straps at the west column's east edge, where pdngen cut its
  TopVia1 arrays short. This gave the 196 router markers and the M5.b,
  TV1.a and TV1.b markers of sign-off's DRC. The strap offset is now chosen
  from the macro positions, and every strap edge stays 6.58 um clear of
  the macro grids.
* The ring's own pad connections reach the pad ring's supply bus only on
  the east and west sides, and none of the four supply pads on the north
  and south sides. Each of these now gets a strap from its pin to its ring.
  The drop analysis is fed at the pad end of the straps on or beside each
  of the twelve core supply pads, and the I/O supplies on their pads' pins
  (``make power-sources``).
* Sign-off's antenna check read 220 against 200 on one SRAM BIST address
  net, which the router's check read as 48.6. A diode now stands below
  each of the 2,323 SRAM inputs that are not clocks, in the macro's
  read-register region, before global routing.
* Decap no longer enters regions, hard blockages or halos, and every gap
  keeps three sites free for repair. No decap has to be taken out again.

2 Results
=========

The table below compares the last trial database of run 03 with this run.

.. table:: Before and after, run 04

   ===============================  ======================  ======================
   Item                             Run 03                  Run 04
   ===============================  ======================  ======================
   Router markers (TopVia1)         196                     0
   DRC M5.b, TV1.a, TV1.b           4, 71, 221              0, 0, 0
   Antenna nets (sign-off)          1 (220 against 200)     0
   Decap cells taken out again      15,428                  0
   North, south pads on the ring    0 of 4                  4 of 4
   IR drop, VDD (limit 1.6%)        not run                 0.32% (3.9 mV)
   Internal setup, slow (flow)      +0.197 ns               +0.240 ns
   Internal setup, slow (sign-off)  +0.217 ns               -0.123 ns
   Hold, fast (flow)                +0.118 ns               +0.113 ns
   ===============================  ======================  ======================

The verdict was SIGNOFF FAIL. Placement, macros, grid, routing, antenna,
power, IR drop, LVS, clocks, electrical, the constraint checks, the bench,
coverage, gate simulation, equivalence and crossings passed. The power
check gave 119.1 mW in the BIST workload, and the drop 0.32% on VDD
against 1.6%. The failing lines of the report were these.

.. code-block:: text

   FAIL slack  setup/func/slow_1p08V_125C -0.12323 ns, u_core.u_pvc.word_parity_carry[2]
               to u_core.u_pvc.data_bit[1]; 1 of 13467 endpoints miss
   FAIL slack  output_setup/func/slow_1p08V_125C -3.6106 ns, u_core.u_mbist.done to mbist_done;
               3 of 20 endpoints miss
   FAIL drc    rule/M2.j 1, rule/M2Fil.h 12, rule/M3Fil.h 6, rule/M4Fil.h 4
   FAIL drc    rule/Pad.kR 9792 (TopVia2 under Pad), rule/TM2.bR 21
   FAIL mutants  70 % (at least 85), 21 of 30 caught
   FAIL rtl    registers: 2131 of 11492 registers' next states differ from the RTL
   ERROR record  runs/signoff.csv has no row for esino_iommu

Hold was +0.098 ns at the fast corner and the clock skew 0.225 ns. The
project's own checks passed on the same database: the spare groups after
placement and on the final database (95 groups, 1.73% of the instances,
farthest flop 143.9 um from a group), fill (no empty site, 85,830 decap
and 73,043 filler cells) and the scan shift simulation of the final
netlist on all eight chains of 1,519 flops. Each bad case made its check
fail.

3 Open items
============

The misses below stand in the pending list with their figures.

* The pad-limited outputs mbist_done, mbist_fail and spi_miso, as in run
  03 (-3.611 ns slow, -0.938 ns typical).
* One internal setup path misses by 0.123 ns at the slow corner, which the
  flow's extraction read at +0.240 ns. Sign-off takes maximum RC as 1.12
  times the nominal rules, and the flow's 0.2 ns of setup margin did not
  cover this path.
* Metal density on Metal2 to Metal4 and the markers TM2.bR and Pad.kR, for
  which section 4 gives the changes made since.
* Mutants and the register check of the structure group, which wait for
  work on the testbench and on the RTL reading.

4 Changes after the run
=======================

Three faults that the run found were mended afterwards, and are judged
only by the flow's own checks and queries so far.

* 21 markers of TM2.bR: TopMetal2 signal wires ran beside the 10 um grid
  straps with 2.7 um of space over more than 50 um, where the rule asks
  for 5 um. Signals and clocks now route no higher than TopMetal1. The
  rebuilt layout routed with no router marker and no antenna violation, and
  its flow timing gave +0.394 ns of internal setup at the slow corner and
  +0.098 ns of hold at the fast corner.
* Metal density: Metal2 read 28.96% against a global minimum of 35%, and
  Metal2, Metal3 and Metal4 were under 25% in 12, 6 and 4 windows of
  800 um. The fill script asked each square to hold its whole pitch box,
  which the routed core rarely offers, and now asks for the square alone,
  with a 2 um pass added on Metal2 to Metal4. An own estimate on this
  run's GDS gives Metal2 34.2% overall and 20.2% in the worst window, and
  Metal3 22.6%, so the density rules will still fail. The routed core
  leaves Metal2 and Metal3 mostly as channels one square wide, and the
  next step is on the routing side.
* 9,792 markers of Pad.kR: the platform's bond pad holds TopVia2 cuts
  under its opening. The stream now leaves them out, and a query of the
  streamed GDS finds none under the 68 openings. The exit metal joins each
  bond pad to its I/O cell on every metal layer.

What was not checked: the three changes above by sign-off, which needs a
new whole run of about 1 h 40 min. The mutants and the register check were
noted and not worked on here.
