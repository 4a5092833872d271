.. ===========================================================================
.. 30_r12_release.rst : first release run of release 1.2
.. ===========================================================================

===============================================
Run 30: first release run of release 1.2
===============================================

``make release`` ran in a fresh clone of commit 98e6922 on a new machine,
with an empty home folder, only the tool paths in the environment and an
empty build folder, on 8 threads. It rebuilt the chip from synthesis to
the filled GDS with seal ring, signed it off at the release bars with
the lock compared, then ran every project check, wrote the hand-off
views and ran every hand-off check. It took 68 min 53 s and ended with
exit status 2: the sign-off and every project check passed, and one
hand-off check, that of the timing models, failed at the slow corner
(section 3). A first start of the same run, from commit 1923a86, ended
with its machine before its verdict; nothing of it is used here.

1 Verdict
=========

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 283 s
   PASS  electrical   28 of 28 items passed, 396 s
   PASS  slack        63 of 63 items passed, 398 s
   PASS  gatesim      24 of 24 items passed, 949 s
   PASS  mutants      2 of 2 items passed, 1281 s
   PASS  ir           2 of 2 items passed, 1318 s
   PASS  drc          3 of 3 items passed, 1569 s
   PASS  lvs          25 of 25 items passed, 2931 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: synth_cells=40068 cell_area_um2=1.246e+06 wire_length_um=4.821e+06 power_mw=123.99
            period_ns=7.142 setup_slack_ns=0.52854 hold_slack_ns=0.061453
   SIGNOFF PASS esino_iommu_r12: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared 19 figures with ``runs/signoff.csv``, which
run 29 wrote, and found each equal. The final DEF and GDS are those of
runs 27 and 29 byte for byte (SHA-256 f06519d4...4dd401a and
ea486459...a419b415), so the layout repeats on the new machine. The
drc item notes that the kit's extra rules were not run, since the design
has over 10,000 cells (section 4).

2 Project checks
================

Every project check passed with the figures of run 29, and every damaged
copy or bad case failed its check.

.. code-block:: text

   PASS spare-share    1.91% of 58357 instances (target 2.0%, accepted 1.8 to 2.2)
   PASS spare-distance 12152 flops, 0 beyond 150 um, farthest 146.0 um
   PASS empty-sites    0 empty sites in the rows (target 0)
   PASS decap          83897 decap cells, 67755 filler cells
   PASS scan-sim: 8 chains of 1519, 1519, 1519, 1519, 1519, 1519, 1519, 1519 flops
   aim slow setup with fill at least 0.10 ns: worst 0.493 ns, met
   aim fast hold with fill at least 0.05 ns: worst 0.086 ns, met
   largest difference 4.7 ps, within the aim of 20 ps
   board-load: 21 output pad nets, worst 2.545 ns (func_slow), 21 over 1.00 ns, not failed
   PASS data-nets        func_slow        worst 0.949 ns at _49625_/B2, 0 of 55661 nets over 1.00 ns
   PASS scan-enable-tree scan_shift_slow  worst 0.712 ns, 0 of 16813 pins over 1.00 ns
   PASS test-mode-tree   scan_shift_slow  worst 0.804 ns at u_link_clock_mux.u_cell/S, 0 of 60 pins over 1.00 ns
   PASS data-nets        func_slow        worst 0.971 ns with fill, 0 of 55661 nets over 1.00 ns
   check_floorplan: all passed

3 Hand-off checks
=================

.. code-block:: text

   PASS check-gds: esino_iommu.gds (217042148 bytes) is the GDS that sign-off passed
   PASS check_lef       (50 signal pins, 4 supply pins, 7 blockage layers, keep-out open)
   62 cells, 60744 instances in the hand-off netlist, 62 cells, 60744 in sign-off's
   PASS supplies: same connectivity as the netlist that LVS compared
   PASS check-sdc: 3 modes match sign-off's constraints (func 12501, scan_shift 154, mbist 12500 commands)
   PASS read-back esino_iommu_func.sdc: 3 clocks, no warning
   PASS check_pads      (68 pads in order, each within 0.99 um of its slot)
   PASS check-registers: 29 registers of the RTL match the document's register map for revision 03h
   slow limits: 50 pins, transition limits 0.66667 to 1 ns, at most the design's 1 ns
   corner   checks  largest diff ps  most optimistic ps  re-timing ps  failed
   slow         84           -181.7                 6.9          0.02       9
   typ          84           -109.0                 4.3          0.05       0
   fast         84            -69.8                 1.9          0.05       0
   check_liberty: 9 failed

