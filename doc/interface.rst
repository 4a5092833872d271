.. ===========================================================================
.. interface.rst : pins, link messages, tables and registers
.. ===========================================================================

=====================================
Esino-IOMMU interface specification
=====================================

Esino-IOMMU answers page-granular DMA requests from up to 16 bus masters.
Requests, flushes and table fills arrive on a 16-bit source-synchronous
inbound link; grants, denials, table fetches and link start-up messages
leave on a matching outbound link.  Group tables and status are reached
over SPI.  This document defines everything that can be seen at the pins
and registers, to the level needed to verify the chip from outside.

1 Pins
======

The signal pins are listed in the table below.  Every signal pin passes
through an I/O pad of the chip's ring.

.. table:: Signal pins

   ===================  ======  =====  ==========================================
   Pin                  Dir     Edge   Function
   ===================  ======  =====  ==========================================
   link_in_clk          in      north  inbound link clock, 100 MHz
   link_in_valid        in      north  inbound beat valid
   link_in_data[15:0]   in      north  inbound beat, scan inputs on bits 7:0
   link_out_clk         out     south  outbound link clock, forwarded
                                       link_in_clk
   link_out_valid       out     south  outbound beat valid
   link_out_data[15:0]  out     south  outbound beat, scan outputs on bits 7:0
   core_clk             in      west   core clock, 140 MHz
   core_rst_n           in      west   core domain reset, active low
   link_rst_n           in      west   link domain reset, active low
   spi_sck              in      west   SPI clock, at most link_in_clk / 8
   spi_cs_n             in      west   SPI chip select, active low
   spi_mosi             in      west   SPI data in
   spi_miso             out     west   SPI data out
   test_mode            in      west   selects test clocking, low in operation
   scan_en              in      west   scan shift enable
   mbist_en             in      west   selects memory BIST at core reset
                                       release
   mbist_done           out     west   memory BIST finished
   mbist_fail           out     west   memory BIST found a fault
   mon_tid, mon_temp    analog  east   monitor pads, not connected in the core
   ===================  ======  =====  ==========================================

``core_clk`` runs at 140 MHz and ``link_in_clk`` at 100 MHz.  Other
frequencies are outside this specification.

The core supply enters on six VDD and six VSS pads, the pad ring supply
on three IOVDD and three IOVSS pads.

2 Link framing
==============

Both links carry one 16-bit beat per rising edge of their clock while the
valid pin is high.  A message is a run of consecutive beats with valid
high.  Its first beat (the header) carries the message type in bits 15:14,
and the type, with the length bit of a Fill, fixes the length.  Valid may
stay high from one message into the next.  Valid low inside a message ends
it early, and the partial message is discarded by the receiver.

Inbound data and valid change between 1.0 ns and 4.5 ns after the rising
edge of ``link_in_clk`` that launches them, at the chip's pins, and are
captured by the chip on the next rising edge.  Outbound data and valid
change between 0 ns and 5.0 ns after the rising edge of ``link_out_clk``
at its pin, with a 10 pF board load, and are captured by the controller on
the next rising edge.

3 Inbound messages
==================

The inbound messages are given below.  Reserved fields are sent as zero
and ignored.

.. table:: Inbound message types

   ====  =======  =====  ===============================================
   Type  Message  Beats  Use
   ====  =======  =====  ===============================================
   00    Request  2      one DMA access to check
   01    Flush    2      invalidate cached state
   10    Start    2      opens the link after Ready
   11    Fill     6, 10  data for an earlier Fetch
   ====  =======  =====  ===============================================

3.1 Request
-----------

.. table:: Request fields

   ====  ======  ==================================================
   Beat  Bits    Field
   ====  ======  ==================================================
   0     15:14   type, 00
   0     13      write, 1 for a write access and 0 for a read
   0     12:8    tag, returned in the answer
   0     7:4     master ID
   0     3:0     page[19:16]
   1     15:0    page[15:0]
   ====  ======  ==================================================

3.2 Flush
---------

.. table:: Flush fields

   ====  ======  ==================================================
   Beat  Bits    Field
   ====  ======  ==================================================
   0     15:14   type, 01
   0     13:12   scope: 00 all, 01 group, 10 page, 11 treated as all
   0     11:7    tag, returned in the flush answer
   0     6:4     group (scopes group and page)
   0     3:0     page[19:16] (scope page)
   1     15:0    page[15:0] (scope page)
   ====  ======  ==================================================

