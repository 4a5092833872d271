.. ===========================================================================
.. 22_transition_baseline.rst : transition limits timed on release 1.0
.. ===========================================================================

=========================================================
Run 22: transition limits timed on the release 1.0 layout
=========================================================

Before any layout of release 1.2, the draft limits were timed on the
release 1.0 final database, rebuilt from commit 352299d in a clone of its
own (final DEF 185f79c2..., GDS 17228b3e...fa9fe7, both equal to run 14).
The draft added a design transition limit of 1.0 ns, 0.5 ns on clock
paths and a fanout limit of 8 to each mode's constraints, and a copy of
the sign-off configuration set ``max_slew_ns = 1.0`` and ``max_fanout = 8``.
``signoff run --only timing`` ran into a folder of its own, twice, on
4 threads. The project's transition report (``scripts/slew_report.tcl``)
then gave the histogram by unit on the same database.

1 Which pins carry which limit
==============================

The first timing run failed the electrical check on every mode at the
slow and typical corners:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 156 s
           fail slew/func/slow_1p08V_125C: 1988 pins over; worst u_pad_e_mon_temp.u_cell/pad 200 ns (at most 1), u_pad_e_mon_tid.u_cell/pad 200 ns (at most 1)
           fail slew/func/typ_1p20V_25C: 298 pins over; ...
           fail slew/func/fast_1p32V_m40C: 4 pins over; worst u_pad_e_mon_temp.u_cell/pad 200 ns (at most 1), ...
           note: 21 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged

The timer took the design's 1.0 ns for every pin, as expected. Three
groups of pins stood out:

* The 21 output pads' outside pins (2.545 ns) and their ports (1.909 ns)
  at the 10 pF board load. Sign-off judges neither: the pads are listed
  as board loads in the configuration, and their load is held to the
  pads' delay tables instead. The timer's own report still lists all 42,
  and so would an integrator's timer with the hand-off constraints. No
  form of the constraints keeps them out, since the timer takes the
  tightest of the design, port, clock and library limits, and a port
  limit can only tighten.
* The two monitor pads' outside pins (200 ns) and ports (150 ns). The
  analog pad's pad-to-pad arc stands for a resistor and has a 200 ns
  table. The monitor pins join nothing in the core, so the arc is taken
  out with ``set_disable_timing``.
* 1,984 core pins at the slow corner and 294 at the typical corner.

With the monitor arc taken out, the second run left only the core pins:

.. code-block:: text

   FAIL  electrical   22 of 28 items passed, 159 s
           fail slew/func/slow_1p08V_125C: 1984 pins over; worst _50365_/B2 2.216 ns (at most 1), _50352_/A1 2.211 ns (at most 1)
           fail slew/func/typ_1p20V_25C: 294 pins over; worst _50365_/B2 1.291 ns (at most 1), _50308_/B2 1.289 ns (at most 1)
   PASS  slack        63 of 63 items passed, 159 s

The clock limit of 0.5 ns and the fanout limit of 8 passed in sign-off.
The project's report reads 0.531 ns at the core and link clock pads'
outside pins at the slow corner, which the board's ``sg13g2_buf_4``
driver sets; release 1.2 therefore allows clock paths 0.6 ns.

2 Data nets above the limit
===========================

The histogram counts each data net once, at its worst pin, at the slow
corner. The functional, scan-shift and BIST modes gave the same counts.
Every unit not listed has no net over 1.0 ns. The fast corner's worst
data transition is 0.739 ns.

.. table:: Release 1.0 data nets above each transition, slow corner

   ======================  ======  ==========  ========  =========  ========
   Unit                    Nets    Worst (ns)  >1.0 ns   >1.263 ns  >2.0 ns
   ======================  ======  ==========  ========  =========  ========
   u_core.u_pvc             8,011  2.216       227       137        13
   u_core.u_iotlb           4,657  2.085       129       87         3
   u_core.u_group_table     2,247  1.827       100       57         0
   u_core.u_regs            1,370  1.797       63        29         0
   u_core.u_lookup          7,213  1.661       43        12         0
   u_core.u_miss           11,217  1.412       12        3          0
   u_answer_queue           8,813  1.162       3         0          0
   u_link_rx                  824  1.036       3         0          0
   u_request_queue          2,949  1.096       3         0          0
   u_fill_queue             1,963  1.005       1         0          0
   u_link_tx                  292  1.048       1         0          0
   Total                   52,071  2.216       585       325        16
   ======================  ======  ==========  ========  =========  ========

The scan-enable tree, timed in scan shift with the case analysis on
``scan_en`` lifted, has 2,078 cells and 16,421 pins. At the slow corner
19 pins are over 1.0 ns, the worst 1.450 ns at an enable pin behind
``scan_enable_0_241_buffer``, and the gate that joins ``scan_en`` and
``test_mode`` switches in 1.156 ns. The ``test_mode`` tree (17 cells, 40
pins) is at most 0.767 ns.

3 Checks of the report
======================

The report fails on a missing DEF, an unreadable SPEF and a limit that is
no number, each with a FAIL line. The bad case
(``tests/cases/bad_slew.tcl``) moves the enable pins of twenty buffers
onto one ``sg13g2_buf_1``, 121 pins in all, and the tree check then fails
at both corners:

.. code-block:: text

   FAIL scan-enable-tree scan_shift_slow  worst 3.578 ns at u_reg_bridge.u_request_queue.store[0].word[38]$_DFF_P_/SCE, 149 of 16421 pins over 1.00 ns
   FAIL scan-enable-tree scan_shift_fast  worst 1.865 ns at u_reg_bridge.u_request_queue.store[0].word[38]$_DFF_P_/SCE, 130 of 16421 pins over 1.00 ns

Each report took 119 to 179 s on 4 threads.
