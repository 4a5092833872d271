.. ===========================================================================
.. 08_signoff_pass.rst : first passing whole sign-off
.. ===========================================================================

==================================
Run 08: first passing sign-off
==================================

``make signoff`` was run in a fresh clone of commit 85e27f8, which adds
the packed flag vectors of run 07 to the tree of that run. It rebuilt the
chip from synthesis to the filled GDS with seal ring, ran the whole
sign-off and the project's own checks, and wrote ``runs/signoff.csv``.
It took 68 min on 8 threads, without the kit's extra DRC rules, which the
sign-off leaves out at a release too for a design of this size.

1 Verdict
=========

The verdict was SIGNOFF PASS, with 29 checks passed and none open. The
last lines of the report were these.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1608 s
   PASS  drc          3 of 3 items passed, 1768 s
   PASS  lvs          25 of 25 items passed, 3642 s
   figures: synth_cells=40034 cell_area_um2=1.204e+06 power_mw=123.41
            period_ns=7.142 setup_slack_ns=0.030792 hold_slack_ns=0.07345
   SIGNOFF PASS esino_iommu: 29 passed; not applicable: frozen, rebuilt,
            levels, faults, record

The register check, which had found 141 registers differing in run 07,
paired and proved every register once the one-bit flag arrays were
packed vectors. The project's own checks passed on the same database,
and each bad case failed its check.

.. table:: Figures of run 08

   ===================================  ========================================
   Item                                 Run 08
   ===================================  ========================================
   Worst setup, slow, every mode        +0.031 ns (func and mbist)
   Worst hold, fast                     +0.073 ns (scan_shift), +0.118 ns (func)
   Clock skew, port skew, clock slew    0.262 ns, 0.158 ns, 77 ps
   Placed cells, logic cells            57,653, 37,578 (40,034 after synthesis)
   Utilization                          54.5%
   Router violations, DRC markers       0, 0
   Power, BIST workload                 123.4 mW
   IR drop, VDD (limit 1.6%)            0.33% (3.92 mV)
   Spare groups                         96, 1.74% of 55,323 instances,
                                        farthest flop 147.3 um
   Decap and filler cells               86,278 and 71,453, no empty site
   Scan chains                          8 of 1,519 flops, shift simulated
   Coverage, lines and branches         99.17%, 97.91%
   Mutants, all and control             29/30, 18/20
   Link cycles per request              2.000 (estimate)
   ===================================  ========================================

2 Setup margin
==============

The worst setup path runs from the lookup pipeline's cycle-4 register to
the protection-vector cache's corrected data bit, as in run 04, and meets
the clock by 0.031 ns, 0.4% of the period. The next path has 0.403 ns.

.. code-block:: text

   Startpoint: u_core.u_lookup.stage4[52]$_DFF_PN0_
   Endpoint:   u_core.u_pvc.data_bit[0]$_DFF_PN0_
     8.6248   data arrival time
     8.6556   data required time (period 7.142, uncertainty 0.2, setup 0.454)
     0.0308   slack (MET)

The flow's own extraction read this database at +0.574 ns of internal
setup after global routing and +0.544 ns after decap and detailed
routing, and hold at the fast corner at +0.116 ns and +0.070 ns. Sign-off
takes maximum RC as 1.12 times the nominal rules, which the flow does not,
and read the worst setup slack about 0.5 ns lower.

3 Not checked
=============

* Metal fill lies only in the GDS, and sign-off's extraction reads the
  DEF, so the fill's coupling is in no timing figure.
* The kit's extra DRC rules were not run.
* The link throughput and the power rest on the project's behavioural
  SRAM models and are estimates.

4 Repeat on the final tree
==========================

Run 09 repeated ``make signoff`` in a fresh clone of commit 87308e8,
which adds only documents, run records and the hand-off targets to the
tree of run 08. It gave SIGNOFF PASS with 29 checks passed, the project's
own checks passed, and every figure that it wrote to
``runs/signoff.csv`` equalled run 08's, so the build repeats exactly. It
took 60 min.