A page flush invalidates the protection-vector line that holds the page
and the IOTLB entry of the page, both for the named group.  A group flush
invalidates every line and entry of the group, and a full flush every
line and entry.

3.3 Start
---------

.. table:: Start fields

   ====  ======  ==================================================
   Beat  Bits    Field
   ====  ======  ==================================================
   0     15:14   type, 10
   0     13:8    reserved
   0     7:0     epoch, copied from the Ready it answers
   1     15:0    reserved
   ====  ======  ==================================================

3.4 Fill
--------

.. table:: Fill header

   ====  ======  ==================================================
   Beat  Bits    Field
   ====  ======  ==================================================
   0     15:14   type, 11
   0     13      length: 0 for a line (9 data beats), 1 for a word (5)
   0     12:9    entry, copied from the Fetch
   0     8:7     fetch number, copied from the Fetch
   0     6       status: 0 data follows, 1 the memory read failed
   0     5:0     reserved
   ====  ======  ==================================================

The data beats follow the header.  A line is 144 bits, two (72,64)
codewords ``{w1, w0}``; a word is one codeword in bits 71:0 of an 80-bit
field whose bits 79:72 are zero.  Data beat k (k = 1 for the first)
carries bits 16k-1 to 16k-16 of the field.  The data beats are sent even
when the status is 1, and their contents are then ignored.

4 Outbound messages
===================

The outbound message types are listed below.  Reserved fields are sent
as zero.

.. table:: Outbound message types

   ====  =======  =====  ===============================================
   Type  Message  Beats  Use
   ====  =======  =====  ===============================================
   00    Answer   2      grant, denial or flush completion
   01    Fetch    3      read of table memory for a miss
   10    Ready    2      the chip can take requests
   11    (none)          never sent
   ====  =======  =====  ===============================================

4.1 Answer
----------

.. table:: Answer fields

   ====  ======  ==================================================
   Beat  Bits    Field
   ====  ======  ==================================================
   0     15:14   type, 00
   0     13:9    tag of the request or flush
   0     8:7     result: 00 grant, 01 denial, 10 flush done, 11 never sent
   0     6:4     denial reason (section 7), 0 otherwise
   0     3:0     physical page[19:16], 0 unless granted
   1     15:0    physical page[15:0], 0 unless granted
   ====  ======  ==================================================

4.2 Fetch
---------

.. table:: Fetch fields

   ====  ======  ==================================================
   Beat  Bits    Field
   ====  ======  ==================================================
   0     15:14   type, 01
   0     13      length: 0 for a 16-byte line, 1 for an 8-byte word
   0     12:9    entry
   0     8:7     fetch number
   0     6:0     reserved
   1     15:0    physical byte address[31:16]
   2     15:0    physical byte address[15:0]
   ====  ======  ==================================================

Each Fetch of an entry carries the number of its previous Fetch plus 1,
modulo 4.  After a core reset the first carries 1, and a link reset keeps
the count.

The controller answers each Fetch with exactly one Fill carrying the same
entry, fetch number and length, unless a Ready arrives first (section 5).
Fills may return in any order.

4.3 Ready
---------

.. table:: Ready fields

   ====  ======  ==================================================
   Beat  Bits    Field
   ====  ======  ==================================================
   0     15:14   type, 10
   0     13:8    credits, 32
   0     7:0     epoch
   1     15:0    reserved
   ====  ======  ==================================================

5 Credits and link start-up
===========================

After both domains have left reset and the arrays are initialized, the
chip sends Ready.  The epoch of a Ready is the number of Readys that the
chip has sent since power-on, this one included, modulo 256.  The first
Ready after power-on therefore carries epoch 1, and each later Ready
carries the epoch of the one before it plus 1.  A reset of either domain
alone keeps the count.  Only a reset with both reset pins low at the same
time clears it, when both are low together for at least 5 ns, and the
chip then starts as at power-on.  A shorter overlap may or may not clear
it.  The controller answers each Ready with a Start carrying
the same epoch.

