.. ===========================================================================
.. specification.rst : design, floorplan and clocking of the chip
.. ===========================================================================

================================
Esino-IOMMU design specification
================================

1 Overview
==========

Esino-IOMMU checks every DMA access of up to 16 bus masters on a
spacecraft controller board. It is one flat chip on IHP SG13G2 with a
68-pad ring, a core clock of 140 MHz and a forwarded link clock of
100 MHz. Requests arrive on a 16-bit source-synchronous link on the north
edge, and answers leave on a matching link on the south edge. Table
fetches leave with the answers, their data returns with the requests, and
flushes arrive in-band. Everything visible at the pins and registers is
defined in ``doc/interface.rst``. This document gives the design behind
it, with its sizes and margins and the floorplan.

Each master belongs to one of eight groups. A vector group looks up one
protection bit per 4 KiB page in the protection-vector cache (PVC). A table
group looks up the translation in the IOTLB and walks a two-level page
table on a miss. Every array word carries SEC-DED, the group table is
triplicated and rewrites itself from its vote in every cycle, and a
scrubber sweeps the arrays.

The chip has one physical level, ``esino_iommu``. Timing, power and IR
drop are analysed flat, so the IR-drop limit is not divided between levels.
The first estimate of about 31,000 placed cells was corrected by the
trial synthesis to about 40,000 synthesized cells (section 11). At that
size and with eleven macros the whole chip places and routes in one run,
and a separate core partition would only add a boundary across the
forwarded clock and the IR budget.

Figures in this document are plan figures unless a run is named. The
measured figures are in the run records in ``runs/``.

2 Units and hierarchy
=====================

The RTL has one module per file. The top ``esino_iommu`` holds the pad
ring, the link-domain units and the clock-crossing queues, and it
instantiates the core ``iommu_core`` as ``u_core``. Every macro, clock
cell, synchronizer and pad sits behind a wrapper. The units are listed
below.

.. table:: Units

   =============== =============== ======== ====================================
   Unit            Module          Domain   Contents
   =============== =============== ======== ====================================
   Top             esino_iommu     both     pad wrappers, clock muxes, reset
                                            synchronizers, scan ports
   Link receive    link_rx         link     capture registers at the north
                                            pads, beat framing, message split
   Link transmit   link_tx         link     message serializer, transmit
                                            registers at the south pads,
                                            forwarded clock, epoch
   Request queue   cdc_fifo        both     32 words of 32 bits and a head
                                            register, link to core
   Fill queue      cdc_fifo        both     4 words of 160 bits and a head
                                            register, link to core
   Answer queue    cdc_fifo        both     64 words of 48 bits and a head
                                            register, core to link
   SPI target      spi_target      link     SPI frames sampled on the link
                                            clock, ID and STATUS
   Register bridge reg_bridge      both     one register access at a time
                                            through two small queues
   Core            iommu_core      core     the units below
   Lookup pipeline lookup_pipe     core     slot arbitration, stage control,
                                            answer forming, replay, flush
                                            sweep, assertions
   Group table     group_table     core     MASTER and GROUP registers in three
                                            copies with voters
   PVC             pvc             core     six data macros, one tag macro,
                                            ECC, compare
   IOTLB           iotlb           core     four macros, ECC, compare
   Miss engine     miss_engine     core     MISS_ENTRIES entries with line
                                            buffers, request table, walker,
                                            fill check
   Scrubber        scrubber        core     array sweep and write-back
   Memory BIST     mbist           core     March C- test of all eleven
                                            macros in parallel
   ECC             secded_*        core     encoders and decoders of the
                                            codes of section 3.2
   SRAM wrapper    sram_256        core     one macro, its read register and
                                            BIST compare
   Pad wrappers    pad_*           both     one pad cell each
   Clock mux       clock_mux       both     test clock selection
   Clock gate      clock_gate      both     integrated clock gating cell of
                                            one queue word
   Synchronizer    sync_cell       both     two-flop synchronizer
   =============== =============== ======== ====================================

The ordering and replay rules of the chip lie in the lookup pipeline and
the miss engine, and the protocol models of section 12 check them.
``MISS_ENTRIES`` is the sizing parameter of the core (section 11).

3 Memories
==========

3.1 Macros
----------

Eleven single-port macros of the kit are used. Each has its pins on one
edge, the lower edge when placed R0, and blocks Metal1 to Metal4. The
macros are listed below with their size from the kit's LEF views.

.. table:: Macros

   ============================= =============================== ======= ===============
   Instance (under u_core)       Macro                           Word    Size (um)
   ============================= =============================== ======= ===============
   u_pvc/u_data_w{0,1}_s{0,1,2}  RM_IHPSG13_1P_256x48_c2_bm_bist 48 bits 596.48 x 118.78
   u_pvc/u_tag                   RM_IHPSG13_1P_256x32_c2_bm_bist 32 bits 416.64 x 118.78
   u_iotlb/u_way{0,1,2,3}        RM_IHPSG13_1P_256x48_c2_bm_bist 48 bits 596.48 x 118.78
   ============================= =============================== ======= ===============

The ten large macros cover 708,499 um2 and the tag macro 49,488 um2, or
0.758 mm2 together.

The slow-corner Liberty model of the 256x48 macro gives a clock-to-output
of 5.26 ns to 5.40 ns over its slew and load range, against a core period
of 7.142 ns. Every macro's read data is therefore registered in a row of
flops at its pin edge, and nothing else happens in the read cycle. The
wrapper ``sram_256`` holds this register and drives the functional and the
BIST clock pin of its macro from one net in every mode, so that both ports
stay timed in ``func`` and ``mbist``. The write mask of every macro is tied
to all ones, so a write always replaces the whole word.

3.2 Words and codes
-------------------

Every array word, and every memory word that a Fill carries, is protected
by an extended Hamming code of the construction in ``doc/interface.rst``
section 6.3. The three codes are listed below.

.. table:: SEC-DED codes

   ======== ========= ========== ======== ====================================
   Code     Data bits Check bits Codeword Protects
   ======== ========= ========== ======== ====================================
   (72,64)  64        7 + parity 72 bits  memory words of the controller, PVC
                                          lines
   (45,38)  38        6 + parity 45 bits  IOTLB entries
   (14,9)   9         4 + parity 14 bits  PVC tags
   ======== ========= ========== ======== ====================================

A decoder reports odd parity as a single error only when the syndrome
names a bit of the codeword. Odd parity with a syndrome beyond the
codeword means three or more errors, and it is reported as uncorrectable,
like a non-zero syndrome with even parity.

The array words are given below.

.. table:: Array words

   ============ ====== ==================================================
   Array        Sets   Word
   ============ ====== ==================================================
   PVC data     256    per way, a 144-bit line {w1, w0} of two (72,64)
                       codewords, slice s holding line bits 48s+47 to 48s
   PVC tag      256    bits 13:0 the tag codeword of way 0, bits 27:14
                       that of way 1, bits 31:28 zero
   IOTLB        256    per way, one (45,38) codeword in bits 44:0, bits
                       47:45 zero
   ============ ====== ==================================================

A PVC line holds 128 protection bits, one per page, so it covers 512 KiB
of address space. The PVC set is page[14:7], the bit within the line is
page[6:0], and a tag is the (14,9) codeword of the valid bit, the group
and page[19:15]. Each way has a tag codeword of its own, so an error in
one way's tag leaves the other way usable. An IOTLB word is the (45,38)
codeword of the valid bit, the group, page[19:8], the physical page and
the read and write permissions. The IOTLB set is page[7:0]. Both set
indexes are plain page bits, so the address path into the macros is
short.

Every codeword is stored as ``{parity, checks, data}``, with the data in
its low bits (``doc/interface.rst`` section 6.3). The bits of each
macro word are given below. The scrub and error-injection tests address
single codeword bits through this layout.

.. table:: Codeword bits in the macro words

   ================= ======= ==================================================
   Macro word        Bits    Contents
   ================= ======= ==================================================
   PVC data slice 0  47:0    w0 data bits 47:0
   PVC data slice 1  15:0    w0 data bits 63:48
   \                 22:16   w0 check bits c[6:0]
   \                 23      w0 overall parity
   \                 47:24   w1 data bits 23:0
   PVC data slice 2  39:0    w1 data bits 63:24
   \                 46:40   w1 check bits c[6:0]
   \                 47      w1 overall parity
   PVC tag           8:0     way 0 tag data: valid (0), group (3:1),
                             page[19:15] (8:4)
   \                 12:9    way 0 check bits c[3:0]
   \                 13      way 0 overall parity
   \                 22:14   way 1 tag data, in the order of way 0
   \                 26:23   way 1 check bits c[3:0]
   \                 27      way 1 overall parity
   \                 31:28   zero
   IOTLB way         37:0    data: valid (0), group (3:1), page[19:8]
                             (15:4), physical page (35:16), read (36),
                             write (37)
   \                 43:38   check bits c[5:0]
   \                 44      overall parity
   \                 47:45   zero
   ================= ======= ==================================================

Codeword w0 spans slices 0 and 1 and codeword w1 slices 1 and 2, so
slice 1 holds parts of both. A PVC line is written as the corrected line
of its Fill. An IOTLB word is encoded in the core from the corrected
second-level word and the request, so its check bits are not taken from
memory.

3.3 Replacement and errors
--------------------------

An install reads its set in one slot and writes it in a later one
(section 4.2). The way written is the first of the following that
applies.

#. The way that already holds the line.
#. The way that failed, when the line is refetched after an uncorrectable
   array word.
#. A way whose word is uncorrectable.
#. An invalid way.
#. A way picked by a free-running 16-bit LFSR.

In the PVC, way 0 is taken before way 1 at every step, and an
uncorrectable tag ranks ahead of an invalid one. In the IOTLB, steps 3 and
4 are one step, which takes the lowest-numbered way that is invalid or
uncorrectable. An invalid way is therefore filled before any way that
holds a correct word of another line, and such a way is replaced only
when no way of the set is invalid or uncorrectable. Only then does the
LFSR choose. The LFSR has the polynomial x^16 + x^14 + x^13 + x^11 + 1,
starts from ACE1h at a core reset and steps in every cycle. The PVC uses
its bit 0 and the IOTLB its bits 2:1. A hit never writes an array.

The PVC tag word holds the tags of both ways. A PVC install therefore
reads the tag word first, and then writes the three data slices of the
chosen way and the tag word, with the other way's tag as read and
corrected. An IOTLB install reads the four ways and writes one.

A correctable word on a lookup is used in its corrected form and left for
the scrubber. An uncorrectable word makes its way miss, and the rules of
``doc/interface.rst`` section 8 apply. On a PVC lookup a way fails when
its tag codeword is uncorrectable, or when it hits and the (72,64)
codeword holding the requested bit is uncorrectable. The other codeword
of the line is not considered. If another way hits, the lookup is
answered from it. Otherwise the line is refetched into the way that
failed, or into the lowest-numbered one when several have failed.

3.4 Scrubbing
-------------

The scrubber sweeps the three arrays in a fixed order. It reads the PVC
data of way 0 and then of way 1 over sets 0 to 255 (512 reads), then the
256 PVC tag words, and then IOTLB ways 0 to 3 (1,024 reads). Each read
takes one slot at the lowest priority (section 4.2). The next read is
requested SCRUB_INTERVAL + 2 core cycles after the previous one was
granted, so a value of 0 gives at most one scrub read in every second
cycle. A write to SCRUB_INTERVAL restarts the wait with the new value.
While the core is not running the scrubber waits, and it then resumes the
sweep where it stopped. A core reset restarts the sweep at set 0 of PVC
way 0.

What a scrub read does with an error is given below. A write-back takes a
write slot (section 4.2).

.. table:: Scrub outcomes

   ========== ================================ ===============================
   Read       Correctable codeword             Uncorrectable codeword
   ========== ================================ ===============================
   PVC data   corrected line written back      tag of the way written invalid
   PVC tag    corrected tag word written back  tag of that way written invalid
   IOTLB way  corrected word written back      word written invalid
   ========== ================================ ===============================

A PVC data read is made for every way and set, with the tag word in the
same slot, whether or not the line is valid. When the way's tag is
invalid or uncorrectable the data is not checked, and nothing is counted
or written, because initialization writes only the tags and such a way
holds no codeword. When one codeword
of a PVC line is uncorrectable the way is invalidated, and a correctable
error in the other codeword is neither counted nor written back. If the
set is written between the scrub read and its cycle 5, the write-back is
cancelled, nothing is counted, and the word is read again only in the
next sweep.

