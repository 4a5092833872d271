.. ===========================================================================
.. 57_ci.rst : CI of release 2.1 from a clean clone
.. ===========================================================================

===================================================================
Run 57: CI of release 2.1 from a clean clone
===================================================================

``.ci/run`` on a clean clone of commit c265cb6, in a clean environment
with an empty home folder, exited 0 in 26 min 2 s at most 3.3 GB of
memory. Before the change the same command took 6 min 13 s (on the
machine of the previous session, commit 6bd218e). The sign-off bench,
coverage and mutant checks on the release 2.1 sources took 1,408 s,
1,490 s and 1,472 s side by side, against 65 s, 80 s and 173 s before:
the compiler spends about 20 minutes on the chip bench on this machine
(run 54), and the earlier releases' bench checks ran beside it.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1408 s
   PASS  mutants      2 of 2 items passed, 1472 s
   PASS  coverage     5 of 5 items passed, 1490 s
   32 of 32 PASS soak; cdc-bench, cdc-soak, cdc-short-reset, bench-on-1.1, bench-on-2.0 passed
   EXIT 0

Coverage is 99.45% of lines and 98.87% of branches, and mutants 30 of 30
and 18 of 20: mutant 24, the core-state filter, is now caught, and
mutants 90 and 102 survive (specification, section 14.3). The aim of
about 20 minutes for CI is missed by 6 minutes.