The chip drops every inbound message until it receives a Start whose
epoch equals that of the last Ready it sent, and drops a Start with any
other epoch.  From a reset of either domain until the chip has sent the
next Ready, it drops every Start.  A Start that the controller has held
back, for any length of time, is therefore dropped once a later Ready has
been sent, unless 256 Readys have been sent since the one it answers.
When the controller resets both domains together, it discards every
Start that it has not yet sent and takes the next Ready as the first
after power-on.

Ready voids every Request, Flush and Fetch that the controller sent or
received before it, and every credit.  After Ready the controller must
not send a Fill for a Fetch received before that Ready, and it sends
Requests and Flushes only after the Start that answers the latest Ready
it received.

Ready grants 32 credits.  Each Request and each Flush takes one credit,
and each Answer returns one.  The controller never has more than 32
Requests and Flushes unanswered, and their tags are all different.
Fills take no credit and are always accepted.  The outbound link is
never stalled by the controller.

6 Table formats
===============

Tables lie in the controller's memory, which stores each 64-bit word with
the (72,64) code of section 6.3.  A group's base is a page number B
(physical byte address B x 4096).  Byte addresses are computed modulo
2^32.

6.1 Protection vector
---------------------

A vector group's vector holds one bit per page, 1 allowing reads and
writes and 0 denying both.  The bit of page P is bit P[6:0] of the
128-bit line at byte address B x 4096 + P[19:7] x 16.  Bits 63:0 of the
line are the data bits of codeword w0 and bits 127:64 those of w1.

6.2 Two-level page table
------------------------

The first-level word of page P is at B x 4096 + P[19:10] x 8.  Its bit 0
is valid and bits 31:12 are the page number T of the second-level table.
The second-level word is at T x 4096 + P[9:0] x 8.  Its bit 0 is valid,
bit 1 allows reads, bit 2 allows writes and bits 31:12 are the physical
page.  Bits 63:32 of both words, bits 11:1 of the first-level word and
bits 11:3 of the second-level word are reserved and ignored.

6.3 SEC-DED codes
-----------------

Every code used by the chip, the (72,64) memory code, the (45,38) IOTLB
code and the (14,9) tag code, is the same extended Hamming construction.
For k data bits, data bit d[j] takes the j-th position, counting from 1,
among the positions 1, 2, 3 and upward that are not powers of two.  Check
bit c[i], for each i with 2^i below the highest data position, is the XOR
of the data bits whose position has bit i set.  The last check bit is the
XOR of all data bits and all other check bits.  The codeword is
``{checks, data}`` with the data in the low k bits, so the (72,64)
codeword has c[6:0] in bits 70:64 and the overall parity in bit 71.

A decoder recomputes the checks.  A zero syndrome with even overall parity
is a clean word.  Odd parity is a single error at the position that the
syndrome gives, which is corrected.  A non-zero syndrome with even parity
is an uncorrectable double error, and so is odd parity with a syndrome
beyond the last position of the codeword.

7 Lookup outcomes
=================

Each Request is answered once.  The outcome is found from the master's
entry in the group table (section 9) and the group's tables.

.. table:: Answers to a Request

   ==============================================  ======  ======
   Condition                                       Result  Reason
   ==============================================  ======  ======
   master disabled                                 denial  2
   vector group, page bit 1                        grant   0
   vector group, page bit 0                        denial  0
   table group, either level invalid               denial  1
   table group, mapped, access not allowed         denial  0
   table group, mapped and allowed                 grant   0
   Fill status 1, or table data uncorrectable      denial  3
   ==============================================  ======  ======

A vector grant returns the requested page as the physical page, a table
grant the physical page of the second-level word.  Only valid
second-level words are cached, and a denial for an invalid level caches
nothing.  Fill data is corrected before use.  An uncorrectable fill word
is fetched again, at most twice for each level of a table walk, with a new
fetch number each time, and the requests waiting on it are then denied
with reason 3.  A Fill with status 1 is never fetched again, and the
requests waiting on it are denied with reason 3 at once.

8 Ordering
==========

Answers may leave in any order, but for the rules below.  A Request
that hits, with no other traffic, has the last beat of its Answer captured
at most 190 ns after its first beat is launched.

* A Flush is answered only after every Request and Flush that arrived
  before it has been answered.
* No Request that arrives after a Flush is looked up before the Flush's
  invalidation is complete, so it sees the tables as the controller left
  them when it sent the Flush.