ECC_COUNT counts codewords. A PVC data read adds up to two, one for each
(72,64) codeword of the line, a tag read up to two, one for each way's
tag, and an IOTLB read one. Lookups count nothing. UPSET_COUNT counts the
cycles in which the three copies of the group table disagree anywhere
(section 13.4), not the bits. The vote repairs an upset in the next cycle,
so a single upset is counted once, and upsets in two entries in the same
cycle are counted once.

4 Lookup pipeline
=================

4.1 Hit path
------------

The core starts at most one lookup per core cycle. The hit path is given
below, counted from the cycle in which the request leaves the request
queue.

.. table:: Lookup cycles

   ===== =======================================================================
   Cycle Work
   ===== =======================================================================
   0     request popped from the request queue and registered
   1     slot arbitration, group lookup from the voted group table, macro
         address and enables, sampled by the macros at the end of the cycle
   2     macro read, data registered at the macro's pin edge
   3     data carried to the central column, syndromes
   4     correction, tag and page compares, probe of the miss entries
   5     way select, protection bit or permission check, answer formed,
         miss allocation or join, array write decided
   6     answer written into the answer queue
   ===== =======================================================================

A hit is therefore answered within 7 core cycles of leaving the request
queue whenever it wins the slot in cycle 1 at its first attempt, which is
what the specification's bound assumes by "without contention". Pipeline
answers take the answer queue's write port ahead of every writer but
Ready, which is sent before any lookup, and the answer queue cannot fill
(section 11), so cycle 6 does not wait. The bound holds with up to
``MISS_ENTRIES`` misses outstanding, because misses wait in the miss
engine and not in the pipeline. The assertion ``hit_latency`` checks it
(section 14.2).

4.2 Slots
---------

A slot is one core cycle of access to the arrays. Each slot goes to the
first requester in the order below.

#. Array initialization after a reset (256 slots).
#. The write of an install, a flush or a scrub, decided in cycle 5 of its
   read.
#. The read of an install.
#. The read of a flush.
#. A lookup, while the skid queue of section 4.4 is empty.
#. A scrub read.

A write decided in cycle 5 is issued in the next cycle and never waits
behind a read. An install, a flush index or a scrub therefore costs one
read slot and, when it writes, one write slot five cycles later.
Requests arrive at most once per 20 ns against a 7.142 ns slot, so a
stream of lookups uses at most one slot in 2.8, and the rest are free for
installs, flushes and the scrubber.

4.3 Replay and stalls
---------------------

A lookup that misses, and whose set was written between its read in
cycle 2 and cycle 5 by an install, a flush invalidation or a scrub
write-back, is replayed instead of allocating or joining. This keeps one
line from being installed into two ways of a set. A lookup that hits is
answered from what it read.

A miss allocates an entry in cycle 5, or joins an entry with the same key
(section 5.2). When no entry is free, or no slot of the request table,
the lookup is replayed too, marked as waiting for an entry. Replayed
lookups wait in an 8-place replay queue, which feeds cycle 0 ahead of the
request queue. A waiting lookup leaves it only when an entry is free.
While the replay queue holds a lookup, no Request leaves the request
queue until that lookup has been placed, so the replay queue never holds
more than the lookups that were in the pipeline when the first one
entered. A Flush at the head of the request queue can still leave it.
Lookups already in cycles 1 to 5 go on, and those of them that miss are
replayed as well. Fills, installs and flush invalidations go on during
such a stall.

4.4 Answer port
---------------

The answer queue has one write port. It is given to, in order, Ready,
answers from the pipeline, Fetches, flush answers and answers from the
line buffers of filled entries. A pipeline answer that cannot be written
in cycle 6 waits in an 8-place skid queue, and no lookup takes a slot
while the skid queue holds one. The line-buffer answers pass a two-place
queue of their own, so the grant of the port does not reach back into the
entries. Pipeline answers use the port at most once in 2.8 cycles, so the
lower writers are never held for long.

5 Miss and walk engine
======================

5.1 Entries
-----------

The miss engine has ``MISS_ENTRIES`` entries. Each holds its state, the
group, the line or page it fetches, a 144-bit line buffer, a 2-bit fetch
number, a stale bit, a retry count and, after an uncorrectable array word,
the way to refill. An entry has at most one Fetch outstanding. Fetches
leave one at a time, the lowest-numbered entry first.

A vector miss fetches one 16-byte line. A table miss fetches the
first-level word and then the second-level word, each 8 bytes. The fetch
number of an entry advances with every Fetch it sends, refetches
included. A link reset keeps the fetch numbers, and only a core reset
clears them. A Fill is taken only if its entry is waiting, its fetch
number equals the entry's current one and its length is the one that the
entry fetched. Every other Fill is dropped. Because Ready voids every
Fetch before it (``doc/interface.rst`` section 5), a late Fill from before
a reset is also dropped when the entry has been reused.

Fill data is checked against its memory ECC before it is written
anywhere, in three core cycles after the pop. A line is checked in both
codewords and a word in the codeword of its bits 71:0. A correctable word
is corrected. An uncorrectable word is fetched again with a new fetch
number, twice at most for each level of a walk, after which every request
waiting on the entry is denied with reason 3. A level therefore sends at
most three Fetches, and the count starts again at the second level. A
Fill with status 1 is never fetched again. It denies the waiting requests
with reason 3 at once, whatever its data beats hold, also when it answers
a refetch. An invalid first-level or second-level word denies them
with reason 1, and only a valid second-level word is installed. The core
pops a Fill in every cycle in which the fill queue shows one, whatever
the state of the answer queue, so the fill queue always drains
(section 11).

An entry is released once all its requests have been answered and its
install has been written or dropped.

5.2 Request table
-----------------

Every request that waits on an entry, the first one or a joined one, holds
one slot of a 32-slot request table. A slot holds the tag, read or write,
page[6:0], flush phase and entry of its request. There is one slot per
credit, so a join never fails for want of a slot. When the entry's data
is complete, or its fetch has failed, the slots are answered one per cycle
from the line buffer on the answer port (section 4.4).

A miss joins any entry that is not stale and not yet released and has the
same key, even when the entry's data has already arrived or its fill has
failed. The key of a vector request is its group and page[19:7], and that
of a table request its group and page[19:0]. A joined request is answered
from the entry's data or denial, and the order among requests of one
entry is free. An entry allocated in the previous cycle is not yet seen
by the probe in cycle 4, so a lookup right behind the allocating one is
compared with it in cycle 5 instead.

5.3 Flushes
-----------

A Flush leaves the request queue like a request, also while lookups wait
in the replay queue, and is handled as below.

#. The stale bit of every entry in use is set. A stale entry still
   fetches and answers its waiting requests, which are all older than the
   Flush, but installs nothing, and no request joins it.
#. The caches are invalidated. A page flush reads the PVC tag word of set
   page[14:7] and the IOTLB words of set page[7:0]. It invalidates the PVC
   ways whose tag matches the group and page[19:15] and the IOTLB ways
   that match the group and page[19:8]. A group or full flush sweeps the
   256 indexes and treats the PVC and IOTLB sets of each index in the same
   way. Each index costs one read slot, and one write slot if any way
   matches. Any word that the flush finds uncorrectable is invalidated. An
   index whose set was written between its read and cycle 5 is read again.
#. No Request younger than the Flush leaves the request queue until the
   invalidation is complete. The younger Requests then leave before the
   flush answer is written.
#. The flush answer is written once every older Request has been
   answered.
#. A second Flush is not taken from the request queue until the first has
   been answered, and the Requests behind it wait with it.

A sweep takes 256 read slots and at most 256 write slots, 512 slots or
3.66 us at 7.142 ns when every index matches and no install takes a slot.

A one-bit flush epoch would wrap after two flushes and let an old entry
install data from before the second, so each entry has its own stale bit
instead, set by every Flush.

6 Links, credits and registers
==============================

6.1 Credits
-----------

Ready grants 32 credits. The number is set by the credit loop of a hit,
which is estimated below from the pipeline and the crossings. The
controller's own delay from an Answer to the next Request is not included,
and every 20 ns of it needs one more credit.

.. table:: Credit loop of a hit

   ================================================================ ========
   Step                                                             Time
   ================================================================ ========
   Request on the inbound link, 2 beats                             20.0 ns
   Capture, framing and write into the request queue, 2 link cycles 20.0 ns
   Write pointer into the core domain, 3 or 4 core cycles           21.4 to
                                                                    28.6 ns
   Lookup, cycles 0 to 6                                            50.0 ns
   Answer queue pointer into the link domain, 3 or 4 link cycles    30.0 to
                                                                    40.0 ns
   Answer on the outbound link, 2 beats, and transmit register      30.0 ns
   Total                                                            171.4 to
                                                                    188.5 ns
   ================================================================ ========

Each pointer crossing takes one cycle more when a bit of its synchronizer
resolves late (section 7.2). The sum is an estimate, and its low end is
long. From the launch of a Request's first beat to the capture of its
Answer's last beat, the bench's ``core_reset`` run measured 156 to 166 ns
for an answer that leaves the pipeline in the cycle of a hit (run 58,
eight seeds). The loop is therefore 156 to 189 ns, or 8 to 10 request
slots of 20 ns, so 10 credits keep the link busy on a stream of hits. Every miss and every joined request holds its credit until its
fill has been answered. With 12 entries and 10 joins outstanding, 22
credits are held and 32 are needed, so 32 credits (the whole 5-bit tag
space) just cover the loop at the largest accepted ``MISS_ENTRIES``. More joins than that take credits from the hit stream
and lower the rate only while the miss is outstanding.

6.2 Throughput
--------------

A Request and its Answer take two beats each, so one request per two link
cycles fills both links. The specification's throughput of one request per
two link cycles is therefore defined on a stream of hits. The beat cost of
every message is listed below.

.. table:: Beat cost of the messages

   ========== ========= ===== ==============================================
   Message    Link      Beats Sent for
   ========== ========= ===== ==============================================
   Request    inbound   2     every request
   Flush      inbound   2     every flush
   Start      inbound   2     every Ready
   Fill, line inbound   10    every vector miss
   Fill, word inbound   6     each of the two fetches of a table miss
   Answer     outbound  2     every request and flush
   Fetch      outbound  3     every vector miss, two for a table miss
   Ready      outbound  2     once after each reset
   ========== ========= ===== ==============================================

A vector miss adds 10 inbound and 3 outbound beats to its request, and a
table miss 12 inbound and 6 outbound beats. Joined requests add nothing.
With f_v vector misses and f_t table misses per request, a mixed stream
takes 2 + 10 f_v + 12 f_t inbound link cycles per request, which is more
than on the outbound link. A stream with 10% vector misses thus takes 3.0
link cycles per request. A group or full flush also holds every younger
request for its 512-slot sweep, about 366 link cycles. The bench run
``workload`` measures a hit stream and prints
``FIGURE link_cycles_per_request N``, and the run ``mixed`` reports a
stream with misses and flushes separately.

The core starts one lookup per 7.142 ns against one request per 20 ns, so
the links, not the core, set the rate.

6.3 Link interface logic
------------------------

The receiver captures ``link_in_data`` and ``link_in_valid`` in registers
at the north pads, on ``link_in_clk``. It frames messages and writes
Requests and Flushes into the request queue and Fills into the fill queue.
Start is consumed in the link domain. The transmitter reads the answer
queue, takes each entry whole at its first beat, sends it as 2 or 3
beats, and keeps the epoch of the last Ready (``doc/interface.rst``
section 5). Neither inbound queue has back pressure, so the sizes of
section 11 are what keep them from overflowing.

That epoch is a count of the Readys that the transmitter has sent.
The core leaves beat 0 bits 7:0 of Ready at zero, and the transmitter
writes the count plus one there and stores that value as the count when
the header leaves. The count has a reset of its own, the OR of the two
active-low reset pins released on the link clock through the
synchronizer ``u_reset_sync_power``, so a reset of one domain alone never
clears it. While either pin is high the gate holds its output high, so a
glitch can arise only where the two pins cross, and it can only clear the
count.

From a reset of either domain the receiver holds no epoch until the
header of the next Ready has left. It sees a core reset as the answer
queue's core side being held, which lasts through the queue's handshake
however short the reset. A Ready header that leaves while that hold is
seen was queued before the reset, so the receiver still holds no epoch
after it.

