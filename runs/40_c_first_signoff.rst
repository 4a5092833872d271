.. ===========================================================================
.. 40_c_first_signoff.rst : release 2.0, first sign-off (run 39's layout)
.. ===========================================================================

============================================================
Run 40: release 2.0, first sign-off, of run 39's layout
============================================================

``make signoff-2.0`` from a clean clone of commit b6b3e31, in a clean
environment with an empty home folder: the whole flow from synthesis, the
filled GDS with seal ring, sign-off with ``--record`` (in the clone) and
the project's own checks. The layout equalled run 39's (the same
transition histogram at global routing). It ran beside run 41 and layout
runs, and the sign-off took about 35 minutes.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 60 s
           fail nets: 1 nets break an antenna rule: _00569_ on TopMetal1 at hold95395/A (ratio 928.29, at most 200.00)
   FAIL  clocks       18 of 21 items passed, 344 s
           fail slew/func/typ_1p20V_25C: 161.59 ps (at most 150), u_core.u_pvc.u_data_w1_s0.rdata[23]$_DFFE_PN0P_/CLK; 4 of 12300 pins over
   FAIL  drc          3 of 4 items passed, 973 s
           fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1350.48, 1113.21) in esino_iommu
   PASS  lvs          25 of 25 items passed, 2069 s
   PASS  ir           2 of 2 items passed, 856 s
   figures: ... die_area_um2=6.0135e+06 core_area_um2=2.7081e+06 cell_area_um2=1.2392e+06 wire_length_um=4.8437e+06
            power_mw=123.74 setup_slack_ns=0.42921 hold_slack_ns=0.081651 ...
   SIGNOFF FAIL esino_iommu_c (not signed off): 25 passed; failed: antenna, drc, clocks

Every other check passed: the bench, coverage, mutants, equivalence,
timing in every mode and corner (setup +0.429 ns, hold +0.082 ns),
the electrical limits, the drop, the power and the goals, the die area
among them. Every project check passed too: spares (1.95% of 56,857
instances, farthest flop 140.6 um), no empty site (19,064 decap and
40,808 filler cells), the shift of the eight chains on the final
netlist, the transitions of every net (0.938 ns at most; scan-enable
tree 0.817 ns, test-mode tree 0.742 ns), and the fill timing run:

.. code-block:: text

   aim slow setup with fill at least 0.10 ns: worst 0.411 ns, met
   aim fast hold with fill at least 0.05 ns: worst 0.077 ns, met

The three failures and their causes:

- Antenna: the output net of the ``link_in_data[0]`` pad reached a hold
  cell's input over a long TopMetal1 wire. The pad's LEF gives its
  output no diffusion area, so the gate is unprotected; the router's own
  check had listed the net after the flow's single repair round, and the
  flow went on. Fixed in runs 43 to 45: the flow repeats the repair and
  stops on any net left.
- Clock edges at the typical corner: sign-off holds them to 150 ps, and a
  leaf net of the core tree reached 161.6 ps at read registers of the PVC
  macro ``w1_s0``. The flow times the slow and fast corners only. Runs 45
  and 46 follow it.
- GatPoly density: 12.5% of the die against the kit's global minimum of
  15%, measured on sign-off's density GDS with the project's own script
  (drawn GatPoly 9.05% and fill 3.41%). The core rows held 19.1% of
  GatPoly against 23.8% in release 1.2, because release 1.2's sparse rows
  held 83,897 decap cells; the macros and pads, which sign-off reads as
  black boxes, and the bond pads beyond the pad ring cover more of the
  smaller die, so no fill can go there. The front-end fill tile lays
  GatPoly fill across its Activ fill block now, as the kit's own fill
  does, with a second bar beside it: GatPoly fill rose from 3.41% to
  7.96% of the die and the rule passed on run 45's GDS (run 45).