* Requests to the same page, or to the same vector line, that miss
  together share one fetch; each is answered from the filled data.  Their
  order among themselves is free.  A Request of the same key that arrives
  up to T after the last beat of the Fill may be answered from it, or
  from its failure, and one that arrives later is looked up again.  T is
  the time until the entry is released, which is once its install has
  been written and every Request waiting on it has been answered.  Those
  Answers are written one per core cycle behind the Answers of hits, so T
  grows with the hit traffic.  With no other traffic and 32 Requests
  waiting, T is under 300 ns.
* A Request that hits a cached line or entry is answered from it without
  waiting for older Requests that missed.  These include older Requests
  to the same line or entry that are still to be answered from its fill
  after the fill has been installed.
* When one way of a set holds an uncorrectable word and another way hits,
  the Request is answered from the way that hits, and the failed word is
  left to the scrubber.  A refetch happens only when no good way hits, and
  it is installed into the way that failed.
* A line or entry is never held in two ways of one set.

9 Registers
===========

9.1 SPI frames
--------------

SPI runs in mode 0, most significant bit first.  The chip samples
``spi_mosi`` on rising ``spi_sck`` and launches each ``spi_miso`` bit
within four link clock cycles after the rising edge that sampled the
bit before it, so the controller samples ``spi_miso`` on rising edges.
``spi_sck`` runs at one eighth of the link clock at most.  A frame begins
with ``spi_cs_n`` falling.  Its first byte is the command: bit 7 is 1 for
a read and 0 for a write, and bits 6:0 are the register address.

A write frame is 6 bytes and a read frame 7, as listed below.  MISO is 0
where no content is given, and MOSI is ignored after the command of a
read and after the data of a write.

.. table:: SPI frame bytes

   ======  ====================  ======  ===================================
   Write frame                   Read frame
   ----------------------------  -------------------------------------------
   Byte    Content               Byte    Content
   ======  ====================  ======  ===================================
   0       command on MOSI       0       command on MOSI
   1..4    data[31:0] on MOSI    1       dummy byte
   5       status on MISO        2..5    data[31:0] on MISO
   \                             6       status on MISO
   ======  ====================  ======  ===================================

The status byte is 00h for success, 01h when a core register is accessed
while the core is in reset, initializing or in BIST, and 02h for an
address that holds no register.  Status 01h is also returned when the
core's answer has not arrived by the last dummy bit of a read or by bit 1
of a write's status byte, which happens only when a reset falls inside the
frame; such a write may still have taken effect.  A write takes effect at the end of its
last data byte whether or not the status byte is clocked, and a write
frame cut short before its last data byte has no effect.  A read is sent
to the register at the end of its command byte.  ID and STATUS are
sampled at the fourth rising edge of ``link_in_clk`` after the rising
``spi_sck`` of the command's last bit, or the fifth when a synchronizer
resolves late.  A read frame cut short
after its command byte therefore has the effect of a read, which in
revision 02h clears ECC_COUNT and UPSET_COUNT (section 9.3), and a read
frame cut short within its command byte has no effect.  Read data is
zero when the status is not 00h.

The target samples all three input pins through synchronizers on the
link clock, so each level must last a few link cycles.  ``spi_sck`` is
high and low for at least four link cycles each.  ``spi_mosi`` changes
only while ``spi_sck`` is low.  ``spi_cs_n`` falls at least four link
cycles before the first rising ``spi_sck``, rises at least four after the
last falling ``spi_sck``, and stays high at least four link cycles
between frames.

9.2 Register map
----------------

Registers are 32 bits wide.  ID and STATUS can always be read, and a
write to either is ignored and returns status 00h.  The others are core
registers.  An address that holds no register returns status 02h in every
core state.  The map holds for revisions 01h to 04h.  Revisions
01h and 02h differ only in the ID value and in the read clear of
ECC_COUNT and UPSET_COUNT (section 9.3).  Revision 03h has the function
of revision 02h and differs from it only in the ID value.  Revision 04h
differs from revision 03h in the ID value, in the time at which STATUS
shows BIST done (section 11) and in the least time from a link reset to
the first SPI frame (section 10).