After a link reset the receiver frames no beat until it has captured
``link_in_valid`` low at a rising edge of the link clock after the
release. The low value that the capture register holds during the reset
does not count, because the controller may release the reset in the
middle of a message. A core reset does not reset the receiver, and its
framing is kept.

The link is open while the receiver passes Requests, Flushes and Fills
to their queues, and STATUS bit 2 shows this state. The link opens at the
link clock edge after the one that captures the last beat of a Start
whose epoch equals that of the last Ready, so a Request that follows the
Start without a gap is taken. It closes at the edge that launches the
second beat of every Ready, at once at a link reset, and at the edge
after the link domain sees a core reset through the answer queue's hold
or sees the core leave state 3.

6.4 SPI and register bridge
---------------------------

The SPI target samples ``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` through
equal two-flop synchronizers on the link clock and acts on every detected
rising edge of ``spi_sck``. The synchronizers are not reset. Both clocks
run through a reset, so they follow the pins, and a ``spi_cs_n`` held high
through a link reset is seen high as soon as the target leaves reset. The
target ignores ``spi_sck`` until it has seen ``spi_cs_n`` high, so a reset
inside a frame cannot start a frame part way. A read is started at the end of its command
byte and a write at the end of its last data byte. ID and STATUS are
answered in the link domain. A write to either is ignored and returns
status 00h. An address that holds no register returns status 02h in every
core state. An access to a core register is passed to the core only when
the synchronized core state is 3 (running) and no earlier core access is
outstanding, and it returns status 01h otherwise.

The register bridge carries the access into the core through a clock-
crossing queue of two words and a head register, and the answer back
through another. The core takes an access in any cycle with ``reg_req``
high and ``reg_ack`` low, and gives the acknowledge, the read data and the
bad-address flag one cycle later. A write returns read data 0. A request
withdrawn before the core takes it, as when a link reset drops
``reg_req``, has no effect.

The answer must be back by the last dummy bit of a read frame, where the
read data and status are loaded, or by status bit 1 of a write frame.
This leaves at least 64 link cycles for a read and 48 for a write at the
fastest ``spi_sck``. A later answer is reported as status 01h and dropped
when it arrives, and a late write still takes effect in the core. An
access in flight at a core reset also returns status 01h.

7 Clocks
========

7.1 Clock definitions
---------------------

The clocks are listed below. In ``scan_shift`` the link domain is clocked
by ``core_clk`` through a clock mux, so every flop shifts on one clock and
chains may cross domains.

.. table:: Clocks

   ============ =================== ======================= ======= ======
   Clock        Source              Period                  Setup   Hold
                                                            unc.    unc.
   ============ =================== ======================= ======= ======
   core_clk     port core_clk,      7.142 ns (50 ns in      0.2 ns  0.05 ns
                west                scan_shift)
   link_clk     port link_in_clk,   10.0 ns                 0.3 ns  0.05 ns
                north
   link_out_clk generated on port   10.0 ns                 0.3 ns  0.05 ns
                link_out_clk, south
   ============ =================== ======================= ======= ======

Setup is closed at the slow corner (1.08 V, 125 C, maximum RC) with 5%
OCV. Hold is closed at the fast corner (1.32 V, -40 C, minimum RC) and at
the slow corner. The kit has no -40 C fast model of the macros, so their
1.32 V, -55 C model stands in at the fast corner.

7.2 Crossings
-------------

``core_clk`` and ``link_clk`` are asynchronous. Data crosses only through
the three queues and the two small queues of the register bridge, which
pass Gray-coded pointers through ``sync_cell``, and through the
synchronizers of the reset handshakes and of the status bits. Each
crossing path carries a maximum delay of
7.0 ns, the specification's limit for crossings and asynchronous inputs.
This keeps every bit of one pointer within one core period of the others.
The same limit applies from the reset, SPI and test pads to their
synchronizers.

A first stage that samples its input while it changes can resolve either
way, so each chain passes a change in two or three edges of its own
clock. Bits that change at one source edge pass independently, but a
change never arrives after a later change of another bit of its bus,
because the crossing bound is under the source period. A Gray-coded pointer changes one bit per source edge, so its copy is
always the old value or the new one. When the source runs faster than the
destination, a late bit can arrive together with the next change, and the
copy then skips a value, which the queues allow: the read side compares
the pointers only for inequality and loads one word a cycle, and the
write side only counts the words in use. Two bits that change at one edge
and cross on separate chains, such as the core state or the BIST result
pair, can arrive one destination cycle apart, and each such pair is
handled in section 8.2 or section 19.4.

The read side of each queue copies the head word into a register of its
own domain, so the crossing ends at that register. The word leaves the
store when it is copied, and every queue therefore holds one word more
than its store.

7.3 Forwarded clock
-------------------

The link clock enters on the north edge and must leave on the south edge
in step with the outbound data. The muxed link clock ``link_clk`` leaves
through a pad of its own, without inversion. The transmit
registers and the input of the ``link_out_clk`` pad are fed from one
branch of the ``link_clk`` tree beside the south pads, and
``link_out_clk`` is defined as a generated copy of ``link_clk`` at its
pin. The insertion delay across the die is then common to clock and data.

Every output pad is the kit's ``sg13g2_IOPadOut30mA``. Into 10 pF it has an
edge of about 2.5 ns at the slow corner, against 3.8 ns for the 16 mA pad,
which keeps the eye of the 100 MHz link open. The ``link_out_clk`` pad is
of the same type as the data pads, so the two pad delays cancel, and the
data changes one clock-to-output after the ``link_out_clk`` edge. Only the
difference between the two pad paths counts against the outbound window
of 0 ns to 5.0 ns into 10 pF. The
capture registers of the receiver sit beside the north pads, where the
inbound window of 1.0 ns to 4.5 ns leaves about 5.5 ns for setup less the
pad delay.

The other outputs are timed against half the period of their own clock
into 10 pF, which is less than the output pad's own delay of about 4.3 ns
at the slow corner. None of them is read in the cycle after it changes.
``spi_miso`` is sampled on the next rising ``spi_sck``, at least four
link cycles after the edge that launched it at the pins (3.3 with the
input path's bound), and holds from four link cycles after that edge. ``mbist_done`` and ``mbist_fail`` change once, on
one core clock edge, and are read as levels. Each of the three therefore
has a two-cycle setup path, with hold at the launching edge, and the
testbench fails any change of them that the two cycles would not cover.

8 Resets
========

8.1 Reset of the queues
-----------------------

Each domain has its own reset pin, asserted asynchronously and released
through a synchronizer in its own domain. What a reset of each domain
alone does at the pins is defined in ``doc/interface.rst`` section 10.

The three queues and the register bridge are reset as a unit by either
reset. Within the domain of the reset their pointers and flags are
cleared asynchronously. The stored words have no reset, because the other
side can still copy a word until the reset has crossed its synchronizer,
and that copy must be the word that was written. The pointers alone mark
the words empty. Within the other domain the reset arrives through a
``sync_cell`` and is applied synchronously, and the outputs of the queue
or bridge towards logic that keeps running are blocked before any
register clears. A transfer therefore completes whole or not at all, and
no flop of the running domain sees a register change inside its setup
window. This matters most for the group table, which a link reset keeps.

After its own reset, a side of a queue stays held until the other side
has answered with an acknowledge, and it is also held while it sees the
other side held. The core sees the link side of the request queue held
as the level ``link_rst``, which therefore lasts until the handshake is
complete, however short the link reset was. While ``link_rst`` is high,
the core drops queued and outstanding requests, frees its entries without
answers and keeps the group table and its registers.

A link reset clears the transmitter at once, so the outbound link stops
at the reset and a message on the wire can be cut short. At a core reset
the link side of the answer queue stops only when the core side's
released flag has crossed its synchronizer. Until then the transmitter
takes whole messages from the queue as before, and the last one is sent
to its end. The edges of the link clock are counted below from the first
rising edge at or after the fall of ``core_rst_n``. The latest case allows
one link period for the reset to reach the queue and one more sample in
the synchronizer when the flag changes inside the setup window of its
first stage.

.. table:: Answer queue at a core reset

   ================================================= ========== ==========
   Event                                             Earliest   Latest
   ================================================= ========== ==========
   core reset reaches the queue                      before E1  before E2
   hold seen by the link side, last message taken    E2         E4
   last beat of a Fetch taken then                   E4         E6
   ``link_out_valid`` low                            from E5    from E7
   ================================================= ========== ==========

At most six beats therefore leave after the fall of ``core_rst_n``, and
none after the seventh edge until the next Ready.

A third synchronizer, ``u_reset_sync_power``, applies a reset of both
domains to the transmitter's count of Readys (section 6.3).

With ``test_mode`` high each reset synchronizer is bypassed by a mux, so
that the tester controls every reset directly during scan.

8.2 Core states
---------------

The states of the core are listed below. STATUS bits 1:0 show them.

.. table:: Core states

   ===== ============ =======================================================
   Code  State        Entered
   ===== ============ =======================================================
   0     reset        at a core reset, and held for one cycle after it
   1     initializing from state 0, and from state 3 when ``link_rst`` rises
   2     BIST         at the end of initialization, if ``mbist_en`` was high
   3     running      at the end of initialization, if ``mbist_en`` was low
   ===== ============ =======================================================

The core samples ``mbist_en`` in its one cycle of state 0. Initialization
writes every PVC tag word and every IOTLB word to zero, which is a clean
invalid codeword, in 256 slots. It runs only while ``link_rst`` is low,
and a link reset restarts it. After a core reset ``link_rst`` is high for
a few cycles while the request queue completes its handshake, so
initialization begins a few cycles after state 0. BIST follows
initialization, so it does not start while a link reset is held. Ready is
queued when the core enters state 3, and never in BIST. While
``link_rst`` is high the core stays in, or returns to, state 1, except in
BIST, which only a core reset ends.

The state crosses into the link domain through a two-flop synchronizer
per bit, each of which takes two or three link edges. The changes from 0
to 1, from 1 to 3 and from 3 to 1 change one bit. The change from 1 to 2
and the change from 3 to 0 at a core reset change both bits, which can
arrive one link cycle apart and show a passing code, 3 or 0 at the change
from 1 to 2. The link domain therefore takes a state only when two
consecutive samples agree. This hides the passing code from STATUS, the
receiver and the register bridge, and the link domain takes each change
three or four link edges after the core edge that made it.

9 Modes
=======

9.1 Mode selection
------------------

The chip has three modes, each with its own constraints.

.. table:: Modes

   ========== ================================ ============================
   Mode       Selected by                      Clocks
   ========== ================================ ============================
   func       test_mode low, mbist_en low at   core_clk 7.142 ns, link_clk
              core reset release               and link_out_clk 10.0 ns
   scan_shift test_mode high, scan_en high     core_clk 50 ns on every flop
   mbist      mbist_en high at core reset      as in func
              release
   ========== ================================ ============================

9.2 Scan
--------

Every flop of the chip is a scan flop. The layout flow swaps each flop
for the kit's scan flop of the same function and drive under the same
instance name, right after the netlist is read and before the outline and
the power grid are made, so the utilization of section 10.1 counts the
scan flops. Until the chains are stitched, each scan input takes the
flop's own output. Run 03 swapped 12,151 flops.

The chains are stitched after global placement. The flops are ordered
along a Hilbert curve over the core, those of the link tree ahead of those
of the core tree, and the order is cut into 8 chains of equal length.
Chain i runs from the ``link_in_data[i]`` pad to the scan input of the
output mux of ``link_out_data[i]``. The two stages of every synchronizer
stand next to each other in a chain, first stage ahead, so no chain ends
on a first stage, and the output of a first stage reaches no cell but its
own second stage. The flow stops if a chain would end on one. The chains
of the release run 14 are listed below, from the chain list that the flow
writes with the placed design.

.. table:: Scan chains, run 14

   ========== ======= =======================================
   Chain      Flops   Clock tree in scan shift
   ========== ======= =======================================
   0          1,519   link
   1          1,519   link (823), then core (696)
   2 to 7     1,519   core
   ========== ======= =======================================

The 12,152 flops divide evenly, so every chain has the same length, inside
the 5% of ``doc/interface.rst`` section 11. Run 03 had one flop fewer, and
one chain of 1,518.

The shift select ``scan_select`` is ``scan_en`` AND ``test_mode``, so
``test_mode`` low alone keeps every flop functional. It drives the scan
enable of every flop through a buffer tree of its own, which the flow
builds at stitching with at most eight sinks per buffer, 1,736 buffers in
4 levels in runs 03 and 12. Repair of slew and load reworks part of it,
and the tree of run 12 holds 2,074 buffers and inverters at the end. No
mode times it, because every mode holds ``scan_en`` constant, so the
final stage times it alone at the slow corner: in run 12 the last scan
enable pin switches 8.39 ns after the pad, with a slowest edge of
1.45 ns, and the integration notes give the settling time that a tester
must allow. It also switches the eight output muxes to the chain
outputs and is the test enable of every clock gate, so each storage word
of the clock-crossing queues and the register bridge shifts like any
other flop.

With ``test_mode`` high the test clock mux ``u_link_clock_mux`` clocks
the link domain from ``core_clk``, and every reset synchronizer is
bypassed (section 8.1). The link tree then hangs below a buffer of the
core tree, whose arrival is chosen so that the link flops are clocked
level with the core flops (section 10.7). Chain 1 alone passes from the
link tree to the core tree, and it has no lockup latch. That crossing is
a hold path like any other in ``scan_shift``, and run 03 closed hold in
``scan_shift`` with +0.094 ns at the fast corner and +0.344 ns at the
slow corner at sign-off. No other chain changes tree.

The macros are not in the chains. Their read registers are, and the
macros themselves are tested by BIST. A shift simulation through every
chain of the final netlist passed in runs 08, 12 and 13 (``make scan-sim-final``),
and a broken chain makes it fail.

9.3 Memory BIST
---------------

In ``mbist`` a March C- test runs over the 256 words of all eleven macros
in parallel through their BIST ports, at the core clock, after the
initialization of section 8.2. Its six elements take 10 operations per
word, 2,560 core cycles, and 4 more cycles drain the last compares. The
background is solid, 0 and 1 only. The wrapper can also form stripe
backgrounds, which the controller does not use. The result shows on
``mbist_done`` and ``mbist_fail`` and in STATUS. BIST ends only with
another core reset. This mode draws the largest supply current and is the
load of the IR-drop check (section 10.6).

10 Floorplan
============

10.1 Core and die
-----------------

The outline is fixed at RTL freeze (section 15). The core is 4:3 at 53%
starting utilization, counting cells and macros over the core area less
the 250 x 250 um keep-out at the north-east corner. The first placement
with ``MISS_ENTRIES`` at 4 and the scan flops held 1.117 mm2 of cells,
a figure that has no run record of its own. With the 0.758 mm2 of macros
this needs 3.538 mm2 at 53%, and with the keep-out's 0.0625 mm2 the core
is 3.600 mm2, or 2,191 x 1,643 um at 4:3. On the cell grid the core is
2,190.72 x 1,644.30 um (3.602 mm2), with its lower-left corner at
(400.32, 400.68) um. The synthesized netlist of run 03 fills 50.8% of it
at the floorplan step.

The pad ring has 68 pads of 80 x 180 um and four corner cells of
180 x 180 um. The ring stands 140 um inside the die edge, which leaves room
for the seal ring, and 80 um outside the core, which holds the core supply
ring. The die is then the core plus 2 x (140 + 180 + 80) um on each axis,
rounded up to the cell grid, 2,991.36 x 2,445.66 um. The length between
the corner cells of a side is the core's side plus 160 um. Neighbouring
pads keep at least 5 um apart, because the kit's supply pads break
spacing rules where they abut a neighbour, so every pad needs 85 um of
its side. The fit of each side is checked below.

.. table:: Pads per side

   ====== ===== =============== ================ =========
   Side   Pads  Length needed   Between corners  Spare
   ====== ===== =============== ================ =========
   North  22    1,870 um        2,351 um         481 um
   South  24    2,040 um        2,351 um         311 um
   West   16    1,360 um        1,804 um         444 um
   East   6     510 um          1,804 um         1,294 um
   ====== ===== =============== ================ =========

The south side is the tightest, and it fits. It sets a lower bound of
2,040 - 160 = 1,880 um on the core width, which the fixed core clears by
311 um.

10.2 Macro placement
--------------------

Data flows from north to south through a central column. The request
queue and the receive logic sit at the north end under the inbound pads,
and the answer queue and the transmit registers at the south end beside
the outbound pads. The pipeline, group table and miss engine fill the
middle.

The six PVC data macros stand in one column against the west core edge.
The tag macro and the four IOTLB macros stand in a column against the east
core edge below the keep-out, the tag macro at the top. Every macro is
placed R0 with its pins facing a channel of its own below it. The channel
holds the macro's read register and address registers and carries only
that macro's buses, about 110 nets, to the central column. In run 03 the
west macros stand at a pitch of 272 to 276 um, which leaves channels of
153 to 157 um, and the east macros at a pitch of 276 to 280 um, the tag
macro right below the keep-out. The central column is 998 um wide
between the two macro columns.

The three copies of the group table lie in three fenced regions of the
central column at least 15 um apart, to keep one particle from upsetting
two copies of one bit. The figure is the largest of the TMR spacings (5,
10 and 15 um) of the test structures in "Characterization of Soft Error
Rate Against Memory Elements Spacing and Clock Skew in a Logic with Triple
Modular Redundancy in a 65nm Process" (section 3.1).

10.3 Keep-out
-------------

The 250 x 250 um keep-out at the north-east corner of the core is left
empty of cells, macros, supply straps and signal wires. The total-dose and
temperature monitor is placed there after hand-off and connects to its two
east pads. The monitor pins are inout ports of the top, each on a
``sg13g2_IOPadAnalog`` pad whose core side is left open.

10.4 Power grid
---------------

The grid has Metal1 rails along the cell rows. Metal5 straps run across
the macros and connect to their Metal4 supply pins. TopMetal1 and
TopMetal2 straps cover the core and are fed from a core ring, which is
connected to the six VDD and six VSS pads. Signal routing may use Metal1
to TopMetal2.

10.5 Spare cells, decap and filler
----------------------------------

Spare cells stand in groups that hold 2.0% of the instances of the final
layout, counting every standard cell but fill, decap and antenna diodes,
and no flop may be more than 150 um from a group. On a square grid of
200 um pitch no point is farther than 141 um from a grid point, so the
groups are placed on such a grid over the core, and a point that falls
on a macro is moved into the channel below it or dropped where no flop is
within its reach. Each group holds flops with reset, two-input NAND and
NOR gates, inverters, buffers and a 2-to-1 multiplexer, with their inputs
tied off.

The groups go in after the repair of the placed design. The clock trees,
hold repair and repair on global routes still add cells after that, 12%
of the count in run 10, so the groups are sized for 1.12 times the count
at that point. The sign-off layout of run 12 has 92 groups of
12 cells, 1,104 cells or 2.01% of its 54,858 instances,
and its farthest flop is 145.3 um from a group.

Decap cells and then filler cells go into every empty site. Decap goes in
before detailed routing, filler after it. A site that no decap cell can
take without a design rule fault takes a filler cell.

10.6 IR drop
------------

The specification's static IR-drop limit is 2% per rail at 1.25 times the
all-macro BIST load. Static drop is linear in load, so the limit is 1.6%
per rail at the BIST load itself, which is the load that the sign-off
power check simulates from the ``mbist`` bench run. The chip is one level,
so the whole budget belongs to it.

10.7 Clock trees
----------------

The clock trees are built after placement. ``core_clk`` has a tree of
its own sinks from its west pad. ``link_clk`` has a tree from the output
of the test clock mux down, and the ``link_out_clk`` pad hangs on a leaf
of that tree that also clocks transmit registers beside the south pads,
so clock and data leave the tree together (section 7.3). The flow checks
that leaf and moves the pad onto one if the tree builder has not put it
there. The scan input of the test clock mux is left off the core net
while the trees are built. It is then joined to the core tree buffer
whose arrival puts the link flops level with the core flops in
``scan_shift``. The tree builder may copy neither the mux nor a clock
gate, because a copy of the mux keeps the open scan input.

The trees of run 12 after detailed routing are listed below, at the slow
corner and maximum RC, as the final stage reports them.

.. table:: Clock trees, run 12

   ========  =======  ==========  ================  ========  ========
   Clock     Buffers  Registers   Latency (ns)      Mean      Spread
   ========  =======  ==========  ================  ========  ========
   core_clk  1,704    10,005      2.294 to 2.515    2.424 ns  0.220 ns
   link_clk  436      2,342       2.333 to 2.404    2.375 ns  0.071 ns
   ========  =======  ==========  ================  ========  ========

The eleven macro clock pins arrive at 2.318 to 2.443 ns in run 12,
inside the range of the core registers, so no macro has a branch of its
own.

10.8 Metal fill
---------------

Metal fill is drawn into the GDS after the seal ring, in tiles, to meet
the kit's density rules on every metal: at least 35% over the chip on
Metal1 to Metal5 and 25% on the top metals, and at least 25% in every
800 x 800 um window on Metal1 to Metal5. Fill keeps 0.5 um from drawn
metal of its own layer, 3 um on the top metals.

Fill adds capacitance that no step before it sees, and it may cost no
timing or IR margin. The final stage therefore lists every net on a path
that ends under 0.8 ns of setup slack at the slow corner, and fill keeps
2 um from those nets' wires on their own layer and on the layers next to
it. Without this keep-out, fill cost the worst path 0.47 ns (run 10);
with it, 0.11 ns (run 11). From release 1.2 on, fill also keeps clear of
every net with an edge over 0.85 ns at the slow corner, the test trees
included, because grounded fill slows edges too.

Because the fill is not in the DEF that sign-off extracts, its cost is
measured by the project's own timing run (``make fill-timing``). The
final database is extracted three times, without its decap cells, as it
is, and with the fill's rectangles on the ground net, and every mode is
timed at both corners. Grounded fill takes more capacitance than the
floating fill on silicon, so the figures bound its cost from above. The
run fails if any slack with fill is negative. Fill joins no supply net
and draws no current, so it leaves the static drop unchanged. Decap
cells add only their leakage, and the drop without them is measured by
sign-off's power and drop checks on the layout with the decap cells taken
out (``signoff/esino_iommu_r12_no_decap.toml``). The run also counts, in
every mode at both corners, the pins over the transition limit of
section 17.1 with fill, and fails if there is one.

10.9 Pad order
--------------

The pads of each side are placed in the order below. The north and south
sides are counted from their west end, and the west and east sides from
their south end. A signal pad carries the port of the same name, and a
supply pad the supply named in its place.

.. table:: Pad order

   ========= ================== ================== ============= =========
   Position  North (22)         South (24)         West (16)     East (6)
   ========= ================== ================== ============= =========
   1         IOVDD              IOVDD              VSS           VSS
   2         VSS                IOVSS              VDD           VDD
   3         link_in_data[0]    VSS                mbist_done    VSS
   4         link_in_data[1]    link_out_data[0]   mbist_en      VDD
   5         link_in_data[2]    link_out_data[1]   mbist_fail    mon_temp
   6         link_in_data[3]    link_out_data[2]   scan_en       mon_tid
   7         link_in_data[4]    link_out_data[3]   test_mode
   8         link_in_data[5]    link_out_data[4]   core_clk
   9         link_in_data[6]    link_out_data[5]   core_rst_n
   10        link_in_data[7]    link_out_data[6]   link_rst_n
   11        link_in_clk        link_out_data[7]   spi_cs_n
   12        link_in_valid      link_out_clk       spi_miso
   13        link_in_data[8]    link_out_valid     spi_mosi
   14        link_in_data[9]    link_out_data[8]   spi_sck
   15        link_in_data[10]   link_out_data[9]   VDD
   16        link_in_data[11]   link_out_data[10]  VSS
   17        link_in_data[12]   link_out_data[11]
   18        link_in_data[13]   link_out_data[12]
   19        link_in_data[14]   link_out_data[13]
   20        link_in_data[15]   link_out_data[14]
   21        VDD                link_out_data[15]
   22        IOVSS              VDD
   23                           IOVSS
   24                           IOVDD
   ========= ================== ================== ============= =========

The pads of a side stand at an even pitch, which is the length between
the corner cells divided by the number of pads. The corner cells end
320 um from each die corner, so that length is 2,351.36 um on the north
and south sides and 1,805.66 um on the west and east sides. Each pad is
centred in its own slot to within 1 um, because its origin is rounded down
to the micron. The pitch and the centre of the first pad, measured from the
die's west edge on the north and south sides and from its south edge on the
west and east sides, are given below.

.. table:: Pad pitch

   ====== ============ ==================
   Side   Pitch (um)   First centre (um)
   ====== ============ ==================
   North  106.880      373.440
   South  97.973       368.987
   West   112.854      376.427
   East   300.943      470.472
   ====== ============ ==================

11 Sizes and margins
====================

The main sizes follow from the rules above. They are listed below with
their derivation.

.. table:: Sizes

   ================ ======== ==================================================
   Item             Size     Derivation
   ================ ======== ==================================================
   Credits          32       9 for the hit loop, 12 entries and 10 joins
                             (section 6.1)
   Request queue    32 + 1   at least one place per credit, so it cannot
                             overflow, and the head register
   Request table    32       one slot per credit, so a join cannot fail
   Fill queue       4 + 1    see below, and the head register
   Answer queue     64 + 1   32 answers, 12 Fetches and 1 Ready, 45 places,
                             rounded up to a power of two for Gray pointers,
                             and the head register
   Replay queue     8        more than the lookups in cycles 0 to 5
   Skid queue       8        more than the lookups in cycles 0 to 5
   MISS_ENTRIES     4        set from the trial synthesis, see below
   Fetch number     2 bits   one Fetch outstanding per entry
   Epoch            8 bits   count of Readys, repeats after 256 Readys
   ================ ======== ==================================================

The answer queue never holds more than 32 Answers, because at most 32
Requests and Flushes are unanswered. Each entry has at most one Fetch
waiting, so there are 12 at most, and one Ready can be queued after a
reset, which clears the queue. The 64 places therefore never fill, and
hits never wait for the port.

Fills take no credit and are always accepted, so the fill queue must drain
faster than the link fills it. The shortest Fill takes 6 link cycles, 60
ns. A place is written one link cycle after the last beat and freed when
the head register has copied the word and the read pointer has crossed
back, about 3 core cycles and 3 link cycles, or 51 ns. A single place
would just keep up. The core pops the head register in every cycle in
which it holds a Fill (section 5.1), so the queue is never held, and the 4
places and the head register cover the crossing delays with margin. The
receiver cannot stall the link.

``MISS_ENTRIES`` moves the size more than any other parameter, mainly
through the 144-bit line buffers. It is set after the first trial
synthesis to the value in 4 to 12 that brings the placed cell count
nearest 31,000, and the outstanding-miss limit follows it. Trial
synthesis gave 40,081 cells with 4 entries, 45,491 with 8 and 51,500 with
12, pads and macros included (run record 01 in ``runs/``). Every setting
lies above 31,000, so the smallest, 4, is used, and at most four misses
are outstanding.

The planned size is therefore about 40,000 synthesized cells at 4
entries, pads and macros included, in place of the first estimate of
about 31,000 placed cells. The gap comes mainly from the flop-based
crossing queues (the 64-word answer queue alone holds 3,072 bits), and
about 1,350 cells come with each further entry.

11.1 Placed cells by kind
-------------------------

Placement adds scan, clock trees, spares, antenna diodes, tie cells and
repair to the synthesized netlist. The placed cells of the sign-off
layout of run 12 are counted by kind below (``make census``), fill and
decap left out.

.. table:: Placed cells by kind, run 12

   ===================  ======  ===========  ==========================================
   Kind                 Cells   Area (um2)   Made by
   ===================  ======  ===========  ==========================================
   Logic                26,474  255,517      synthesis, and cones rebuilt by timing
                                             repair
   Flops                12,152  772,131      synthesis, swapped for scan flops
   Limit buffers        5,235   48,105       repair of slew, load, fanout and wire
                                             length
   Setup buffers        2,434   15,141       setup repair
   Tie cells            2,721   19,748       repair, beside the flops they hold
   Antenna diodes       2,326   12,661       one at each macro input and macro-driven
                                             gate, and antenna repair
   Clock tree           2,140   50,878       clock tree synthesis
   Scan enable tree     1,407   10,211       the scan stitching's own tree
   Spares               1,472   22,702       92 groups of 12 cells and their ties
   Hold cells           823     11,971       hold repair
   Placed               57,184  1,219,065    fill and decap left out
   ===================  ======  ===========  ==========================================

The large classes beside the logic have these causes.

* Every register is a scan flop with reset (``sg13g2_sdfrbpq``), since
  the kit has no scan flop without one. A register without a reset has
  its reset pin tied high, and the tie cells stand beside their flops,
  which gives 2,721 tie cells for 6,991 tied pins.
* The kit's fanout limit of 8 holds for every net, so a net with more
  loads needs a buffer tree. The scan enable reaches 12,256 pins and
  the reset trees about as many, and 4,774 buffers are needed by the
  fanout limit alone over all trees (the floor in the census). Of the
  9,058 buffers and inverters that layout added, 2,074 serve
  the scan enable and 1,693 the resets.
* Each macro input and each gate that a macro output drives has an
  antenna diode, because the macro abstracts carry no antenna data.
* Hold repair adds delay mainly in front of the macros' data inputs,
  whose library hold time is large (0.78 ns at the slow corner): 484 of
  the 823 hold cells of run 11 feed macro pins, 117 lie
  between pads and flops, and only 23 lie on scan chain links
  between flops, so stitching the chains in clock-leaf order would
  save no more than these.

Run 10 removed what did not serve the function. The placer had buffered
and sized the netlist as it spread the cells, against nominal wires and
before the clock trees, and those 8,967 buffers were replaced by repair
on the legal placement with 1,240 fewer cells in all. The repair margins
that run 08 kept for the missing RC corner (25% slew and 15% load) are
down to 10% and 5%.

11.2 Timing corners and margins
-------------------------------

Every step of the flow times each mode at the corners that sign-off uses:
the slow corner at maximum RC, 1.12 times the nominal capacitance, and
the fast corner at minimum RC, 0.88 times, both at nominal resistance.
Placement and global-route estimates scale the platform's per-length
values so, and routed wires are extracted as sign-off extracts them. On
the final database the flow then reads the worst setup and hold slack of
each mode and corner as sign-off does (run 12, ``make
timing-correlation``). The repair margins cover only what the estimates
miss.

.. table:: Repair margins

   ======================== ======== ==========================================
   Margin                   Value    Reason
   ======================== ======== ==========================================
   Setup, before routing    0.2 ns   global routes read the worst path 0.19 ns
                                     better than its extraction (run 08)
   Setup, routed wires      0.15 ns  keeps the aim of 0.1 ns in hand after
                                     the last reroute
   Hold                     0.1 ns   routing took 0.016 to 0.020 ns of the
                                     worst hold (run 11); aim 0.05 ns
   Hold, macro clock pins   0.15 ns  the specification's 0.05 ns and 0.1 ns
                                     that routing takes at the macro pins
   Slew, before routing     0.8 ns   a fifth of the 1.0 ns limit in hand for
                                     extraction (section 17.2); release 1.0
                                     repaired to the library's limit less 10%
   Load                     5%       nets that detailed routing lengthens;
                                     repair on routed wires follows
   ======================== ======== ==========================================

12 Protocol models
==================

The ordering and replay rules of sections 5 and 6 are model-checked
before the miss engine is written. ``model/messages.m`` models the
messages with two masters, two pages, two entries, one flush, a fill that
can be uncorrectable, a reset of either domain with the epoch, and a late
fill from before a reset. A message that a state does not expect is an
error. ``model/pipeline.m`` models the lookup pipeline cycle by cycle with
its tables, the stalls of section 4.3 and the joins. Both check
ownership, data, order and deadlock, and ``make model`` runs them. Their
sizes, results, omissions and counterexamples are given in
``doc/protocol_models.rst``. Every check passed there, and every seeded
weakening of a rule failed with its named error.

13 Scrub interval
=================

13.1 Model
----------

The scrub interval is derived from the model of blind SEC-DED scrubbing
in "Microelectronics Radiation Mitigation" (section Reliability). An array
of M words of w' bits, each bit failing at a rate lambda, and scrubbed with
period T, has a mean time to an uncorrectable word of

   MTTF_S = 2 / (M T lambda^2 w'^2).

The model counts independent single-bit upsets. A particle that upsets two
bits of one word (a multiple-bit upset in the sense of "Radiation-induced
Soft Errors: A Chip-level Modeling Perspective", section 1.2) is outside
it.

13.2 Mission and rate
---------------------

The mission is taken as 15 years in geostationary orbit, the longest case
listed in "Microelectronics Radiation Mitigation" (section Mission
Analysis). The references give SEU cross-sections but no per-bit upset
rate for an SRAM in orbit, so the rate is an assumption. It is taken as

   lambda = 1e-5 upsets per bit per day = 1.157e-10 per bit per second,

or about 417 FIT per bit in the unit of "Radiation-induced Soft Errors: A
Chip-level Modeling Perspective", section 1.3. This is chosen well above
the quiet-time rate of an unhardened bulk SRAM cell, so that the interval
also holds through solar particle events. It is applied over the whole
mission. It is to be replaced by a rate computed for the SG13G2 macro when
one is available. The target is an MTTF of the three arrays together of
at least 1,000 times the mission, 15,000 years.

13.3 Derivation
---------------

All three arrays are scrubbed in one sweep, so they share one period T.
Their words are given below with the MTTF that each has at the interval
finally chosen.

.. table:: Arrays in the scrubbing model

   ========== ========= ======= ============ ======================
   Array      Words M   Bits w' M w'^2       MTTF_S at T = 26.84 s
   ========== ========= ======= ============ ======================
   PVC data   1,024     72      5,308,416    33,200 years
   PVC tags   512       14      100,352      1,756,000 years
   IOTLB      1,024     45      2,073,600    85,000 years
   All                          7,482,368    23,560 years
   ========== ========= ======= ============ ======================

The failure rates add, so the period that meets the target is

   T <= 2 / (lambda^2 x 7,482,368 x 15,000 years) = 42.2 s.

A sweep is 512 PVC data reads, 256 tag reads and 1,024 IOTLB reads, 1,792
reads in all. A scrub read is requested SCRUB_INTERVAL + 2 core cycles
after the previous one was granted (section 3.4), and the 2 cycles are
neglected here. The interval that meets the target is therefore at most

   42.2 s / (1,792 x 7.142 ns) = 3,293,558 core cycles.

The reset value is the power of two below it,

   SCRUB_INTERVAL = 2,097,152 = 32'h0020_0000,

which gives T = 1,792 x 2,097,152 x 7.142 ns = 26.84 s and an MTTF of
23,560 years, 1,570 times the mission. MTTF_S falls with the square of
lambda, so at ten times the assumed rate the MTTF is 236 years, still 15
times the mission. A scrub read waits for a free slot, a few cycles behind
lookups and installs and at most about 520 cycles behind a flush sweep,
which lengthens T by less than 0.03%.

An uncorrectable word in a cache is not lost data. The scrubber writes it
invalid and the next lookup refetches it, so the MTTF above is the mean
time between refetches caused by upsets, not between wrong answers.
SCRUB_INTERVAL can be written over SPI to scrub faster where the
environment needs it.

13.4 Group table
----------------

The group table is not in this model. Each copy is rewritten from the vote
in every cycle, which is TMR with repair at the clock rate in the sense of
"Microelectronics Radiation Mitigation" (section Reliability). Its MTTF is
then limited by common-cause failures, a particle upsetting two copies of
one bit, and the 15 um spacing of section 10.2 is there to make those
rare.

14 Verification
===============

14.1 Testbench runs
-------------------

The self-checking testbench drives the pins from this document and
``doc/interface.rst``. Its runs are selected with ``+test=NAME`` and are
listed below.

.. table:: Testbench runs

   =========== ===============================================================
   Run         Checks
   =========== ===============================================================
   workload    sustained hit stream with MISS_ENTRIES misses outstanding,
               prints FIGURE link_cycles_per_request N, at most 2.0, and
               gives the activity for power
   mixed       stream with vector and table misses and flushes, own figure
   hit_bound   every hit answered within 7 core cycles of leaving the queue
   joins       16 or more requests into one PVC line during one miss
   flush       page, group and full flushes, a request to set 255 right
               after a group flush, several flushes behind one miss
   fill_ecc    single and double errors in fill data, refetch and reason 3
   array_ecc   single and double errors in every array, scrub, refetch into
               the failed way, answer from a good way
   spi         every register, status bytes, reads at the fastest spi_sck,
               STATUS read with a core reset falling from 3 link cycles
               before to 3 after the end of the command (00h with the
               fall 2 or more cycles before the end, 00h or 03h at 1
               before, 00h, 03h or 07h at the end, 03h or 07h at 1
               after, 07h at 2 or more after, and no other code)
   core_reset  core reset alone in mid-traffic with both queues partly full,
               a late fill, an access in the first cycle after, a core
               reset at 60 placements across the write of one answer
               into the empty answer queue, the link reset pin falling
               inside the core reset (120 ns), overlapping it by 5 ns,
               1 ns and 1 ps and after it by 2 ns and 150 ns with every
               queue busy, then a full credit window answered once and
               the epoch rule of the reset overlap
   link_reset  link reset during a fill, a request and an SPI write, two
               resets back to back, a late fill, an access in the first
               cycle after, a release inside a Fill with link_in_valid
               held high past the next Ready, four Fills cut by a link
               reset at 12 points and each line fetched exactly once more,
               bursts of Fills that wrap the fill queue's pointers, and
               the core reset pin at the overlaps and gaps of the
               core_reset run, link reset first, and an ID read, a STATUS
               read and a SCRUB_INTERVAL write whose ``spi_cs_n`` falls 0
               to 60 ns after ``link_rst_n`` rises, in steps of 3 ns
               (from 30 ns on each gives its result, the write status 00h
               with its effect or 01h without it, and an earlier frame
               may be ignored whole)
   mbist       memory BIST to done, and the load of the IR-drop check; a
               failing array, with STATUS read one link cycle at a time
               across the rise of BIST done, done's and then fail's
               synchronizer forced late, never done without fail; a
               read across the change from state 1 to 2 with one state
               bit forced late shows 1 or 2
   directed    writes into the three group-table copies, codewords of PVC
               and IOTLB installs in the macros, a single error at every
               bit of both codewords of both ways of one set, failed fills
               and a full flush in every miss entry, refetch into a way
               failed in its tag or data with 0 to 3 other misses waiting,
               BIST through a link reset, no Start taken from a Request or
               Flush whose low byte equals the epoch, core and link resets
               at offsets from -14 to +30 link cycles, register reads at
               core periods of 60 to 400 ns, a second reset released from
               157 ns before to 195 ns after the first in 24 trials with
               answers in flight, in both orders, and a full credit window
               answered after it
   =========== ===============================================================

The counterexamples of the protocol models are cases of these runs. The
group table has its own unit testbench for upsets,
``tb/group_table_tb.sv`` (``make group-table-bench``). The results of the
runs are given with the findings that they cover in
``doc/design_review.rst``.

14.2 Assertions
---------------

The lookup pipeline carries three concurrent assertions, listed below.
Each is sampled on the core clock and disabled while the core is in
reset, so every simulation of the RTL checks them in every run.

.. table:: Assertions in ``lookup_pipe``

   ================== ========================================================
   Assertion          Property
   ================== ========================================================
   hit_latency        A hit that waited neither for a slot nor in the replay
                      queue, and found the skid queue empty, is written into
                      the answer queue in cycle 6 after its pop.
   single_way_lookup  A lookup in cycle 5 never hits in both PVC ways or in
                      more than one IOTLB way.
   single_way_install An install that writes never leaves the line in a way
                      other than the one it writes.
   ================== ========================================================

The last two check in every run that no set holds one line in two valid
ways.

14.3 Coverage and mutants
-------------------------

Coverage and mutants are measured by sign-off over the testbench's
twelve runs, from release 2.1 with the synchronizer model of section 19.1
in every run, on the release 2.1 sources. The results of run 57 are
given below, beside those of release 2.0 (run 48).

.. table:: Coverage and mutants, run 57

   ======================= =========== ======== ======== ===========
   Measure                 Result      Percent  Floor    Release 2.0
   ======================= =========== ======== ======== ===========
   Lines                   1,445/1,453 99.45    90       99.17
   Branches                524/530     98.87    90       97.92
   Mutants, all modules    30/30       100.0    85       100.0
   Mutants, control logic  18/20       90.0     70       90.0
   ======================= =========== ======== ======== ===========

Before the ``directed`` run joined the testbench, 21 of 30 and 14 of 20
mutants were caught (run 06). Two code points are excluded from coverage
with their reasons in ``signoff/esino_iommu_c.common.toml``, and three
mutants of the draw were proved equivalent and replaced. Mutant 24,
which takes out the filter on the core state (section 8.2), survived the
restated ``spi`` check (run 54) and is caught by the ``mbist`` run's
read, which steps one link cycle at a time across the start of BIST.
Mutants 90 and 102, the fill queue's ``write_released`` stuck at 1 and
the answer queue's ``read_ack`` never reset, change no pin in the bench
runs (run 51). Both break the queue's reset handshake at its own ports,
are caught by the handshake proof and are sign-off fault entries
(section 19.6). The argument of run 13, which counted edges between
separate chains, is withdrawn.

15 RTL freeze
=============

The RTL in ``rtl/`` and the outline of section 10.1 are frozen as of
run 03, which was built from them. A later change of the RTL needs a
reason from a run record, a review finding or a failing test, and the
change is recorded with that reason. The outline is not changed.

The RTL changes made after the freeze are listed below with their
reasons. None of them changes a port or the outline.

.. table:: RTL changes after the freeze

   ================================ ==========================================
   Change                           Reason
   ================================ ==========================================
   stored words of the crossing     an answer written just before a core
   queues lose their reset          reset could leave as an all-zero grant
                                    (run 05, run ``core_reset``)
   the receiver aligns only on a    a release inside a Fill with
   low ``link_in_valid`` sampled    ``link_in_valid`` held high misaligned
   after the reset                  the receiver (run 05, run ``link_reset``)
   each fill beat is written into   in the form that the mutant check
   the payload by a constant select simulates, every Fill lost beats 2 to 9
                                    (run 05)
   the two outstanding counts of    the sign-off register check found no
   the lookup pipeline become a     partner for their synthesized names
   packed array                     (run 06)
   the one-bit phase, wait and      the sign-off register check found the
   write flag queues become packed  registers that read them differing
   vectors                          (run 07)
   ================================ ==========================================

16 Release 1.1
==============

Release 1.1 changes how ECC_COUNT and UPSET_COUNT are read and sets the
ID to 45534E02h (interface, section 9.3). It is a metal-only change of the
release 1.0 layout, made from the spare cells of section 10.5, so every
base layer and every mask above Metal5 stays as released. The files that
build release 1.0 are unchanged. The RTL and testbench changes of 1.1 are
the patches in ``eco/``, which make applies to a copy of the sources in
``build/eco/src``, and the change of the layout is the scripted stage
``flow/eco.tcl`` with the edit ``eco/edit.tcl``. These files stand in
commit 352299d, from which releases 1.0 and 1.1 are built (section 17).

16.1 Changed logic
------------------

The patched RTL is synthesized as release 1.0 was, and sign-off's
equivalence check compares it with the release 1.0 layout
(``make eco-cones``). The next state of 50 of 12,152 registers differs:
the 16 bits each of ``corrected_count``, ``failed_count`` and
``upset_count`` and bits 1:0 of the bridge's ``result_data``. Their cones
in the released netlist give the edit in the table below. Gate names are
those of the release 1.0 database, and the edit stops if a gate there
does not have the cell and inputs that it expects.

.. table:: Edit of release 1.1

   ====================== ================================ =================================
   Function               Change in the release 1.0 logic  Spare cells
   ====================== ================================ =================================
   clear of ECC_COUNT     the NAND that formed "write to   none, rewired in metal
   on a read              03h" takes the access net in
                          place of "access and write"
   read of ECC_COUNT      read select = NOR of that NAND   one NOR2
                          and the write flag
   ECC_COUNT bits 1:0     the data pin of each of the      four MUX2, loading the words
                          four low bits goes through a     counted at that edge
                          multiplexer on the read select
   clear of UPSET_COUNT   the NAND of the decode that      none, rewired in metal
   on a read              held the write flag takes the
                          address bit beside it on both
                          inputs
   read of UPSET_COUNT    read select = NOR of the clear   one NOR2, one MUX2 on bit 0
                          and the write flag; bit 0 loads
                          the upset of that edge
   ID bit 0 set to 0      the select of address 00h on     a spare tie-low net
                          bit 0 is tied low
   ID bit 1 set to 1      that select joins bit 1 through  one INV, one NOR2
                          an inverter and a NOR gate
   ====================== ================================ =================================

Nine spare cells of groups 45, 46, 53 and 89 are used, between 57 and
105 um from the pins they join, and a tie-low net of group 46 117 um
away (run 17). 1,095 spare cells remain, and the share of 2.01% of
section 10.5 is that of the release 1.0 layout.

16.2 Routing and masks
----------------------

No cell is added, removed, moved or resized, and filler and decap stay
where they are. The router moves neighbouring wires to make way for a
new one, so it works on a copy of the design in which every other net is
held as fixed special wiring (``scripts/eco_route_def.py``). The 36 nets
whose pins changed are routed whole on Metal1 to Metal3, and a held net
is given back to the router only where it blocks the way into a pin: one
net crossed a spare multiplexer's input on Metal2 and was moved. The
routed nets are then spliced into the edited design, whose other wiring
is that of release 1.0 exactly.

Rerouting a net whole takes its old wires off every layer. Eight of the
changed nets had wires on Metal4, six of them also on Metal5, and the
moved neighbour's Metal4 wire changes length, so those layers and Via3
and Via4 change as well (run 17). The masks that change are
Metal1 to Metal5 and Via1 to Via4, 9 of the 32 in the GDS; TopVia1,
TopMetal1, TopVia2, TopMetal2 and every base layer are unchanged
(``make eco-masks``, and sign-off's frozen check). Metal fill is drawn
again on Metal1 to Metal5 and kept as released on Activ, GatPoly,
TopMetal1 and TopMetal2 (``scripts/eco_fill.py``).

16.3 Timing
-----------

The change is held with the spare cells alone. At the changed registers
the least setup slack is +1.453 ns at the slow corner and the least hold
slack +0.239 ns at the fast corner, in every mode (run 17), and the
whole chip keeps the slack of release 1.0, given with the sign-off runs
in the release notes of release 1.1.


17 Release 1.2
==============

Release 1.2 is a new layout, every mask, of the release 1.1 function, with
ID 45534E03h (interface, section 9.2). It holds every data edge to
1.0 ns. Releases 1.0 and 1.1 held data nets only to the slow library's
own limit of 2.507 ns, its last table point, and the worst setup path of
release 1.0 had an ``xor2_1`` driving 160 fF in 2.05 ns. Edges that slow
fall in the coarse last interval of the delay tables (1.263 to
2.507 ns), draw short-circuit current, take up noise and widen the window
in which a transient pulse is captured.

The main line of the repository is release 1.2. Releases 1.0 and 1.1 are
built and signed off from commit 352299d, the last that holds their
sources, constraints, flow and sign-off configuration: make unpacks that
commit into ``build/earlier`` and runs its own Makefile there
(``earlier.mk``). No file of release 1.2 reaches them, and each GDS is
compared with the released one byte for byte. The outline, pad ring,
macro placement, power grid, fences and spare-cell plan are those of
release 1.0.

17.1 Limits
-----------

Each mode's constraints source ``constraints/limits.sdc``, and sign-off's
configuration of release 1.2 (``esino_iommu_r12``) holds them to 1.0 ns
and a fanout of 8. The locked limits are unchanged.

.. table:: Electrical limits of release 1.2

   ==========================  =========  ====================================
   Pins                        Limit      Reason
   ==========================  =========  ====================================
   Every pin (design)          1.0 ns     inside the slow tables' fine range,
                                          under the 1.263 ns point
   Clock paths                 0.6 ns     the board's ``sg13g2_buf_4`` gives
                                          the clock pads 0.531 ns (run 22)
   Fanout, every net           8          the kit's limit
   Capacitance                 library    repaired with 5% in hand
   Output pads at the board    pad        the 21 pads' outside pins and ports
   load                        tables     switch in about 2.5 ns into 10 pF
   Monitor pads' pins and      1.0 ns,    the analog pad's arc gives 200 ns
   ports                       missed     at any load (README, Known issues)
   ==========================  =========  ====================================

The timer takes the tightest of the design, port, clock and library
limits for each pin, and a port limit can only tighten. No form of the
constraints therefore keeps the design's 1.0 ns off the output pads'
outside pins and ports. Sign-off lists those pins as board loads, holds
their load to the pads' delay tables and does not judge their slew, and
the hand-off constraints and the integration notes (section 11) say so.
The monitor pads' pad-to-pad arc, a resistor with a 200 ns table at any
load, is taken out of timing, since the monitor pins join nothing in the
core. Their two pad pins and two ports therefore miss the design's
1.0 ns, at 200 ns and 150 ns when the arc is timed, and no timer that
reads the constraints judges them; the project's transition report times
them with the arc and fails them (README, Known issues).

17.2 Repair
-----------

Every repair up to global routing works to 0.8 ns: the flow sets the
design's limit to that value in its own sessions of placement, clock
tree and global routing, so that the sizing and buffering for setup keep
the margin too. With a slew margin on the design repair alone, the setup
repair sized gates down to 1.0 ns and extraction took 56 pins over the
limit, up to 1.580 ns (run 23). Global routing repeats its repair, up to
three rounds, on the routes that the incremental router lays anew, until
no pin is over 0.8 ns (run 25).

The repair on extracted wires, after detailed routing, has 1.44 um of
free row a gap, less than the smallest buffer, and no hold repair
follows it. It keeps 5% of the constraints' 1.0 ns in hand, because a
few nets that detailed routing lays far round their global routes come
near the limit (0.999 ns in run 27). It reports the cells it adds and
resizes, stops the flow through legalization if it needs more room than
the rows have, and is followed by a hold check at the fast corner that
stops the flow on a negative slack. In run 29 it added 9 cells and
resized 6, and hold stayed at +0.061 ns.

The repair at global routing puts buffers in front of about half of the
macro inputs, each of which has a diode below its pin (section 11.1).
Each diode is then moved to the
net that reaches its pin, since an SRAM address net without one broke
the antenna rule in sign-off (run 26).

``scan_en`` and ``test_mode`` are constant under the case analysis of
every mode, so neither the repair nor the timer's limit check would see
their trees. Each repair lifts the case analysis on both ports in the
functional mode and puts it back after. The project's own transition
check (``make check-slew``) times both trees in scan shift with the case
lifted, at both corners, and fails on any pin over 1.0 ns. On release
1.0 the scan-enable tree reached 1.450 ns (run 22).


18 Release 2.0
==============

Release 2.0 is the release 1.2 function, ID 45534E03h included, on a
smaller die: the same pads in the same order and sides, the same clocks,
modes, constraints and limits (section 17.1), and 18% less silicon.
Software cannot tell the two dies apart. The RTL and testbench are those
of release 1.2 unchanged, and the answer queue keeps its 64 places: its
Gray pointers need a power-of-two depth, and at four miss entries it
must hold 32 Answers, 4 Fetches and 1 Ready.

The main line of the repository is release 2.0. Release 1.2 is built and
signed off from its release commit, 0df9892, as releases 1.0 and 1.1 are
from commit 352299d: make unpacks the commit into ``build/r12`` and runs
its own Makefile there (``earlier.mk``), and its GDS is compared with the
released one byte for byte. The outline, pad positions, supply feed
points, flow settings and sign-off configuration of release 2.0
(``esino_iommu_c``, which includes the locked limits of the compact die
and no other limits file) are its own.

18.1 Outline
------------

Release 1.2's die is core-limited: its core was fixed at RTL freeze at
53% starting utilization (section 10.1), and the cell rows outside the
macros were 45% occupied in its final layout. The south side's 24 pads
at 85 um need 2,040 um between the corner cells, which sets the smallest
core width at 1,880 um. Release 2.0 takes the pad-limited core,
1,900.32 x 1,425.06 um on the cell grid (3,959 sites by 3,393 rows, 4:3),
which leaves the south side 20 um spare, with its lower-left corner at
(400.32, 400.68) um as before. The die adds 400 um a side as in the base
part and is 2,700.96 x 2,226.42 um, or 6.013 mm2, against 7.316 mm2
(18% less). The locked goal holds the die to at most 6.3 mm2, which
leaves one step of the outline, a core of about 1,960 x 1,470 um, for the
case that the pad-limited core could not route or time; it was not
needed (section 18.4).

This is a change from the base part's 53% starting utilization. Over
the core less the keep-out (2.646 mm2), the cells and macros fixed at
RTL freeze (1.117 and 0.758 mm2) fill 71%, and release 1.2's placed
cells (1.246 mm2) with the macros 76%. The area is budgeted by region
as below; the rows of each region are those left by the macros, their
10 um halos and the keep-out, as the project's region report measures
them (``make region-report``, run 33).

.. table:: Rows by region of the compact die

   ==========================  ==========  ==================================
   Region                      Rows        Holds
   ==========================  ==========  ==================================
   Central column              0.979 mm2   the data flow from the inbound to
                                           the outbound pads: queues, lookup
                                           pipeline, group table, miss engine
   Six west channels           0.348 mm2   each PVC data macro's read and
                                           address registers, its hold cells
                                           and the PVC correction and compare
   Five east channels          0.286 mm2   the same for the tag macro and the
                                           IOTLB ways
   Beside the keep-out         0.087 mm2   logic of the east units
   ==========================  ==========  ==================================

The central column is 687 um of rows between the macro halos, against
978 um in release 1.2, and cannot hold all the logic at a routable
density, so the channels under the macros, 118.7 um on the west and
115.9 um on the east, are planned as logic rows. No soft blockage stands
at a channel mouth: the congestion map of the trial (runs 33 to 35) calls
for none.

18.2 Pads and floorplan
-----------------------

The pads keep the order of section 10.9 on the same sides. The corner
cells end 320 um from each die corner, so the length between them is
2,060.96 um on the north and south sides and 1,586.42 um on the west and
east sides, and each side's pads stand at an even pitch, each centred in
its slot to within 1 um. The south side's pitch of 85.873 um keeps the
5 um between pads that section 10.1 asks. Every pad moves towards the die
centre by the change of its slot; the integration notes, section 12,
give the coordinates.

.. table:: Pad pitch

   ====== ============ ==================
   Side   Pitch (um)   First centre (um)
   ====== ============ ==================
   North  93.680       366.840
   South  85.873       362.937
   West   99.151       369.576
   East   264.403      452.202
   ====== ============ ==================

The macros keep the arrangement of section 10.2: the six PVC data macros
in a column on the west core edge and the tag and four IOTLB macros on
the east edge below the keep-out, each R0 with its pins on the lower edge
above a channel of its own. The west macros stand at a pitch of
237.51 um and the east at 235.01 um. Each macro's read registers and the
gates between its read data and those registers are held to a 30 um
strip at its pin edge: left free, the placer drew one register's load
mux 130 um up into the next channel (run 34). The group table's three
copies stand in fences 20 um apart in the central column, and the
250 x 250 um keep-out stays at the core's north-east corner.

The project's floorplan check holds release 2.0 to its own targets:
71% starting utilization within 5 points, the keep-out empty and
obstructed on every routing layer, every port on its side with the
supply pads counted by side, eleven R0 macros with their pins on the
lower edge and at least 100 um of channel below, the fences at least
15 um apart, eight chains within 5% and signal routing from Metal1 to at
most TopMetal2. Release 1.2's targets (53%, 40 um channels) stay in its
own commit and run there.

18.3 Grid and reset trees
-------------------------

The grid is laid again for the smaller core from the same twelve core
supply pads: Metal1 rails, Metal5 straps of 3 um at a 20 um pitch across
each macro, TopMetal1 and TopMetal2 straps of 10 um at a 100 um pitch
over the core from the 80 um core ring, and straps from the north and
south supply pads to their rings. The drop is judged from feed points at
the pad ends of the straps on the compact die's supply pads.

Each net that drives more than 64 reset pins, but for nets driven by a
tie cell, gets a placed buffer tree of its own, built as the scan-enable
tree is, with buffers sized by level and kept from the repairs: the core
reset (956 buffers) and the link reset (91). Left to the repairs, the
core reset reached the IOTLB's registers through 48 buffers in series and
missed recovery by 0.59 ns at global routing (run 33), and with a tree
that the repairs could still rework, 0.003 ns after routing (run 35).

Hold is repaired at global routing after the repair rounds on new
routes, since those rounds rebuffer the BIST nets that fan out to every
macro and sped up paths into inputs whose hold time at the fast corner is
0.395 ns (run 38), and with 0.25 ns of hold uncertainty at the macros'
clock pins (run 42).

18.4 Layout rules of the compact die
------------------------------------

Three more rules follow from the first sign-off of the compact die
(run 40):

- Clock leaf clusters span at most 120 um, more than a macro with its
  halos, so that no leaf net crosses a macro: one that did reached
  164.6 ps at the typical corner against sign-off's 150 ps (run 45). A
  span of 60 um doubled the tree (run 46).
- The antenna repair after detailed routing goes round up to three
  times, the later rounds with a diode beside each gate that the report
  names, and the flow stops on any net left. The pads' LEF gives their
  outputs no diffusion area, and two inbound pad nets on TopMetal1 could
  not be bridged (runs 43 and 44).
- The front-end fill lays its GatPoly fill across its Activ fill, as the
  kit's own fill does. The smaller die's macros and pads, which sign-off
  reads as black boxes, and its bond pads leave less room for fill, and
  the denser rows hold far fewer decap cells than release 1.2's: with
  the fill of release 1.2 the die held 12.5% of GatPoly against the
  kit's global minimum of 15% (run 40), with this fill 17.0% (run 45).
  Activ stands at 35.5% against its minimum of 35%.

The pad-limited outline routed and timed with these rules, so the larger
outline of section 18.1 was not taken.


19 Release 2.1
==============

Release 2.1 is release 2.0 with two faults mended and the ID set to
45534E04h. In release 2.0 a STATUS read could show BIST
done without BIST fail on a failing array for one link cycle, because
the two bits are set at one core edge and cross on synchronizers of their
own, each of which can take two or three link edges. From release 2.1 on
the link domain takes done three core cycles after it rises (section
19.4). In release 2.0 the SPI pin synchronizers were cleared by the
link reset, so a frame that started within about 40 ns after the rise of
``link_rst_n`` was ignored and read as status 00h. From release 2.1 they
are not reset (section 6.4). The changes need three core-clock flops and
a tie-high net and are made as a metal-only change of the release 2.0
layout from its spare cells (section 19.7). Everything else is release 2.0's: pads, outline, grid,
clocks, modes, constraints and limits.

The main line of the repository is release 2.1. Its RTL and testbench
changes are patches in ``eco/``, which make applies to a copy of the
sources in ``build/eco/src``, and the files that build release 2.0's
layout are unchanged, so make rebuilds release 2.0's database as the
start of the change. Release 2.0 itself is built and signed off from its
release commit, 25ee5c9, as release 1.2 is from 0df9892 (section 18).

19.1 Synchronizer skew in simulation
------------------------------------

A first stage that samples a changing input, or that leaves reset with
its input high, can resolve either way, so in silicon each chain of a
``sync_cell`` takes two or three destination edges to pass a change.
Bits that change at one source edge pass independently, but a change
never arrives after a later change of another bit of its bus, because
the crossing bound is under the source period.
Until release 2.0 every simulation took exactly two.

The testbench's synchronizer model (``tb/sync_skew.sv``) gives each bit
of each chain one more edge on a drawn change, or at the end of its
reset when its input is high. The draw is made per event from the run's
seed and the instance name. A later change of a bit never overtakes an
earlier one. ``+sync_skew_force=NAME[BIT]`` gives every change of the
named chain the extra edge, and the bench can name chains while it runs,
so that a check never rests on a seed. Sign-off reads the model as the
simulation model of the kit flop ahead of the RTL, so its ``sync_cell``
stands in for the RTL's in every RTL run of the bench, coverage and
mutant checks. The netlists are flat and hold no ``sync_cell``, so the
gate-level runs keep two plain flops a chain. Synthesis reads only
``rtl/``, and the synthesized netlist of release 2.0 is the same file,
byte for byte, with the model in place (run 51).

19.2 Figures restated for two or three edges
--------------------------------------------

Every check of the testbench and every figure of this document and of
``doc/interface.rst`` that counted two edges a chain was read again
before the model went on. The ones that change are listed below, each
restated for n or n+1 edges; the others already allowed the extra edge
(the outbound window after a core reset of section 8.1, the fifth edge
that clears STATUS bit 2, the MISO hold of 45 ns, the reset grace of
200 ns of the bench, and the order check of the register reads around a
link reset, whose offsets stand at least 20 ns apart).

.. table:: Checks and figures restated

   ============================ ========================= =========================
   Check or figure              Two edges a chain         n or n+1 edges
   ============================ ========================= =========================
   ``spi`` run, STATUS read     00h, then 03h exactly     by the fall's offset from
   across the fall of           once, then 07h            the end of the command:
   ``core_rst_n``                                         00h at -2 or earlier,
                                                          00h or 03h at -1, any of
                                                          the three at 0, 03h or
                                                          07h at +1, 07h at +2 or
                                                          later (interface 9.2)
   ``flush`` run, fetches of a  2                         2, or 1 when the pair was
   pair ahead of a Flush                                  fetched once
   Epoch after both reset pins  1 after any overlap       1 after an overlap of
   low                                                    5 ns or more, 1 or the
                                                          next after a shorter one
                                                          (interface 5 and 10)
   Credit loop of a hit         171.4 ns, 9 credits       171.4 to 188.5 ns, 10
   (section 6.1)                                          credits
   Core state in the link       arrives one cycle later   three or four link edges
   domain (section 8.2)                                   after the core edge
   Gray pointer copy (7.2)      never two bits at once    old or new value; a late
                                                          bit can arrive with the
                                                          next change
   ============================ ========================= =========================

With the model on and the checks as they stood in release 2.0, 24 of the
240 runs of seeds 1 to 20 failed on the unchanged release 2.0 RTL (run
51): 13 ``spi`` runs on the STATUS count, 10 ``flush`` runs on the fetch
count and one ``joins`` run, in which a page used earlier in the run
shared the test page's first-level word, so that its fetches were counted
from the start of the run. Each passed with the model off on the same
seed. The first two were checks too exact for the part and were
restated; the third was a fault of the bench, which now counts from the
start of the test. None was a fault of the part. After the restatement
the same 240 runs passed but for the 20 ``mbist`` runs, which fail on the
fault of section 19.4, and all 240 pass on the release 2.1 sources.

19.3 Checks by crossing kind
----------------------------

Sign-off's crossing check proves the structure only: every signal from
the other domain enters a two-flop chain, and every queue word is read
under a synchronized Gray pointer. The other properties of each crossing
are checked as listed below. The checks of the chip bench's runs run in
every RTL run under the model of section 19.1, so the coverage and mutant
checks repeat them too. The queue checker is bound into every queue,
which sign-off's bench may not do, so it runs in the project's own builds
of the chip bench (``make soak``) and in the queue's unit bench.

.. table:: Checks by crossing kind

   ================= ============================ ===================================
   Kind              Crossings                    Check
   ================= ============================ ===================================
   Gray coding       the write and read pointers  the checker bound into every queue
                     of the five queues           (``tb/cdc_checks.sv``): at most one
                                                  bit of a pointer changes at a
                                                  source edge while neither side is
                                                  held, and each bit of the copy is
                                                  the pointer's bit as sampled two
                                                  or three edges before; the proof
                                                  ``gray`` (section 19.5)
   Data stability    the words of the five        the same checker: a word is not
                     queues                       changed or written again from its
                                                  write until the read side copies
                                                  it, and the read side presents
                                                  only unread words; the proofs
                                                  ``order`` and ``old``
   Reconvergence     each queue's reset           the proofs ``release``, ``hold``
                     handshake                    and ``handshake``; the queue's
                                                  unit bench (``make cdc-bench``)
                     core state, two bits         the ``mbist`` and ``spi`` runs
                                                  (section 8.2)
                     BIST done and fail           the ``mbist`` run, both draw
                                                  orders forced (section 19.4)
                     SPI pins, three bits         the ``spi`` run under the model,
                                                  with the MISO hold check
   Reset domains     both reset pins, either      the ``core_reset`` and
                     order, any overlap, with     ``link_reset`` runs, the unit
                     traffic                      bench's reset episodes and the
                                                  proofs, whose resets fall at any
                                                  time
   Pulse width       reset pins, at least         ``make cdc-short-reset`` and the
                     100 ns; both reset pins      proofs' short-reset cases show
                     low together, at least       the fault that a shorter reset
                     5 ns for the Ready count;    gives; the epoch check of the
                     ``spi_sck`` at its fastest   reset runs; the ``spi`` run
   ================= ============================ ===================================

The soak runs of the model stand outside the sign-off bench, so that its
time and its twelve runs stay as they were for the coverage and mutant
checks: ``make soak`` runs the ``spi``, ``core_reset``, ``link_reset``
and ``directed`` runs at eight seeds, and ``make cdc-soak`` the queue's
unit bench at eight seeds. CI and ``make signoff`` run both.

19.4 The BIST result pair
-------------------------

The memory BIST sets done and fail at one core edge, and both go to the
link domain on ``u_sync_core_status`` with the core state, one chain a
bit. When done's chain takes two link edges and fail's three, a STATUS
read in that link cycle returns BIST done without fail on a failing
array (0Ah in state 2), which the interface does not allow: a read that
shows done shows the result. The ``mbist`` run reads STATUS one link
cycle at a time across the rise of done on a failing array, first with
done's chain forced late and then fail's, and fails on release 2.0 (run
51).

From release 2.1 the link domain takes done from the last of three core
flops (``bist_done_delay``) that follow the BIST's done. Fail reaches its
first synchronizer stage at most 7.0 ns after the edge that set it (the
crossing limit of section 7.2) and is held there from the first link
edge after it, or from the next when that first sample resolves late,
which is at most 17.0 ns after the edge plus the flop's sampling window.
Done reaches its first stage three core cycles, 21.4 ns, after that edge
at the earliest, so it is sampled high only after fail is, however either
chain resolves. The pins ``mbist_done`` and ``mbist_fail`` are taken
before the delay and are unchanged.

19.5 Proofs of the queue
------------------------

The queue ``cdc_fifo`` alone is proved with SymbiYosys (``make formal``)
at ADDR_BITS 1 and 2, with two free-running clocks, each rising at most
twice between two rises of the other, which covers 7.142 ns against
10 ns. Each bit of each chain passes a change in two or three edges of
its own clock, chosen freely per change, and never overtakes an earlier
change. Each reset, once asserted, covers at least 10 rising edges of
both clocks and falls at any time relative to the other reset and to
traffic. This is the interface's minimum of 100 ns on each reset pin with
both clocks running, since the reset synchronizers assert at once and
release two or three own edges after the pin.

The queue never examines the data that it carries. ``write_data``
reaches only the storage words and the head register, and no control
decision depends on a stored value. One tracked word among words written
as zero, pushed at a freely chosen position, shows any loss, doubling,
reordering or stale read of any push, so a width of one bit stands for
every width. The pointers and their Gray code work alike from one address
bit up, and the proofs at one and two address bits reach the empty and
full queue and a full pointer wrap, which are the cases of the 2- to
64-place queues of the chip. The reset assumption involves no data and
leaves this argument as it is.

.. table:: Properties of the queue

   ========== ================================================= ============
   Property   Statement                                         Result
   ========== ================================================= ============
   release    each side is free from its 17th own rising edge   unbounded,
              after the later of both resets ends               both widths
   hold       neither side moves a pointer while the other is   unbounded,
              held                                              both widths
   gray       a pointer changes at most one bit at an own edge  unbounded,
              while neither side is held; the clear of a held   both widths
              side is exempt
   order      no word is lost, doubled or reordered between     unbounded,
              resets                                            both widths
   old        no word written before a reset of either side is  unbounded,
              read after it, but for a copy made before the     both widths
              reset reached the read side (section 8.1)
   handshake  a side's released flag rises only after the other unbounded,
              side has answered this side's latest reset with   both widths
              an acknowledge, and after the echo of it was seen
              at two own edges in a row; a side takes a word
              only while released and not seeing the other
              side held, and sees the other side released only
              after it was
   ========== ================================================= ============

Every property is proved unbounded by property-directed reachability, so
no depth limits it; a cover shows a full pointer wrap followed by the
tracked word at index twice the depth in 60 steps at both widths. A
release bound of 16 edges fails. Each property fails on a bad input of
its own (``make formal-bad``), and a property that no engine decides
within its time-out fails the target. With a reset of one own edge the
``old`` and ``order`` properties fail at steps 35 and 41: the read side
reads a slot that was never written, as the unit bench showed (run 52).
Run 53 gives the times.

19.6 Faults of the reset handshake
----------------------------------

Four faults of the queues' reset handshake passed every bench run up to
release 2.0: two mutants of sign-off's draw, mutant 90 (the fill queue's
``write_released`` stuck at 1) and mutant 102 (the answer queue's
``read_ack`` never reset), and two faults made by hand (``write_ack``
without reset, and the released flag set on the echo alone). Release 1.0
argued the two mutants harmless at the pins by counting edges between
separate chains (run 13), which the skew model does not allow. What each
fault now meets is listed below (runs 51 to 53).

.. table:: Faults of the reset handshake

   ================================ ================ ================ ================
   Fault                            Chip bench       Unit bench       Proofs
   ================================ ================ ================ ================
   ``write_released`` stuck at 1    passes           caught: a word   ``handshake``,
   (mutant 90)                                       written before   ``hold``,
                                                     a write reset    ``order``, ``old``
                                                     read after it
   ``read_ack`` never reset         passes           passes           ``handshake``
   (mutant 102)
   ``write_ack`` without reset      passes           passes           ``handshake``
   released on the echo alone       passes           caught only with ``handshake``
                                                     resets under the
                                                     minimum
   ================================ ================ ================ ================

The chip bench cannot see them from the pins. With mutant 90 the fill
queue offers its stale head three core edges after a link reset at the
earliest, while ``link_rst`` rises within two or three, and the core
frees every entry while ``link_rst`` is high, so the stale words drain
with no entry waiting. The other three move a side's release or the
rise of ``write_ready`` by one cycle at the end of a handshake, when
nothing is queued. Each of them breaks the handshake of section 8.1 at
the queue's own ports, however: the side releases on an acknowledge that
answered an earlier reset, or on one sample of the echo. So each fault
is a sign-off fault entry that must fail ``make formal-handshake``, and
mutant 90 also fails the unit bench. The two mutants stay survivors of
sign-off's mutant check, which runs the chip bench only, within its bar.

19.7 The metal-only change
--------------------------

The patched RTL is synthesized as release 2.0 was, and sign-off's
equivalence check compares it with the release 2.0 layout
(``make eco-cones``). The next state of 4 of 12,152 registers differs:
bits 2:0 of the bridge's ``result_data``, which carry the ID, and the
first stage of the BIST done synchronizer. The six stages of the SPI pin
synchronizer differ in their reset alone. The spare flops of release
2.0, 148 in all, are on the core clock alone, spread over 137 leaf nets
(``make eco-spare-census``), so a change that needs core-clock flops only
can be made in metal. The edit is listed below. Gate names are those of
the release 2.0 database, and the edit stops if a gate there does not
have the cell and inputs that it expects.

.. table:: Edit of release 2.1

   ======================== ================================== ==============================
   Function                 Change in the release 2.0 logic    Spare cells
   ======================== ================================== ==============================
   ``bist_done_delay[2:0]`` three flops from the BIST's done;  three scan flops of groups 32
                            the last drives the data pin of    and 33 on their own clock
                            the done synchronizer's first      leaves, 80 to 116 um from the
                            stage                              synchronizer, with scan select
                                                               and scan data kept tied low
   their reset              the core reset from a tree net     one buffer of group 32
                            with a load to spare and no wire
                            above Metal5
   ID bits 0 and 1 to 0     the select of address 00h on each  a spare tie-low net of group
                            bit's gate is tied low             33, 3 and 4 um away
   ID bit 2 to 1            the select of address 00h joins    one MUX2 of group 33, 56 um
                            that bit's gate through a          away
                            multiplexer
   SPI pin synchronizer     the reset pins of its six stages   the spare tie-high net of
                            leave two nets of the link reset   group 33, 61 to 141 um away
                            tree for a constant 1
   ======================== ================================== ==============================

Every core reset net near the new flops already drives the fanout limit
of 8, and the upper nets of the reset tree run on TopMetal1, which the
change keeps, so the reset reaches the spare buffer on a branch of about
980 um on Metal1 to Metal5. The three flops are not on a scan chain.
Five spare cells are used and 1,105 remain.

No cell is added, removed, moved or resized, and filler and decap stay
where they are. As for release 1.1 (section 16.2), the router works on a
copy of the design in which every other net is held as fixed special
wiring: the 18 changed nets are routed whole, and 12 held nets were given
back to the router in a second round where they blocked the way to a pin.
The masks that change are Metal1 to Metal5 and Via1 to Via4, 9 of the 32
in the GDS; TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer
are unchanged (``make eco-masks`` and sign-off's frozen check). Metal
fill is drawn again on Metal1 to Metal5 and kept as released on the other
layers. ``make picture-eco`` draws the changed wires over the cells
(``doc/images/layout_r21.png``).
