.. ===========================================================================
.. 06_clean_clone_signoff.rst : whole sign-off from a clean clone
.. ===========================================================================

=========================================
Run 06: whole sign-off from a clean clone
=========================================

``make signoff`` was run in a fresh clone of commit 4e04792, which holds
the RTL fixes of run 05 and the TopMetal2, bond-pad and fill changes
listed at the end of run 04. It rebuilt the chip from synthesis to the
filled GDS with seal ring and ran the whole sign-off and the project's own
checks, all on 8 threads and without the kit's extra DRC rules. The run
took 57 min, of which the layout took about 6 min, the GDS 2 min and the
sign-off 48 min.

1 Verdict
=========

The verdict was SIGNOFF FAIL, with 26 checks passed, drc and record
failed, and rtl and slack open on pending rows. Every mode was timed at
every corner. The failing and open lines of the report are these.

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -3.5625 ns, u_core.u_mbist.done to mbist_done;
        3 of 20 endpoints miss   [open]
   fail pending/rule/M4Fil.h, rule/TM2.bR, rule/Pad.kR: nothing fails under the pending row
   fail rule/M2.j: 1 (global Metal2 density under 35%)   [open]
   fail rule/M2Fil.h: 6 windows of 800 um, rule/M3Fil.h: 3 windows   [open]
   fail registers: 2192 of 11256 registers' next states differ from the RTL   [open]
        note: 12 registers of the final netlist have no partner:
              u_core.u_lookup.outstanding[0][0] ... and 7 more
   fail listed: 10 figures are not in runs/signoff.csv (--record writes them)

Setup passed in every mode and corner on every internal path, so the
0.123 ns miss of run 04 is gone. The project's own checks passed: 96
spare groups with 1.73% of the 55,600 final instances and no flop farther
than 140.3 um from one, no empty site with 85,808 decap and 72,488 filler
cells, and the shift simulation of all eight chains of 1,519 flops on the
final netlist. Each check's bad case failed it.

.. table:: Run 04 against run 06

   ===============================  ======================  ======================
   Item                             Run 04                  Run 06
   ===============================  ======================  ======================
   Internal setup, slow             -0.123 ns               met in every mode
   Hold, fast                       +0.098 ns               +0.097 ns
   Output setup, slow               -3.611 ns               -3.563 ns
   DRC TM2.bR, Pad.kR               21, 9,792               0, 0
   DRC M2.j                         28.96%                  under 35%
   DRC M2Fil.h, M3Fil.h, M4Fil.h    12, 6, 4 windows        6, 3, 0 windows
   Registers differing (rtl)        2,131 of 11,492         2,192 of 11,256
   Mutants caught, all and control  21/30, 14/20            29/30, 18/20
   Power, BIST workload             119.1 mW                123.3 mW
   IR drop, VDD (limit 1.6%)        0.32%                   0.33% (3.97 mV)
   ===============================  ======================  ======================

The mutant figures of run 06 still counted the second testbench, which
does not count at a release.

2 Causes and fixes
==================

Metal fill. Each square pass of the fill script handed on to the next pass
only the rest of the polygons in which it had placed squares, and dropped
every polygon that took none. In the routed core, where the free Metal2
lies in channels between wires and pin stubs, that left about 1% of
Metal2 fill. The passes now hand on both, and Metal2 to Metal4 end with a
pass of pieces at least 1 um wide cut at a 5 um pitch. Refilled with the
new script, this run's sealed GDS passed the kit's density deck with no
violation, at 39.4% of Metal2 overall and 34.1% in the worst window by an
own measurement, and passed the kit's filler rules.

Output timing. ``spi_miso``, ``mbist_done`` and ``mbist_fail`` are not
read in the cycle after they change, and each now has a two-cycle setup
path with hold at the launching edge. The testbench already failed any
later change of them. A slack, sdc, constrained and exceptions run on this
run's layout with the new constraints passed every output in every mode
and corner, with internal setup at +0.080 ns and hold at +0.097 ns.

Register check. The lookup pipeline's two outstanding counts were an
unpacked array, which synthesis named ``outstanding[P][B]`` and the RTL
reader ``outstanding[0]`` to ``[11]``. The check found no partner for
either set, and the registers that they feed were reported as differing
or unmatched. The counts are now a packed array, and synthesis gives them
the RTL's names. The ports, the outputs, the macro inputs and every
register's clock and reset were proved equal to the RTL in this run.

Record. ``make signoff`` now writes the run's figures to
``runs/signoff.csv``.

What was not checked: the fill's effect on timing, because sign-off's
extraction reads the DEF, which holds no fill, and the three fixes above
by a whole run, which is run 07.