.. table:: Register map

   =========  ==============  ====  =========================================
   Address    Name            Dir   Fields
   =========  ==============  ====  =========================================
   00h        ID              R     45534E01h in revision 01h,
                                    45534E02h in revision 02h,
                                    45534E03h in revision 03h,
                                    45534E04h in revision 04h
   01h        STATUS          R     [1:0] core state (0 reset, 1 initializing,
                                    2 BIST, 3 running), [2] link open,
                                    [3] BIST done, [4] BIST fail
   02h        SCRUB_INTERVAL  RW    [31:0] core cycles between scrub reads
   03h        ECC_COUNT       RW    [15:0] corrected, [31:16] uncorrectable
                                    codewords, saturating, cleared by any
                                    write, in revision 02h by a read, in
                                    revision 03h by a read, and in
                                    revision 04h by a read
   04h        UPSET_COUNT     RW    [15:0] core cycles in which the
                                    group-table copies disagreed,
                                    saturating, cleared by any write, in
                                    revision 02h by a read, in revision
                                    03h by a read, and in revision 04h by
                                    a read
   10h..1Fh   MASTER0..15     RW    [3] enable, [2:0] group
   20h..27h   GROUP0..7       RW    [31] table mode (1 two-level table,
                                    0 protection vector), [19:0] base page
   =========  ==============  ====  =========================================

Bits outside the listed fields read as zero, and writes to them are
ignored.

STATUS bit 2 is 1 while the chip takes Requests, Flushes and Fills.  It
is set in the ``link_in_clk`` cycle after the one that captures the last
beat of a Start with the epoch of the last Ready.  It is cleared as the
second beat of each Ready is sent, at once by a link reset, and by the
fifth rising edge of ``link_in_clk`` at or after the fall of
``core_rst_n``.  The core state, bit 2 and the reset reach STATUS through
synchronizers of their own, each of which takes two or three link
cycles, so a read across the fall of ``core_rst_n`` can see them change
in either order.  A read whose command ends two or more link cycles
after the fall returns 00h, and one that ends two or more cycles before
it returns the value before the reset (07h while running).  Between
these, the read can return 03h, as well as either of those values.

A scrub read is requested SCRUB_INTERVAL + 2 core cycles after the one
before it was granted, and waits for a free slot, so a value of 0 gives
one read every second cycle.  A write to SCRUB_INTERVAL restarts the
wait with the new value.  ECC_COUNT counts the codewords that scrub reads
find correctable or uncorrectable, up to two for a protection-vector line
or a tag word and one for an IOTLB word.  When one codeword of a line is
uncorrectable, a correctable error in the other is not counted.
Lookups correct words on the fly and do not count them, so each upset is
counted once.  A group-table upset is repaired by the vote in the cycle
after it, so a single upset adds one to UPSET_COUNT.

A core reset clears every MASTER and GROUP register, so every master is
denied.  It sets SCRUB_INTERVAL to 0020_0000h (2,097,152, derived in the
design specification, section 13) and ECC_COUNT and UPSET_COUNT to 0.  A
link reset keeps them.  After writing a GROUP register or moving a master
to another group, the controller flushes the groups concerned.

9.3 Error counters in revisions 02h and 03h
-------------------------------------------

Revision 02h (release 1.1) differs from revision 01h (release 1.0) in the
ID value and in how ECC_COUNT and UPSET_COUNT are read.  In revision 01h a
read leaves the count unchanged, so a count that arrives between a read
and the write that clears the register is lost.  In revision 02h a read
of 03h or 04h clears that register at the core clock edge at which the
core takes the read, and returns the value that the register held before
that edge.  Errors counted at that same edge are kept in the register,
which holds exactly their count after the edge.  A write still clears
the register and drops the errors counted at its edge, as in revision
01h.  Over any sequence of read frames that are clocked to their last
data bit, with no reset of either domain and no write, the values read
plus the value left in the register equal the errors counted, as long as
no field has saturated.  Revision 03h (release 1.2) reads the counters
exactly as revision 02h does.

The core takes the read about 0.1 us after the last bit of the command
byte, while the value leaves ``spi_miso`` from the third byte on, up to
3.2 us later at the slowest ``spi_sck``.  A frame can therefore clear a
count that it does not return:

* A read frame of 03h or 04h cut short after its command byte, or after
  any later byte, clears the register when the core takes the read.  The
  value is returned only in the bits of the frame that are clocked.
