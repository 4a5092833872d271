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

The pads are spread evenly along each side in the order listed below. The
north and south sides are counted from their west end, and the west and
east sides from their south end. Each pad instance in
``rtl/esino_iommu.sv`` is named ``u_pad_`` with the side letter and the
pin name, the bit index after an underscore (``u_pad_n_link_in_data_7``),
and a supply pad carries its supply name and a number
(``u_pad_s_iovdd_1``). The order is the one that the pad placement script
sets, and the pad order view of the hand-off is written from the placed
layout (section 8).

.. table:: Pad order

   ========= ========================== ========================== =====================
   Position  North (22)                 South (24)                 West (16)
   ========= ========================== ========================== =====================
   1         IOVDD                      IOVDD                      VSS
   2         VSS                        IOVSS                      VDD
   3         link_in_data[0]            VSS                        mbist_done
   4         link_in_data[1]            link_out_data[0]           mbist_en
   5         link_in_data[2]            link_out_data[1]           mbist_fail
   6         link_in_data[3]            link_out_data[2]           scan_en
   7         link_in_data[4]            link_out_data[3]           test_mode
   8         link_in_data[5]            link_out_data[4]           core_clk
   9         link_in_data[6]            link_out_data[5]           core_rst_n
   10        link_in_data[7]            link_out_data[6]           link_rst_n
   11        link_in_clk                link_out_data[7]           spi_cs_n
   12        link_in_valid              link_out_clk               spi_miso
   13        link_in_data[8]            link_out_valid             spi_mosi
   14        link_in_data[9]            link_out_data[8]           spi_sck
   15        link_in_data[10]           link_out_data[9]           VDD
   16        link_in_data[11]           link_out_data[10]          VSS
   17        link_in_data[12]           link_out_data[11]
   18        link_in_data[13]           link_out_data[12]
   19        link_in_data[14]           link_out_data[13]
   20        link_in_data[15]           link_out_data[14]
   21        VDD                        link_out_data[15]
   22        IOVSS                      VDD
   23                                   IOVSS
   24                                   IOVDD
   ========= ========================== ========================== =====================

The east side holds, from its south end, VSS, VDD, VSS, VDD, ``mon_temp``
and ``mon_tid``, so the two monitor pads stand beside the keep-out.

Each link clock pad sits in the middle of its data pads. The south side
carries two pairs of ring supply pads, one pair at each end, because its
18 outputs switch together into 10 pF each.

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
``doc/interface.rst`` section 9.

4 Monitor pads and keep-out
===========================

The two east pads ``mon_tid`` and ``mon_temp`` are analog pads for the
total-dose and temperature monitor. Each is a ``sg13g2_IOPadAnalog`` pad
whose core side is left open. The
monitor is placed after hand-off in the 250 x 250 um keep-out at the
north-east corner of the core, next to these pads. The keep-out contains
no cells, macros, supply straps or signal wires of the chip, so the
monitor brings its own supply connection and its wires to the two pads.

5 Reset and start-up
====================

The chip starts as below.

#. Power VDD and IOVDD, start ``core_clk`` and ``link_in_clk``, and hold
   ``core_rst_n`` and ``link_rst_n`` low, with ``test_mode``, ``scan_en``
   and ``mbist_en`` low and ``spi_cs_n`` high.
#. Keep both resets low for at least 10 cycles of ``link_in_clk`` (100 ns)
   with both clocks running, so that each reset also reaches the queues on
   the other clock.
#. Release the resets in either order.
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

In scan, ``test_mode`` is held high, which clocks every flop from
``core_clk`` and lets the reset pads act on the flops directly. With
``scan_en`` high, eight chains shift at 20 MHz from ``link_in_data[7:0]``
to ``link_out_data[7:0]``. In run 03 seven chains hold 1,519 flops and
one holds 1,518 (specification, section 9.2). ``link_in_clk`` is not used in
scan. The capture cycle is run at the shift rate, and no at-speed scan
capture is constrained.

``scan_en`` is held constant in every mode that sign-off times, so its
buffer tree is timed on its own, at the slow corner with the routed
wires. In run 12 it reaches the last of its 12,256 scan enable pins
8.39 ns after the pad and its slowest edge there takes 1.45 ns. With
the flops' setup time of 0.40 ns, the setup uncertainty of 0.2 ns and the
2.16 ns by which the clock tree delays the capturing edge, ``scan_en``
must settle 6.8 ns before the ``core_clk`` edge at the pads, and the
tester should allow 10 ns. At the 20 MHz shift rate
this is met by changing ``scan_en`` one shift period (50 ns) ahead of the
first shift edge and of the capture edge.

Memory BIST runs when ``mbist_en`` is high as ``core_rst_n`` is released.
The core first initializes its arrays in 256 core cycles, which needs
``link_rst_n`` high. All eleven macros are then tested in parallel at the
core clock by a March C- test of 2,564 core cycles. ``mbist_done`` then
rises and ``mbist_fail`` shows the result, which is also in STATUS. During
BIST the receiver drops inbound messages and core registers answer SPI
with status 01h. BIST ends only with another core reset, with
``mbist_en`` low.

7 Supply current
================

BIST accesses all eleven macros in every cycle and draws the largest core
current of any mode. The IR-drop budget is set at 1.25 times this load.
The figures are given by the sign-off power and IR checks, recorded in
``runs/``.

8 Hand-off views
================

``make handoff`` builds the views below from a clean checkout into
``build/esino_iommu/handoff/``. None is committed to the repository.

.. table:: Hand-off views

   ============== ===========================================================
   View           Contents
   ============== ===========================================================
   GDS            the filled layout with pad ring, seal ring, spare cells,
                  decap and filler
   LEF            an abstract of the die: outline, pad pins and a blockage
                  over every layer in use, for the package and board
   Liberty        a timing model of the chip at its pins in functional
                  mode, one per corner (slow, typical and fast), each
                  written with only that corner's views and its RC
                  corner's parasitics loaded, and without the board's
                  driving cell
   Netlist        the routed Verilog netlist with pads, and a copy with
                  supply pins
   SPEF           extracted parasitics at the nominal rules, and with 1.12
                  and 0.88 times their capacitance for the maximum and
                  minimum RC corners, as sign-off takes them; these are the
                  files that the final stage timed
   SDC            the constraints of each mode, ``func``, ``scan_shift`` and
                  ``mbist``
   Pad order      every pad with its side, position, instance, cell and
                  net, as a CSV file
   Register map   ``doc/interface.rst`` section 9
   ============== ===========================================================
