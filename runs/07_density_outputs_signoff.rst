.. ===========================================================================
.. 07_density_outputs_signoff.rst : whole sign-off after the run 06 fixes
.. ===========================================================================

==============================================
Run 07: whole sign-off after the run 06 fixes
==============================================

``make signoff`` was run in a fresh clone of commit 1fff852, which holds
the fill fix, the two-cycle output paths, the renamed outstanding counts,
the twelfth bench run and an empty pending list. It took 64 min on 8
threads, without the kit's extra DRC rules.

1 Verdict
=========

The verdict was SIGNOFF FAIL, with 28 checks passed and one failed. Every
mode was timed at every corner. Slack and DRC passed for the first time,
and mutants passed on the main testbench alone. The failing lines were
these.

.. code-block:: text

   FAIL  rtl   5 of 6 items passed
         fail registers: 141 of 11268 registers' next states differ from the RTL:
              u_core.u_lookup.lookup[10], ... and 136 more
   figures: setup_slack_ns=0.13183 hold_slack_ns=0.10146 power_mw=123.6
            cell_area_um2=1.2045e+06 synth_cells=40034

The project's own checks passed on the same database: 95 spare groups
with 1.72% of the 55,189 final instances and no flop farther than
143.3 um from one, no empty site with 86,224 decap and 72,042 filler
cells, and the shift simulation of all eight chains of 1,519 flops. Each
check's bad case failed it.

.. table:: Run 06 against run 07

   ===============================  ======================  ======================
   Item                             Run 06                  Run 07
   ===============================  ======================  ======================
   Worst setup, slow, all paths     -3.563 ns (outputs)     +0.132 ns
   Hold, fast                       +0.097 ns               +0.101 ns
   DRC markers                      10 (density)            0
   Registers differing (rtl)        2,192 of 11,256         141 of 11,268
   Mutants at a release's bars      21/30, 14/20            29/30, 18/20
   Power, BIST workload             123.3 mW                123.6 mW
   ===============================  ======================  ======================

2 Register check
================

All 141 differing registers are one-bit arrays, declared as unpacked
arrays of single bits and written at a run-time index (``replay_phase``,
``replay_wait``, ``skid_phase``, ``slot_phase``, ``slot_write``), or
registers that read them (the lookup register, the replay head and count,
the outstanding counts and the miss engine's form flags). The check's own
items proved the 15 outputs, all 2,336 macro inputs and every register's
clock and reset equal to the RTL, and the project's equivalence step
proves the placed netlist equal to the RTL at its outputs and macro pins.
The synthesis notes leave the names of such arrays' registers to the
order of cells and give a packed vector as the form that avoids it. The
five arrays are now packed vectors, with no change of function. The
twelve bench runs pass on the changed RTL, and run 08 judges it.

What was not checked: the fill's effect on timing, since sign-off's
extraction reads the DEF, which holds no fill.