* A link reset inside a read frame stops the frame.  The remaining bits
  on ``spi_miso``, the status byte among them, read as zeros, so the
  frame returns status 00h with zero data or with part of the value
  followed by zeros.  If the core took the read before the reset reached
  the register bridge, the register was cleared and its value is lost.
  Otherwise the read is dropped with the bridge's queue and the count is
  kept.  The controller drives ``link_rst_n``, so it knows which read
  frames a link reset overlapped.  It must discard their data and treat
  the next value read from the same register as counting from an
  unknown start.
* A core reset inside a read frame sets both counters to zero, as every
  core reset does in both revisions.  The frame returns status 01h with
  zero data if the reset reaches the bridge before the core's answer
  does, and the value with status 00h if it reaches it after.

A read of any other register has no effect on the register in either
revision.


10 Resets
=========

Each domain has its own reset pin, asserted asynchronously and released
through a synchronizer.  The clock-crossing queues and the register
bridge are reset as a unit by either reset.  Within the other domain that
reset is applied synchronously, and the outputs of the queue or bridge to
logic that keeps running are blocked before any of their registers clear,
so a transfer completes whole or not at all.  Each reset pin must be held
low for at least 10 cycles of ``link_in_clk`` (100 ns) with both clocks
running, so that the reset also reaches the queues and the bridge on the
other clock.

* A core reset clears the core, including the group table, and every
  queued or outstanding Request and Flush.  No answer is sent for them.
* A link reset clears the link domain.  The core drops queued and
  outstanding Requests and Flushes and frees its miss entries without
  answers, and keeps the group table and the other core registers.
* After either reset the core writes every tag and IOTLB word invalid
  (256 core cycles) and then sends Ready, unless BIST was selected, in
  which case no Ready is sent until the next core reset.
* While the core is in reset, initializing or in BIST, the receiver drops
  inbound messages and core registers answer SPI with status 01h.
* After a core reset, messages already in the answer queue can still
  leave for a few cycles.  ``link_out_valid`` is low from the seventh
  rising edge of ``link_in_clk`` at or after the fall of ``core_rst_n`` at
  the latest, so at most six beats leave after the fall.  These can
  include a Ready queued before the reset, and a Start that answers it is
  dropped.  The Ready after initialization follows.  A link reset stops
  the outbound link at once and can cut a message short.
* After a link reset the receiver drops beats until it has captured
  ``link_in_valid`` low at a rising edge of ``link_in_clk`` after the
  release.  A low level during the reset does not count.  A core reset
  keeps the receiver's framing.  After either reset the receiver drops
  messages until Start.
* Both reset pins low together for at least 5 ns also clear the count of
  Readys that gives the epoch (section 5).  A shorter overlap may or may
  not clear it.
* The SPI target ignores ``spi_sck`` until it has seen ``spi_cs_n`` high.
  Its pin synchronizers are not reset, so ``spi_cs_n`` held high through
  a link reset is seen as soon as the target's own reset ends.  That
  reset ends two or three link cycles after ``link_rst_n`` rises, so
  ``spi_cs_n`` must stay high for at least three link cycles (30 ns)
  after the rise.  A frame that starts earlier can be ignored whole, and
  its ``spi_miso`` then reads as status 00h with zero data.

11 Test modes
=============

With ``test_mode`` high every register is clocked by ``core_clk``, and
the reset pins act on the registers directly, without their
synchronizers.  ``scan_en`` then shifts eight chains, whose lengths are
within 5% of each other, at 20 MHz from ``link_in_data[7:0]`` to
``link_out_data[7:0]``.

Memory BIST runs when ``mbist_en`` is high as ``core_rst_n`` is released.
Every macro is tested at the core clock, ``mbist_done`` rises at the end
and ``mbist_fail`` then shows the result.  Both outputs change on one core
clock edge and then hold until the next core reset, so they are read as
levels, with ``mbist_fail`` taken 15 ns or more after ``mbist_done`` is
seen high.  Their output timing is given two core cycles for this reason.
BIST ends only with another core reset.

STATUS bits 3 and 4 show the same result in the link domain.  From
revision 04h on, bit 3 (BIST done) is set in the link domain from a copy
of done taken three core cycles after ``mbist_done`` rises, so a STATUS
read that shows BIST done also shows BIST fail when the test failed.  In
revisions 01h to 03h both bits crossed from the same core edge on
separate synchronizers, and a read in one link cycle around the rise of
done could show done without fail.