The timing model check failed on the slow setup checks of
``link_out_data[8]`` to ``link_out_data[15]`` and ``link_out_valid``. The
model was 84 to 114 ps pessimistic there, of which 76 to 101 ps is the
clock reconvergence pessimism removal that a model cannot hold and
14.0 ps was left unexplained, over the check's 10 ps. The check fails an
unexplained difference either way, so it failed here although the model
errs on the safe side.

The cause was traced in separate sessions of the model writer on this
run's final database, without derates, clock reconvergence pessimism
removal or uncertainty, with the board load moved to the model's 14 pF
index point:

* The writer's timer gives ``link_out_data[8]`` a latest rising arrival
  of 9.1182 ns at the port; the model's late rising arc gives 9.1316 ns
  at the same clock slew and load, 13.4 ps later. The offset is the same
  at 6, 14 and 24 pF, so it lies ahead of the pad. It is 13.4 ps on bits
  8 to 15, 6.2 ps on bit 0 and 7.2 ps on the falling arc of bit 8.
* The early arcs of the same pins equal the writer's earliest arrivals
  to 0.03 ps.
* The offset does not change with the derates taken off, nor with the
  transition and fanout limits taken out of the constraints.
* Release 1.0's slow model had the same kind of offset, 5.4 ps
  (integration notes, section 8.1), under the check's 10 ps.

Why the writer's late arcs stand above its own timing was not found: the
writer has no setting for it, and its internal timing cannot be read.

Commit 0df9892 therefore times every table point of the clock-to-output
arcs again, in the same session, after the model is written: the late
groups take the latest arrival and the early groups the earliest, each
at the clock port's transition and the output's load of that point,
without derates. The forwarded clock's latency arc keeps the writer's
values (4.1 to 5.0 ps late against sign-off, within the check's 10 ps).
On this run's database the changed step altered 80 tables by up to
13.4 ps at the slow corner, 4.0 ps at typical and 2.2 ps at fast, and
the model check then passed, with the damaged models still failing it:

.. code-block:: text

   corner   checks  largest diff ps  most optimistic ps  re-timing ps  failed
   slow         84           -181.7                 8.7          0.02       0
   typ          84           -108.6                 4.4          0.05       0
   fast         84            -69.8                 1.9          0.05       0
   check_liberty: all passed

The most optimistic row is now ``spi_miso`` setup at the slow corner,
8.7 ps, where the model equals the writer's own timing exactly and the
difference is that between the writer's timer on the flow's extraction
and sign-off's timer on its own. Run 32 is the release run of that
commit.

The same sessions show where the models' 0.667 ns input limit comes
from: the writer gives every input pin two thirds of the tightest limit
that reaches it. With the design's 1.0 ns it wrote 0.667 ns; with the
limits taken out of the constraints it wrote 2.333 ns, two thirds of the
input pad's own 3.5 ns, and 133.3 ns on the monitor pins, two thirds of
200 ns. Its output pins take the limit itself (1.0 ns; 1.2 ns, the pad
library's default, without the limits). The input limit stays tighter
than the constraints, which errs on the safe side.

4 The kit's extra DRC rules
===========================

Beside this run, on the same machine, the kit's extra DRC rules ran on
this run's GDS (the release 1.2 GDS, SHA-256 ea486459...a419b415) with
``signoff run signoff/esino_iommu_r12_extra_drc.toml --only drc -j 4``
into a folder of its own, started once the GDS was written. It took
3,524 s and passed: 863 rules with density, 0 markers, and no shape or
cell missing between the GDS and the database. The verdict of such a
run is partial by design, since it runs the DRC item alone.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3524 s
         gds/wires  0 shapes of the database are missing from the GDS
         gds/cells  0 cells differ between the GDS and the database
         deck       ran 863 KLayout rules, density; 0 markers
   SIGNOFF PARTIAL esino_iommu_r12_extra_drc (not signed off): 1 passed; not run: lock, design, ...
