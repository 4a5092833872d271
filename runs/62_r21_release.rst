.. ===========================================================================
.. 62_r21_release.rst : release run of release 2.1 from a clean clone
.. ===========================================================================

=====================================================
Run 62: ``make release`` of release 2.1, clean clone
=====================================================

A clean clone of commit 08d6844, in a clean environment with an empty
home folder, ran ``make release`` from 04:09. Make rebuilt release 2.0's
database from the unchanged sources, checked its DEF against the
released one, made the change of release 2.1 with the SPI pin
synchronizer of run 61 (``make eco``), and ran the sign-off at the
release bars from 04:26 to 07:27, beside the sign-offs of run 63 and,
from 06:48, a CI run (run 64). The project's own checks and the hand-off
views followed in the same invocation.

An earlier release run of the previous state of release 2.1, started in
another clean clone at 03:35, was stopped in its sign-off, after the
frozen check had passed, once the SPI change was made, since it judged a
layout that is no longer the release.

1 Verdict
=========

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 519 s
   PASS  equiv        6 of 6 items passed, 3587 s
   PASS  crossings    12 of 12 items passed, 3684 s
   PASS  bench        16 of 16 items passed
   PASS  slack        63 of 63 items passed, 5806 s
   PASS  ir           2 of 2 items passed, 6198 s
   PASS  mutants      2 of 2 items passed, 6282 s
   PASS  drc          3 of 3 items passed, 6560 s
   PASS  lvs          25 of 25 items passed, 7701 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       6 of 6 items passed, 3163 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS esino_iommu_c: 31 passed; not applicable: lock, rebuilt, levels

The record check compared 19 figures with run 58's record of release
2.1 before the SPI change, and every one lay within its bound. Only the
count of timed endpoints moved (74,519 against 74,537), because the six
stages of the pin synchronizer no longer have a reset pin to time. The
lock check is not applicable in a clone that has no lock folder beside
it; the locked limits are those that the configuration includes.

.. table:: Figures of release 2.1 in run 62

   ============================== ====================================
   Figure                         Run 62
   ============================== ====================================
   Setup slack, slow corner       +0.167 ns (every mode)
   Hold slack, fast corner        +0.080 ns
   IR drop                        0.299% (3.589 mV)
   Power, mbist run (estimate)    126.2 mW
   DRC markers                    0
   Cells added, removed, moved,   0, 0, 0, 0
   resized
   Nets rerouted                  21
   Coverage, lines and branches   99.45%, 98.87%
   Mutants, all and control       30 of 30, 18 of 20 (90 and 102
                                  survive, as in run 58)
   Bench, RTL runs                12 of 12, 10.0 s of simulation
   GDS                            6664b0f703de752eb4e5e8e96a8db35c
                                  73ce5ed3b80a711d2250c9535397aedf
   ============================== ====================================

The fault entries each failed their check: the four handshake faults
print ``FAIL handshake_1``, and the two bench faults fail the ``mbist``
run.

2 Project checks and hand-off
=============================

After the verdict the same invocation ran the spare census, the spare
check against the used list, the mask comparison and the bad edits, each
with its failing case, and then ``make eco-handoff``: the hand-off views
of revision 04h from the changed database, the ECO's own checks and
every hand-off check against this run's reports. Make ended with exit 0
at 07:43 (3 h 34 min in all). Lines from the log:

.. code-block:: text

   PASS spare-used     5 spare cells used (1 buf_1, 3 sdfrbpq_1, 1 mux2_1), 1105 left; not found: none
   PASS spare-distance 12152 flops, 0 beyond 150 um, farthest 140.8 um
   PASS compare-gds-layers: changed masks are the expected ones
   eco_add_cell: stopped on 'eco: 1 cells added: eco_extra_buffer'
   PASS scan-sim: 8 chains of 1519, 1519, 1519, 1519, 1519, 1519, 1519, 1519 flops
   aim slow setup with fill at least 0.10 ns: worst 0.147 ns, met
   aim fast hold with fill at least 0.05 ns: worst 0.067 ns, met
   PASS fill-timing: no slack below zero and no pin over the transition limit with fill
   largest difference 2.1 ps, within the aim of 20 ps                  (flow against sign-off)
   PASS data-nets        func_slow        worst 0.936 ns at _52867_/B2 (net net89366), 0 of 54366 nets over 1.00 ns
   PASS scan-enable-tree scan_shift_slow  worst 0.888 ns ... 0 of 16807 pins over 1.00 ns      (with fill)
   PASS check-gds: esino_iommu.gds (188609854 bytes) is the GDS that sign-off passed
   PASS check_lef
   check_liberty: all passed                                           (84 checks a corner, 0 failed)
   PASS netlist: same connectivity as the netlist that LVS compared
   PASS check-sdc: 3 modes match sign-off's constraints after normalisation of command order, ...
   PASS check_pads
   PASS check-registers: 29 registers of the RTL match the document's register map for revision 04h

Every damaged copy failed its check as it must (the ``FAIL`` lines of
the bad cases). The hand-off folder holds the GDS and its checksum
(``6664b0f7...aedf``), the LEF, the netlists with and without supply
pins, SPEF at three RC corners, the constraints of three modes, the
slow, typical and fast timing models, the pad order and the register
map. The transition check and the fill timing ran one after the other
here; the fill timing now extracts into files of its own (run 63).
