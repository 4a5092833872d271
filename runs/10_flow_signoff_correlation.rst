.. ===========================================================================
.. 10_flow_signoff_correlation.rst : flow timing against sign-off
.. ===========================================================================

==============================================
Run 10: flow timing against sign-off, and fill
==============================================

Run 08 passed sign-off with a worst setup slack of +0.031 ns, while the
flow's own final report on the same database read +0.387 ns. This run
first timed the run 08 database in the router's timer with each of the
differences between the two set aside in turn, and then rebuilt the chip
three times from synthesis with the causes removed. Every build took
about 5 min on 8 threads. The timing of the first rebuild was compared
with ``signoff run --only slack,electrical,clocks``.

1 The run 08 database
=====================

The flow timed the slow corner at the kit's nominal RC and sign-off at
maximum RC, 1.12 times the nominal capacitance at the same resistance,
with 0.88 at the fast corner. Two further differences were found. The
flow extracted with the router's own engine, which gave a quarter of the
resistance of sign-off's extraction on the same rules (3.0 against 11.7
MOhm summed over all nets) and 3% more capacitance, and it timed the
standard cells with the kit's Liberty, a later revision than the
platform's Liberty that sign-off reads, with other pin capacitances.

The table below gives the worst slack of the run 08 database in the
router's timer for each combination. The last row is sign-off's.

.. table:: Run 08 database, worst setup (func, slow) and hold (scan_shift, fast)

   ========================  ==============================  ==========  ==========
   Standard-cell Liberty     Parasitics                      Setup (ns)  Hold (ns)
   ========================  ==============================  ==========  ==========
   kit                       router, nominal (flow, run 08)  +0.387      +0.075
   kit                       router, 1.12 and 0.88           -0.048      +0.083
   kit                       sign-off's SPEF                 -0.076      +0.052
   platform                  router, 1.12 and 0.88           +0.057      +0.104
   platform                  sign-off's SPEF                 +0.031      +0.076
   sign-off                  sign-off                        +0.031      +0.074
   ========================  ==============================  ==========  ==========

With the same Liberty and parasitics the router's timer gave sign-off's
setup slack to the picosecond, so the timers agree and the whole gap lay
in the corners (0.43 ns), the Liberty (0.11 ns on this path, in the other
direction) and the extraction (26 ps of setup and 28 ps of hold). None of
the extractor's options (coupling reach, context depth, exact pricing)
moved its result; with resistance from the LEF it read setup 40 ps low.

The worst path of run 08 runs from the cycle-4 register of the lookup
pipeline (``stage4[52]``, a bit of the page index) to the protection
bit that the PVC selects from its corrected line (``data_bit[0]``). Its
6.38 ns from clock to data split as below.

.. table:: Worst path of run 08 at sign-off, by part

   =========================================================  ==========
   Part                                                       Delay (ns)
   =========================================================  ==========
   Register clock to output, driving 60 fF of wire            0.61
   Three one-drive buffers on the index nets, 179 and 183 fF  2.44
   Index decode (OR2, NOR2)                                   0.96
   Bit select in the corrected words (AOI, NAND4 to NAND2)    2.37
   =========================================================  ==========

The corrected words come from the macros of the west column (left edge
at x = 400 um). The index register stood at x = 1,766 um, and its net ran
1,100 um west to the decode beside the macro column (x = 660 um), so
2.4 ns, 38% of the path, was spent by minimum-size buffers driving wire
across the central column. The correction and the tag compare are not on this
path. The repair had left those buffers small because it timed the path
at nominal RC, where it met the clock with 0.39 ns to spare.

2 Rebuilds
==========

The flow was changed at these causes, one step at a time.

* Every scene estimates wires at its sign-off corner. The platform's
  per-length values are scaled by 1.12 in slow scenes and by 0.88 in
  fast ones, capacitance only.
* Routed wires are extracted by the open tool with sign-off's rules and
  cut resistances, and the SPEF is scaled in its unit line as sign-off
  scales it. The router reads the result into each scene.
* Synthesis and layout read the platform's standard-cell Liberty.
* With repair now seeing the sign-off view, the margins were cut to what
  estimates miss: setup 0.2 ns before routing (global routes read the
  worst path of run 08 0.19 ns better than its extraction) and 0.15 ns on
  extracted wires, slew 10% and load 5% (from 25% and 15%).

.. table:: Rebuilds of run 10, final database, flow against sign-off

   ====================================  ========  ========  ========  ========
   Build                                 Setup     Hold      Sign-off  Placed
                                         slow      fast      setup,    cells
                                                             hold
   ====================================  ========  ========  ========  ========
   a: corners, extraction, Liberty       +0.261    +0.071    +0.262,   58,048
                                                             +0.071
   b: a, placer keeps the netlist        +0.337    +0.070    not run   56,808
   c: b, spares after repair             +0.234    +0.069    not run   57,023
   ====================================  ========  ========  ========  ========

In build a the flow and sign-off agreed within 1 ps on setup and hold in
every mode and corner that sign-off reported. The timing-driven placer
had buffered and sized the netlist as it spread the cells, against
nominal wires before any clock tree, and left 8,967 buffers that repair
on the legal placement then mostly replaced: build b, whose placer keeps
the netlist, ended with 1,240 fewer cells and 0.08 ns more setup slack.

3 Metal fill
============

Metal fill lies in the GDS alone, so the final database of build b was
extracted again with the fill's 1.28 million rectangles placed on the
ground net (``make fill-timing``). Grounded fill takes more capacitance
than the floating fill on silicon, so the result bounds the fill's cost
from above. It raised the summed wire capacitance by 10.8% and cost the
worst path 0.468 ns of setup at the slow corner.

.. code-block:: text

   scene            check   without      with      cost
   func_slow        setup     0.337    -0.131     0.468
   scan_shift_fast  hold      0.070     0.066     0.004
   FAIL fill-timing: 2 slacks below zero with fill

This is also the failing case of the fill timing check. The fill script
therefore keeps its shapes 2 um from the wires of every net on a path
that ends under 0.8 ns of setup slack at the slow corner, on the net's
own layer and the layers above and below it. The final stage lists those
nets. Run 11 gives the result.

4 Not checked
=============

* The correlation table of build a covers only the checks that
  ``--only slack,electrical,clocks`` reports. Builds b and c were not
  compared with sign-off.
* ``make timing-correlation`` was seen to fail on a flow log that lacks
  the per-scene worst slacks (the log of build b, written before they
  were added).
