.. ===========================================================================
.. integration.rst : notes for placing the chip on a board
.. ===========================================================================

==============================
Esino-IOMMU integration notes
==============================

Esino-IOMMU is a flat chip on IHP SG13G2 with a ring of 68 pads and
four corner cells. The die is 2,991.36 x 2,445.66 um, fixed at RTL
freeze and built in run 03 (``doc/specification.rst`` section 10.1). It connects to the board's
system controller through an inbound and an outbound 16-bit
source-synchronous link and an SPI port, and it needs a 140 MHz core clock.
Messages, registers and reset behaviour are defined in
``doc/interface.rst``. This document gives what the board and the chip's
integration need beyond that. A figure here is a plan figure unless it
names its run, and the measured ones are in ``runs/``.

1 Pads
======

1.1 Pads by side
----------------

The pads are spread evenly along each side in the order given in the
specification (section 10.9). The north and south sides are counted from
their west end, and the west and east sides from their south end. Each pad
instance in ``rtl/esino_iommu.sv`` is named ``u_pad_`` with the side letter
and the pin name, the bit index after an underscore
(``u_pad_n_link_in_data_7``), and a supply pad carries its supply name and a
number (``u_pad_s_iovdd_1``). The order is the one that the pad placement
script sets, and the pad order view of the hand-off is written from the
placed layout (section 8).

Every pad is listed below with its side, its position on that side, its
cell and the centre of the pad cell in um from the lower-left corner of the
die, as the pad order view of release 2.0 gives them (layout of run 39).
Section 12 gives the move of each pad from the die of releases 1.0 to
1.2, whose table stands in ``doc/pads_r12_generated.rst``.

.. include:: pads_generated.rst

The two monitor pads stand at the north end of the east side, beside the
keep-out. Each link clock pad sits in the middle of its data pads. The
south side carries two pairs of ring supply pads, one pair at each end,
because its 18 outputs switch together into 10 pF each.

1.2 Supplies
------------

The core supply VDD is 1.2 V nominal, and the chip is timed from 1.08 V to
1.32 V. It enters on six VDD and six VSS pads, which feed one core ring.
The pad ring supply IOVDD is 3.3 V nominal, the pad library's
characterization point, and enters on three IOVDD and three IOVSS pads.
Every VDD and VSS pad must be connected, because the IR-drop budget of the
core is met only with all twelve (``doc/specification.rst`` section 10.6).

2 Links
=======

2.1 Timing at the pins
----------------------

Both links are timed at the chip's pins against their own clock. The
windows are listed below.

.. table:: Link timing at the pins

   ================================ ============== ==========================
   Signals                          Clock          Window after rising edge
   ================================ ============== ==========================
   link_in_data, link_in_valid      link_in_clk    change from 1.0 ns to
                                                   4.5 ns, captured at the
                                                   next rising edge
   link_out_data, link_out_valid    link_out_clk   change from 0 ns to 5.0 ns
                                                   into 10 pF, captured by the
                                                   controller at the next
                                                   rising edge
   ================================ ============== ==========================

``link_in_clk`` runs at 100 MHz. ``link_out_clk`` is the same clock
forwarded through the chip, so it has no fixed phase to ``link_in_clk`` at
the board. The board routes each link's data and valid traces with its
clock trace matched in length, because the windows hold at the pins only.
The outbound window is met into 10 pF per pin, trace and receiver
together. Every output, ``link_out_clk`` included, uses the kit's 30 mA
output pad.

The slack at the pins in the functional mode, worst over the pins of each
group, is listed below from sign-off's flat timing of run 14 with the
routed parasitics of each corner. Setup slack is how much later than the
window an input may change, or how much earlier an output changes than
the window's end. Hold slack is how much earlier than the window an input
may change, or how much later an output changes than the window's start.

