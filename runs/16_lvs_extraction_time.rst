.. ===========================================================================
.. 16_lvs_extraction_time.rst : LVS extraction time and its time-out
.. ===========================================================================

=================================================
Run 16: LVS extraction time and the tool time-out
=================================================

Release 1.0 (fb72b93, with its documents at af29fcd) was built once more
by ``make signoff`` from a clean clone on another machine of the same
kind. It took 108 min, against 49 to 57 min for runs 14 and 15, and
ended in SIGNOFF FAIL on LVS alone, because the layout extraction had
not finished within its time-out:

.. code-block:: text

   ERROR lvs          19 of 20 items passed, 4929 s
           error run: magic had not finished after 60 minutes (patience = 3
           triples every time-out); see .../signoff/esino_iommu/lvs/extract.log
   SIGNOFF FAIL esino_iommu (not signed off): 27 passed; failed: lvs;
           not applicable: lock, frozen, rebuilt, levels, faults, record

On that machine LVS alone, from a scratch configuration with eight times
the base time-outs, passed in 4,621 s, of which the extraction took
67 min. Every other check and figure of that run equalled release 1.0.

Where the time goes
===================

LVS writes its own copy of the GDS for the extraction, which then reads
it, extracts each cell and the top cell, and compares. The file times in
the LVS folder of runs 14, 15 and 16 give the phases of a whole run on
this machine.

.. table:: LVS phases inside a whole sign-off run (min)

   ======  ==================  ==============  =================  ==========
   Run     GDS read and cells  Top cell        Extraction total   LVS check
   ======  ==================  ==============  =================  ==========
   14      34.5                4.0             38.5               45.0
   15      27.9                3.9             31.8               39.1
   16      32.7                4.0             36.7               43.5
   ======  ==================  ==============  =================  ==========

The copy that the extraction reads holds no metal fill: the fill shapes
of the GDS (datatype 22) are left out, and a fill square of the GDS
finds nothing at its place in the copy. Its top cell holds 209,940 cell
uses and 4.16 million shapes, the routing and the via cuts, which the
copy draws one by one (2.43 million cut rectangles, most of them in the
power grid's via arrays). The extraction of that copy was timed by hand,
with the same technology file and commands, in three versions run side
by side: as written, without the 66,309 filler cells, and without those
and the 86,097 decap cells.

.. table:: Extraction of the sign-off copy by hand (s)

   ===============================  =========  ==================  =======
   Copy                             GDS read   Cells and top cell  Total
   ===============================  =========  ==================  =======
   as written, 209,940 uses         1,714      258                 1,973
   without filler, 143,631 uses     1,721      224                 1,945
   without filler and decap,        1,725      139                 1,864
   57,534 uses
   ===============================  =========  ==================  =======

Reading the GDS takes 87% of the extraction and does not depend on the
number of cell uses: the decap and filler cells add under 2 minutes to
the top cell's extraction and nothing to the read. The time is the read
of the routed top cell. The metal fill is not read at all, so no other
form of the fill (cells or arrays) can make the extraction faster, and
the GDS was left as released. The decap and filler cells fill every
empty site, as the requirements ask, and are kept.

Fix
===

The sign-off configuration now sets ``patience = 8``
(``signoff/esino_iommu.common.toml``, commit 9bd3f28), which gives the
extraction a time-out of 160 min: twice the 67 min that it took alone on
the slower machine, with room for the load of a whole run there. Every
other tool gets 2.7 times the time-out under which it passed on that
machine. The locked limits are unchanged. The same commit moves the
``design`` key out of the shared file into each configuration, so that
the configuration of release 1.1 can share it.

Result
======

``make signoff`` from a clean clone of 9bd3f28 with an empty home folder
took 53 min on 8 threads and gave SIGNOFF PASS with the lock:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          25 of 25 items passed, 2609 s
   SIGNOFF PASS esino_iommu: 29 passed; not applicable: frozen, rebuilt,
            levels, faults, record
   PASS scan-sim: 8 chains of 1519, 1519, 1519, 1519, 1519, 1519, 1519, 1519 flops
   largest difference 0.6 ps, within the aim of 20 ps

Every project check passed and each bad case failed its check. The
final DEF and GDS are byte for byte those of runs 14 and 15 (SHA-256
185f79c2... and 17228b3e...), and ``runs/signoff.csv`` was written equal
to the committed file. The extraction took 36.7 min of the 160 min it
now has.

.. table:: Before and after

   ============================  ======================  ====================
   Item                          Before                  After (run 16)
   ============================  ======================  ====================
   Extraction time-out           60 min (3 times base)   160 min (8 times)
   Slowest extraction seen       67 min alone, slower    36.7 min in a whole
                                 machine                 run, this machine
   Verdict                       FAIL on the slower      PASS
                                 machine
   ============================  ======================  ====================

The run on the slower machine was not repeated here, since only its
report reached this project; the margin rests on its 67 min.
