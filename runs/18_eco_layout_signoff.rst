.. ===========================================================================
.. 18_eco_layout_signoff.rst : first sign-off of the release 1.1 layout
.. ===========================================================================

=================================================
Run 18: first sign-off of the release 1.1 layout
=================================================

The changed layout of run 17 was judged by its own configuration
(``signoff/esino_iommu_eco.toml``) in the working build, with every
check but those of the testbench, which was still being written. It took
39 min on 8 threads beside other runs.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/runs: 13 runs (at most 12)
   PASS  frozen       11 of 11 items passed, 202 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  rtl          7 of 7 items passed, 1255 s
   PASS  drc          3 of 3 items passed, 1139 s
   PASS  lvs          25 of 25 items passed, 2360 s
   ERROR goals        5 of 6 items passed, 0 s
   SIGNOFF FAIL esino_iommu_eco (not signed off): 24 passed; failed: design,
            goals; not run: bench, coverage, mutants, gatesim, rebuilt, levels,
            faults, record

Every layout, timing and power check passed: setup +0.566 ns and hold
+0.087 ns, IR drop 0.364%, power 125.22 mW (estimate), 0 DRC markers,
LVS clean, and the frozen check with base layers, placement, clock tree,
pins and the four top via and metal layers unchanged. The goals error is
the locked throughput figure, which only the bench measures and which
this run left out.

The design check failed because the testbench patch of the time added
the release 1.1 test as a thirteenth bench run, and sign-off allows
twelve. The test now runs as the last part of the ``spi`` run, and stays
selectable alone as ``+test=read_clear`` for ``make eco-bench``. The
first bench run after that change failed on the ``spi`` run's watchdog:

.. code-block:: text

   fail run/test=spi: BENCH FAIL, after: 1500001.0 ns ERROR watchdog: spi
           still running after 1500 us

The ``spi`` run had 1,500 us of simulated time, and the read-clear part
alone takes 1,160 us. It now has 3,000 us, and the next bench check
passed, 16 of 16 items in 58 s, with 12 runs.

.. table:: Run 18 against release 1.0 (run 16)

   ========================  ===================  ===================
   Figure                    Run 16 (1.0)         Run 18 (1.1)
   ========================  ===================  ===================
   Setup slack, slow         +0.566 ns            +0.566 ns
   Hold slack, fast          +0.087 ns            +0.087 ns
   Synthesized cells         40,013               40,005
   Wire length               4,765,240 um         4,767,721 um
   Power (estimate)          125.21 mW            125.22 mW
   IR drop                   0.364%               0.364%
   DRC markers               0                    0
   LVS                       pass, 2,609 s        pass, 2,360 s
   ========================  ===================  ===================
