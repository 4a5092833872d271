.. ===========================================================================
.. 19_signoff_both_releases.rst : one sign-off of releases 1.0 and 1.1
.. ===========================================================================

=================================================
Run 19: clean-clone sign-off of both releases
=================================================

``make signoff`` was run in a fresh clone of commit d152126 with an empty
home folder, on 8 threads. It built release 1.0, made the release 1.1
change on its final database, signed off release 1.0 and then release
1.1 on its own configuration, and ran each release's own checks. It took
96 min, beside the release run 20 for most of that time.

A first start of this run and of run 20, from commit 974e30c, was
stopped: the release 1.1 sign-off found neither the patched sources nor
their synthesis, since the ``eco`` target did not build them, and every
check of it ended in an error (``there is no file
build/eco/src/design.json``). The target now depends on them (commit
d152126).

.. code-block:: text

   SIGNOFF PASS esino_iommu: 29 passed; not applicable: frozen, rebuilt,
            levels, faults, record
   PASS  frozen       11 of 11 items passed, 199 s
   PASS  lvs          25 of 25 items passed, 2107 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS esino_iommu_eco: 30 passed; not applicable: rebuilt,
            levels, faults, record
   PASS spare-used     9 spare cells used (5 mux2_1, 1 inv_1, 3 nor2_1), 1095 left; not found: none
   9 of 32 masks changed: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5 (28 s)
   PASS compare-gds-layers: changed masks are the expected ones
   aim slow setup with fill at least 0.10 ns: worst 0.457 ns, met
   aim fast hold with fill at least 0.05 ns: worst 0.082 ns, met
   largest difference 0.5 ps, within the aim of 20 ps

Every project check of both releases passed, and each bad case failed
its check: for release 1.1 the spare check with one wired spare left off
its list, the mask comparison with a moved shape, a moved cell and a
wrong list, and the fill step with a drawn layer changed that it was told
to keep. The release 1.0 DEF and GDS are those of runs 14 to 16 (SHA-256
185f79c2... and 17228b3e...). The release 1.1 DEF and GDS equal those of
the working build of runs 17 and 18 (947ea97f... and fcb36296...), and
the figures that the run wrote to ``runs/signoff.csv`` for both releases
equal the committed file.

.. table:: Release 1.0 and release 1.1 in run 19

   ===========================  =====================  =====================
   Figure                       Release 1.0            Release 1.1
   ===========================  =====================  =====================
   Setup slack, slow            +0.566 ns              +0.566 ns
   Setup slack with fill        +0.457 ns              +0.457 ns
   Hold slack, fast             +0.087 ns              +0.087 ns
   Hold slack with fill         +0.082 ns              +0.082 ns
   IR drop                      0.364%                 0.364%
   Power (estimate)             125.21 mW              125.22 mW
   DRC markers                  0                      0
   LVS                          pass, 2,350 s          pass, 2,107 s
   Coverage, lines              99.17%                 99.17%
   Coverage, branches           97.91%                 97.92%
   Mutants                      30 of 30, 18 of 20     30 of 30, 18 of 20
   Spare cells                  1,104, 2.01%           9 used, 1,095 left
   Cells added, removed,        -                      0, 0, 0, 0
   moved, resized
   Nets rerouted                -                      37
   ===========================  =====================  =====================
