.. ===========================================================================
.. 50_c_release.rst : release run of release 2.0 from a clean clone
.. ===========================================================================

====================================================
Run 50: ``make release`` of 2.0 from a clean clone
====================================================

``make release`` from a clean clone of commit 25ee5c9 (the figures of
run 48 committed), in the workspace beside the lock, with a clean
environment and an empty home folder, started at 03:38 and ended with
exit 0 in about 65 minutes, beside run 49 and a run of the kit's extra DRC
rules. The flow rebuilt the layout from synthesis: the DEF and GDS are
those of runs 47 and 48 byte for byte.

1 Sign-off at the release bars
==============================

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1353 s
   PASS  lvs          25 of 25 items passed, 2458 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS esino_iommu_c: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project check on the same database passed, as in run 48 (fill
timing: setup +0.158 ns and hold +0.070 ns with fill), the floorplan check
of the compact die among them, and each bad case failed as it must.

2 Hand-off views
================

``make handoff`` wrote every view from the 2.0 database into
``build/esino_iommu_c/handoff/``, and each check passed against what
sign-off judged; each damaged copy failed.

.. table:: Hand-off checks of release 2.0 (run 50)

   ========================= ==============================================
   Check                     Result
   ========================= ==============================================
   GDS                       the file that sign-off passed, 188,584,456
                             bytes, SHA-256 b91fc846...0082da
   LEF                       die size equal, 50 signal pins at the compact
                             die's positions, 4 supply pins, 7 blockage
                             layers, the keep-out at (2,050.64, 1,575.74)
                             to (2,300.64, 1,825.74) open on every layer
   Liberty, 3 corners        84 port checks a corner against sign-off's
                             flat timing, 0 failed (most optimistic 2.2 ps
                             slow, 0.6 typical, 0.7 fast); every pin's
                             transition limit 0.667 to 1.0 ns
   Netlists                  60,348 instances of 62 cells, the
                             connectivity that LVS compared, with and
                             without supply pins
   SDC, 3 modes              func 12,463, scan_shift 154 and mbist 12,462
                             commands as sign-off read them; read back
                             without warning
   SPEF                      the nominal, maximum and minimum files that
                             the final stage timed
   Pad order                 68 pads in the specification's order, each
                             within 0.96 um of its slot of section 18.2
   Register map              29 registers at revision 03h
   ========================= ==============================================

.. code-block:: text

   GDS sha256   b91fc84697207a17d456c2b630a3c9ae177e5c427d0225de5a55f8cecb0082da
   DEF sha256   d1bca57e358995c8234fad24baa3fce8d571500935e6e8c8325f4934736c5185
   PASS check-gds: esino_iommu.gds (188584456 bytes) is the GDS that sign-off passed
   PASS check_lef
   corner   checks  largest diff ps  most optimistic ps  re-timing ps  failed
   slow         84           -192.1                 2.2          0.03       0
   typ          84           -115.7                 0.6          0.04       0
   fast         84            -74.8                 0.7          0.04       0
   check_liberty: all passed
   PASS netlist: same connectivity as the netlist that LVS compared
   PASS check-sdc: 3 modes match sign-off's constraints after normalisation of command order, number format, object lists and units
   PASS check_pads
   PASS check-registers: 29 registers of the RTL match the document's register map for revision 03h

3 The kit's extra DRC rules
===========================

Beside this run, ``signoff run signoff/esino_iommu_c_extra_drc.toml --only
drc -j 2 --out build/signoff/extra_drc`` judged the same GDS, built in
the workspace from run 47's DEF (the same SHA-256): 863 rules with
density, 0 markers, 6,104 s.