.. table:: Link slack at the pins, run 14

   ================ ====== ======== ========= ========
   Pins             Check  Slow     Typical   Fast
   ================ ====== ======== ========= ========
   link_in_data     setup  2.958 ns 3.826 ns  4.296 ns
   link_in_data     hold   0.708 ns 0.770 ns  0.832 ns
   link_in_valid    setup  4.066 ns 4.493 ns  4.739 ns
   link_in_valid    hold   0.804 ns 0.860 ns  0.913 ns
   link_out_data    setup  1.371 ns 2.627 ns  3.315 ns
   link_out_data    hold   1.581 ns 0.763 ns  0.344 ns
   link_out_valid   setup  1.430 ns 2.660 ns  3.333 ns
   link_out_valid   hold   1.706 ns 0.837 ns  0.391 ns
   ================ ====== ======== ========= ========

The slow corner is 1.08 V and 125 C, the typical 1.2 V and 25 C and the
fast 1.32 V and -40 C (the macros' -55 C model at the fast corner).

2.2 Link start-up
-----------------

The chip sends Ready after each reset, and the controller must answer with
Start, echoing Ready's epoch, before it sends any Request or Flush. Fills
are always accepted and the outbound link is never stalled, so the
controller must take every outbound beat at the link rate. The rules are
in ``doc/interface.rst`` section 5.

3 SPI
=====

SPI runs in mode 0, most significant bit first, at up to one eighth of the
link clock (12.5 MHz). The SPI target samples ``spi_sck`` on the link
clock, so ``link_in_clk`` must run for SPI to work, and a link reset ends
any frame in progress. Frames, status bytes and the register map are in
``doc/interface.rst`` section 9. ID reads 45534E01h in release 1.0 and
45534E02h in release 1.1. In release 1.1 a read of ECC_COUNT or
UPSET_COUNT also clears it, at the edge at which the core takes the
read, so software reads each counter once and adds the values; a link
reset during such a read loses the count (interface, section 9.3).

4 Monitor pads and keep-out
===========================

The two east pads ``mon_tid`` and ``mon_temp`` are analog pads for the
total-dose and temperature monitor. Each is a ``sg13g2_IOPadAnalog`` pad
whose core side is left open. The
monitor is placed after hand-off in the 250 x 250 um keep-out at the
north-east corner of the core, next to these pads. The keep-out contains
no cells, macros, supply straps or signal wires of the chip, so the
monitor brings its own supply connection and its wires to the two pads.

The keep-out spans x = 2,341.04 to 2,591.04 um and y = 1,794.98 to
2,044.98 um from the lower-left corner of the die. It is a routing
blockage on Metal1 to TopMetal2 in the final DEF, and the LEF abstract
leaves it open on every layer (section 8). ``mon_temp`` is centred at
(2,761.00, 1,674.00) um and ``mon_tid`` at (2,761.00, 1,975.00) um, so the
monitor's wires pass under the core ring, which lies on TopMetal1 and
TopMetal2 between the keep-out and the east pads.

5 Reset and start-up
====================

The chip starts as below.

#. Power VDD and IOVDD, start ``core_clk`` and ``link_in_clk``, and hold
   ``core_rst_n`` and ``link_rst_n`` low, with ``test_mode``, ``scan_en``
   and ``mbist_en`` low and ``spi_cs_n`` high.
#. Keep both resets low for at least 10 cycles of ``link_in_clk`` (100 ns)
   with both clocks running, so that each reset also reaches the queues on
   the other clock.
#. Release the resets in either order. Keep ``spi_cs_n`` high for at
   least three link cycles (30 ns) after ``link_rst_n`` rises.
#. Wait for Ready on the outbound link. The core first writes every tag
   and IOTLB word invalid, which takes 256 core cycles after both resets
   have been released and synchronized.
#. Send Start with the epoch of that Ready.
#. Over SPI, read STATUS until the core state is 3 (running), then write
   the GROUP registers and then the MASTER registers. Every master is
   denied with reason 2 until its MASTER register enables it.
#. Send Requests.

A later reset of one domain alone repeats the sequence from step 2. A
link reset keeps the MASTER, GROUP and other core registers, and a core
reset clears them, so they must be written again. Requests that were
unanswered at a reset are never answered, and the controller sends them
again after Start where it still needs them.

6 Test modes
============

6.1 Scan
--------

In scan, ``test_mode`` is held high, which clocks every flop from
``core_clk`` and lets the reset pads act on the flops directly.
``link_in_clk`` is not used. Eight chains of 1,519 flops each (run 14)
shift from ``link_in_data[7:0]`` to ``link_out_data[7:0]``, chain i from
bit i to bit i. The capture cycle is run at the shift rate, and no
at-speed capture is constrained. A pattern is applied as follows.

#. Hold ``test_mode`` high, ``mbist_en`` low, ``spi_cs_n`` high and both
   resets high, and run ``core_clk`` at 20 MHz or slower.
#. Raise ``scan_en`` at least 10 ns before the first shift edge of
   ``core_clk``.
#. Shift 1,519 cycles. Inputs are sampled on the rising edge and the
   outputs change after it.
#. Lower ``scan_en`` at least 10 ns before the capture edge, give one
   capture edge, and raise ``scan_en`` again at least 10 ns before the
   next shift edge.

``scan_en`` is held constant in every mode that sign-off times, so its
buffer tree is timed on its own, at the slow corner with the routed
wires. In run 14 it reaches the last of its 12,256 scan enable pins
8.39 ns after the pad and its slowest edge there takes 1.45 ns. With
the flops' setup time of 0.40 ns, the setup uncertainty of 0.2 ns and the
2.16 ns by which the clock tree delays the capturing edge, ``scan_en``
must settle 6.8 ns before the ``core_clk`` edge at the pads, and the
tester should allow 10 ns. At the 20 MHz shift rate
this is met by changing ``scan_en`` one shift period (50 ns) ahead of the
first shift edge and of the capture edge.

6.2 Memory BIST
---------------

Memory BIST tests all eleven macros in parallel at the core clock with a
March C- test of 2,564 core cycles. It runs as follows.

#. Hold ``core_rst_n`` low, ``mbist_en`` high, ``test_mode`` and
   ``scan_en`` low and ``link_rst_n`` high, with ``core_clk`` running at
   up to 140 MHz. ``link_in_clk`` must run for the reset of the queues
   and for SPI.
#. Release ``core_rst_n`` and keep ``mbist_en`` high. The core first
   initializes its arrays in 256 core cycles and then runs the test.
#. Wait for ``mbist_done`` to rise. In the testbench run ``mbist`` of
   run 14 it rose 20.23 us after the release of ``core_rst_n``, about
   2,830 core cycles of 7.142 ns. The cycles beyond the 256 and the
   2,564 are those of the reset synchronizer and the start of the test.
#. Read ``mbist_fail`` 15 ns or more after ``mbist_done`` is seen high.
   High means a fault in at least one macro. Both pins then hold until
   the next core reset, and STATUS bits 3 and 4 give the same result
   over SPI.
#. End BIST with another core reset, with ``mbist_en`` low.

During BIST the receiver drops inbound messages and core registers
answer SPI with status 01h.

7 Supply current
================

The sign-off power analysis of run 14 takes its activity from the
testbench run ``mbist``, whose BIST accesses all eleven macros in every
cycle and draws the largest core current of any mode. It covers
56.46 us of that run at the typical corner (1.2 V, 25 C) and gives the
figures below.

.. table:: Power at the BIST load, run 14

   ========================= ==========
   Part                      Power (mW)
   ========================= ==========
   Registers                 42.55
   Pad cells                 32.28
   SRAM macros               28.79
   Clock trees               18.80
   Logic                     2.79
   Total                     125.21
   ========================= ==========

The macro figure rests on the macros' Liberty power tables and the
activity of their behavioural models, so it is an estimate. Glitch power
is left out, because the activity comes from a simulation without cell
delays. Leakage is 0.08 mW of the total.

The static IR drop at this load is 0.364% (4.37 mV) on VDD and 0.335%
(4.03 mV) on VSS, against the limit of 1.6% per rail, with the core fed
at the 17 VDD and 16 VSS points where the core ring meets the six VDD
and six VSS pads (run 14). The pads' own current is left out of the drop
analysis, and IOVDD and IOVSS feed no core cell. The core draws about
77 mA at 1.2 V without the pad cells (92.9 mW), about 13 mA a pad pair
on average. The split between the pads was not analysed, so every pad
must be bonded (section 1.2).

8 Hand-off views
================

``make handoff`` writes the views below into
``build/esino_iommu/handoff/`` from the final database of the same build,
after sign-off has passed that build. None is committed to the
repository. Each view is checked against what sign-off judged by the
make target named in the table, and ``make release`` runs every one of
these checks. Each check written for the hand-off also runs on a damaged
copy of its view, which it must fail. The results are those of the
release run 14.

.. table:: Hand-off views and their checks

   ============== ======================================= =========================================
   View           Made by                                 Check and result, run 14
   ============== ======================================= =========================================
   GDS            the GDS step: streamed DEF, seal ring   ``check-gds``: the file's SHA-256 is the
   (``.gds``,     and metal fill, copied unchanged; the   one sign-off recorded for the GDS that
   ``.sha256``)   checksum is written only by the check   DRC and LVS passed, in a run whose
                                                          verdict is PASS on the same DEF
   LEF            the abstract of the final database,     ``check-lef``: size equal to the DEF's
                  with every layer in use blocked over    die, 50 signal pins equal in layer,
                  the die except the keep-out             position and side (north 18, east 2,
                                                          south 18, west 12, all TopMetal2),
                                                          supply pins equal to the special nets,
                                                          every DEF shape on 13 layers under a
                                                          blockage, the keep-out open on all 7
                                                          metals
   Liberty        one timing model per corner (slow,      ``check-liberty``: 84 port checks per
   (3 files)      typical, fast), each in a session with  corner against sign-off's flat timing,
                  only that corner's views and RC         every difference within 10 ps or with
                  corner loaded, functional               its cause (section 8.1)
                  constraints without the board's
                  driving cell
   SPEF           the final stage's extraction at         ``timing-correlation``: the final stage
   (3 files)      nominal, maximum (1.12 C) and minimum   timed these files and reads all 12
                  (0.88 C) RC                             worst slacks of sign-off within 0.6 ps
   Netlists       the routed netlist without and with     ``check-netlist``: the same
   (2 files)      supply pins, with cells that have no    connectivity as the two netlists that
                  signal pin left out, as LVS compares    sign-off wrote and LVS compared
                  them                                    (57,245 instances of 62 cells)
   SDC            each mode's constraints as the timer    ``check-sdc``: the same commands and
   (3 files)      reads them, with a ``set_units`` line   values as sign-off read for the mode
                                                          (func 12,492, scan_shift 148, mbist
                                                          12,491), and read back without warning
   Pad order      every pad with side, position,          ``check-pads``: the specification's pad
   (CSV)          instance, cell, net and centre, from    order (section 10.9), pads per side,
                  the placed layout                       pitch, and each pad within 1 um of its
                                                          slot
   Register map   the SPI registers as the RTL decodes    ``check-registers``: 29 registers equal
   (CSV)          them                                    in address, name, access and reset value
                                                          to ``doc/interface.rst`` section 9.2
   ============== ======================================= =========================================

8.1 Timing model against flat timing
------------------------------------

Each corner's model is timed alone, as the only cell of a wrapper, with
the port constraints of the functional mode, and each port's slack is set
against sign-off's flat timing of the same layout at that corner. The
largest differences are given below, in ps, positive where the model is
optimistic.

.. table:: Model minus flat timing, run 14

   ====================================== ============== ============== ==============
   Ports and check                        Slow           Typical        Fast
   ====================================== ============== ============== ==============
   link_in_data, link_in_valid, setup     -1.2 to +0.4   -5.8 to -4.9   -0.3 to +0.3
   link_in_data, link_in_valid, hold      +8.4 to +9.7   +3.8 to +4.5   +1.3 to +1.8
   link_out_data, link_out_valid          -164 to -73    -98 to -44     -67 to -28
   link_out_clk, late latency             +7.6           +4.1           +1.0
   spi_sck, spi_cs_n, spi_mosi, setup     -0.2 to +0.1   -5.7 to -5.3   -0.5 to -0.0
   spi_miso, setup                        +7.3           +3.6           +1.1
   core_rst_n, link_rst_n, setup          -2.0 to -0.1   -2.9 to -0.3   -4.2 to 0.0
   mbist_en                               -0.7 to +0.5   -4.9 to -0.3   -0.3 to +0.2
   mbist_done, mbist_fail                 -52.4 to -3.1  -1.7 to +0.4   -23.7 to +0.3
   ====================================== ============== ============== ==============

The differences have these causes, each found by timing both sides again
with one effect removed.

* The model holds no clock reconvergence pessimism removal inside the
  chip, so the outbound link is 68 to 160 ps pessimistic at the slow
  corner, 27 to 58 ps at the fast corner.
* The model writer's own timer computes some slews differently from
  sign-off's timer. At the link clock mux it finds a 79 ps slew where
  sign-off finds 94 ps, which makes the slow model's inbound hold up to
  9.7 ps optimistic. The same cause gives the forwarded clock's late
  latency (+7.6 ps), ``spi_miso`` (+7.3 ps) and the pessimism on
  ``mbist_fail`` and ``mbist_done``.
* The board's driving cell is left out of the model, which moves inputs
  and the clock input slew by up to 6 ps.
* The slow model's late output arcs stand 5.4 ps above the writer's own
  timing at every load. Its cause was not found.

The SPI and reset pins are bounded inside the chip by a maximum delay that
ignores clock latency. The model writer leaves such bounds out and
subtracts the capturing stage's clock latency from those pins' setup
arcs, which made them 0.6 to 1.9 ns optimistic, so the hand-off step adds
the latency back to each row of those tables. A top level that uses the
models should keep 10 ps of margin on the inbound hold and on
``spi_miso``, and it can rely on the outbound link being pessimistic.

9 Known limits
==============

The chip and its release have the limits below. Each is also listed with
its figure in the release notes.

* The outbound link is never stalled, so the controller must take every
  beat at the link rate. Requests that were unanswered at a reset are
  never answered.
* SPI works only while ``link_in_clk`` runs, at up to 12.5 MHz, and a
  link reset ends any frame in progress.
* Scan shifts at 20 MHz, and no at-speed capture is constrained. Chain 1
  passes from the link clock tree to the core clock tree without a lockup
  latch, so its hold margin rests on the tree arrivals that sign-off timed.
* BIST uses solid backgrounds only and tests the macros alone. The
  logic is covered by scan.
* The throughput of 2.0 link cycles a request and the power of the BIST
  load rest on behavioural SRAM models, and are estimates.
* The static IR drop was analysed with ideal supplies at the pads'
  connection points. The package, bond wires and the drop on each pad
  were not analysed, nor was dynamic drop.
* No crosstalk analysis was run. Metal fill lies only in the GDS, and its
  timing cost was bounded from above with the fill on the ground net
  (0.108 ns of setup at most, run 13).
* The monitor is not part of this release. Its keep-out holds no cell,
  strap or wire of the chip, and the two monitor pads' core sides are open.

10 Release 1.1
==============

Release 1.1 has the pads, pins, outline, keep-out, placement, clock
trees and supply grid of release 1.0, so the pad table, pin timing,
supply and test procedures above apply to it unchanged. Only Metal1 to
Metal5 and Via1 to Via4 differ (release notes of release 1.1). ``make
release-1.1`` builds it from commit 352299d in ``build/earlier`` and
writes its hand-off views, the same set as in section 8, into
``build/earlier/build/esino_iommu_eco/handoff/`` from the changed
database, and checks each against the sign-off of release 1.1 as section
8 describes.
The register map view gives revision 02h and ID 45534E02h. In run 21 every hand-off check passed: the GDS
checksum equals sign-off's (217,505,134 bytes), the LEF has 50 pins, the
Liberty views gave 84 checks per corner with none failed, the netlist has
57,245 instances of 62 cells, the same as release 1.0, the SDC holds three
modes (func 12,492, scan_shift 148 and mbist 12,491 commands), the pad
order has 68 pads, the register map 29 registers at revision 02h, and the
12 SPEF slacks agree with sign-off's within 0.5 ps.

11 Release 1.2
==============

Release 1.2 is a new layout of the release 1.1 function with the pads,
pins, outline, keep-out, macro placement and supply grid of release 1.0,
so the pad table, pin timing budgets, supply and test procedures above
apply to it. Its ID is 45534E03h. ``make release`` writes its hand-off
views, the set of section 8, into ``build/esino_iommu_r12/handoff/``.

Release 1.2 holds every edge inside the chip to the limits below, but
those of the two monitor pads, and its constraints and timing models
carry them to the integrator's timer.

.. table:: Transition and fanout limits by pin

   ===============================  ==========  ==============================
   Pins                             Limit       Where it is stated
   ===============================  ==========  ==============================
   Every pin of the design          1.0 ns      ``set_max_transition`` on the
                                                design in each mode's SDC
   Pins on clock paths              0.6 ns      ``set_max_transition
                                                -clock_path`` on each clock
   Every net                        fanout 8    ``set_max_fanout`` on the
                                                design
   Timing model input pins          0.667 ns    ``max_transition`` of each
                                                pin in the Liberty views
   Timing model output pins         1.0 ns      as above
   Output pads' outside pins and    pad's own   the pad's delay tables, up to
   ports (21) at 10 pF              tables      about 2.5 ns at the slow
                                                corner
   Monitor pads' pad pins and       1.0 ns,     missed: 200 ns and 150 ns;
   ports (4)                        missed      the arc is out of timing
   ===============================  ==========  ==============================

The timer applies the design's 1.0 ns to every pin it times, the 21
output pads' outside pins and their ports included. At the 10 pF board
load these switch in about 2.5 ns at the slow corner, inside the pads'
delay tables, and no form of the constraints can exempt them, since the
timer takes the tightest of the design, port, clock and library limits.
An integrator's timer reading the hand-off constraints will therefore
list exactly these 42 pins over the limit, and each hand-off SDC says so
in its header. Sign-off holds them to the pads' tables. The board's
driver at the clock pads, ``sg13g2_buf_4`` in the constraints, gives a
0.53 ns edge at the slow corner, under the 0.6 ns clock limit.

The monitor pads miss the design's limit. The kit's tables give the
analog pad's pad-to-pad arc, which stands for its resistor, a 200 ns
edge at any load and corner: timed, the pad pins switch in 200 ns and
the ports ``mon_temp`` and ``mon_tid`` in 150 ns, in every mode at every
corner (run 65). The constraints, the hand-off constraints among them,
take that arc out of timing (``set_disable_timing``), since the monitor
pins join nothing in the core, so an integrator's timer reading them
judges these four pins no more than sign-off does; each hand-off SDC
says so in its header (README, Known issues).


11.1 Timing models of release 1.2
---------------------------------

The timing models of release 1.2 are written as in section 8, with one
step more. The model writer's late clock-to-output arcs stood up to
13.4 ps above the writer's own timing of the same paths at the same
clock slew and load, without derates, on ``link_out_data[8]`` to
``link_out_data[15]`` and ``link_out_valid`` at the slow corner (run 30);
release 1.0's slow model had the same kind of offset at 5.4 ps
(section 8.1). The hand-off step therefore times every table point of
the arcs from ``core_clk`` and ``link_in_clk`` to the data outputs again
after the model is written, without derates: the late groups take the
latest arrival at the port, the early groups the earliest. The forwarded
clock's latency arc keeps the writer's values. On the release 1.2
database this moved 80 tables by up to 13.4 ps at the slow corner,
4.0 ps at typical and 2.2 ps at fast, and the model check passed at every
corner (runs 30 and 32). The largest optimism left is 8.7 ps on
``spi_miso`` setup at the slow corner, where the model equals the
writer's timing and sign-off's timer reads the path that much later, so
the 10 ps margin of section 8.1 still stands.

Every input pin of the models carries 0.667 ns, two thirds of the
design's 1.0 ns: the writer gives each input two thirds of the tightest
limit that reaches it (with the limits taken out of the constraints it
wrote 2.333 ns, two thirds of the input pad's own 3.5 ns; run 30). The
output pins carry 1.0 ns. An integrator's timer reading the models
therefore holds the chip's inputs to 0.667 ns, tighter than the
constraints ask.

12 Release 2.0, the compact die
===============================

Release 2.0 is the release 1.2 function, ID 45534E03h included, on a
die of 2,700.96 x 2,226.42 um (6.013 mm2) in place of
2,991.36 x 2,445.66 um (7.316 mm2), 18% less silicon. Software cannot
tell the two dies apart: the register map, the ID, the pins, their
functions and timing budgets, the supplies, the test modes and
procedures, and the limits of section 11 are those of release 1.2. What
changes for a board or package is the die size and the position of every
pad; what changes inside is the layout (specification, section 18).

The pads keep their order and sides. Each side's pads stand at an even
pitch between the corner cells, which end 320 um from each die corner,
as before: 93.680 um on the north side (106.880 before), 85.873 um on
the south (97.973), 99.151 um on the west (112.854) and 264.403 um on
the east (300.943). The pad ring stands 140 um inside the die edge, the
core supply ring 80 um outside the core, and the 250 x 250 um keep-out
for the monitor at the core's north-east corner, now at x 2,050.64 to
2,300.64 um and y 1,575.74 to 1,825.74 um. The monitor pads are the two
northern pads of the east side, as before.

Every pad moves: the north pads by 219 um and the east pads by 291 um
across their sides, since the die is smaller, and every pad along its
side by the change of its slot, from 6 to 284 um. The table below,
generated from the pad tables of both dies (``make pad-moves``), gives
each pad's centre on both dies in um from the lower-left die corner and
its move along and across its side.

.. include:: pads_moved_generated.rst

``make release`` writes the hand-off views of the compact die, the set
of section 8, into ``build/esino_iommu_c/handoff/``; its LEF abstract has
the compact die's pin positions and its timing models, constraints and
register map follow release 1.2's. The release run of release 2.0 from a
clean clone (run 50) wrote every view and passed every check against
sign-off: the timing models of the three corners carried 84 port checks
each with none failed, and every pin's transition limit lies between
0.667 and 1.0 ns, as in release 1.2 (section 11.1).

13 Release 2.1
==============

Release 2.1 is release 2.0 with two changes that software can see: STATUS
shows BIST done only when it can also show the result, and an SPI frame
that starts 30 ns or more after the rise of ``link_rst_n`` is taken. The
pins, their
functions and timing budgets, the die, the pad positions, the supplies,
the test procedures and the limits of section 11 are those of release
2.0. The layout is release 2.0's with a metal-only change (specification,
section 19).

What software sees differently is listed below.

.. table:: Release 2.1 against release 2.0 at the registers

   ======================= ================================ ================================
   Item                    Release 2.0 (revision 03h)       Release 2.1 (revision 04h)
   ======================= ================================ ================================
   ID                      45534E03h                        45534E04h
   STATUS bit 3, BIST done set in the link domain from the  set from a copy of done taken
                           core's done at the edge that     three core cycles (21.4 ns)
                           sets fail                        after ``mbist_done`` rises
   STATUS after BIST on a  one read in one link cycle       every read that shows done
   failing array           around the rise of done can      shows fail (1Ah in state 2)
                           show done without fail (0Ah)
   SPI frame after a link  ignored when ``spi_cs_n`` falls  taken when ``spi_cs_n`` falls
   reset                   within about 40 ns after the     30 ns or more after the rise
                           rise of ``link_rst_n``, and      (interface, section 10)
                           read as status 00h with zero
                           data
   ======================= ================================ ================================

Software for release 2.0 parts that judges BIST from STATUS must read
STATUS once more after the first read that shows done, and take the
result from that second read. With release 2.1 the first read that shows
done is final. The ``mbist_done`` and ``mbist_fail`` pins are unchanged in
every release. Software for release 2.0 parts keeps ``spi_cs_n`` high for
at least five link cycles (50 ns) after each release of ``link_rst_n``,
above the latest ignored frame that the bench found on release 2.0
(36 ns, run 61).

Two rules that hold for every release are now stated as figures. Both
reset pins must be low together for at least 5 ns to clear the count of
Readys (interface, section 10); a shorter overlap may or may not clear
it. A STATUS read whose command ends within one link cycle of the fall
of ``core_rst_n`` can read 00h, 03h or 07h, since each synchronizer can
take one edge more than another (interface, section 9.2).
