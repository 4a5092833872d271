# Esino-IOMMU

Esino-IOMMU is a radiation-tolerant I/O memory management unit for
spacecraft controller boards. It checks every DMA access of up to 16 bus
masters against a protection vector or a two-level page table, with
SEC-DED on every array word, a triplicated self-correcting group table
and a scrubber. It is one flat chip on IHP SG13G2: a 140 MHz core, a
100 MHz source-synchronous link in and out, eleven SRAM macros and a
68-pad ring.

![Routed layout of the chip](doc/images/layout.png)

The picture shows the routed chip of run 08 (drawn by `make picture-final`
from the final DEF): the six protection-vector macros on the west edge, the
tag and four IOTLB macros on the east edge below the monitor keep-out, and
the logic in the central column between the inbound pads (north) and the
outbound pads (south).

The design is **signed off**: `make signoff` from a clean clone of commit
85e27f8 (run 08) gave SIGNOFF PASS with every check passed and nothing
pending, and the project's own checks passed on the same database. Run 09
repeated it on commit 87308e8, which adds documents and the hand-off
targets, with the same verdict and the same figures. The
table gives the specification's targets against the figures measured,
each with the run that gave it (records in `runs/`, sign-off figures in
`runs/signoff.csv`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, every path | 7.142 ns at 1.08 V, 125 C, 5% OCV | +0.031 ns worst setup slack in every mode | 08 |
| Port budgets, link | in 1.0 to 4.5 ns, out 0 to 5.0 ns into 10 pF | met at every corner | 08 |
| Port budgets, other outputs | 50% of the period into 10 pF | met, with two-cycle paths for spi_miso, mbist_done and mbist_fail | 08 |
| Hold, fast corner | no negative slack | +0.073 ns (scan shift), +0.118 ns (functional) | 08 |
| Placed cells | about 31,000 | 57,653 placed, 37,578 logic cells (MISS_ENTRIES 4, the smallest) | 08, 01 |
| Link throughput | at most 2.0 link cycles a request | 2.000 (estimate, behavioural SRAM model) | 08 |
| Static IR drop | 1.6% at the BIST load | 0.33% (3.92 mV) | 08 |
| Spare cells | about 2% of instances, every flop within 150 um | 96 groups, 1.74%, farthest flop 147.3 um | 08 |
| Decap and filler | every empty site | no empty site | 08 |
| Scan | 8 chains within 5% | 8 chains of 1,519 flops, shift simulated on the final netlist | 08 |
| Group-table copies | at least 15 um apart | fences 22.7 um apart | 02 |
| LVS | no error | pass | 08 |
| DRC | no violation | 0 markers, metal density included (kit decks without their extra rules) | 08 |
| Coverage | 90% of lines and branches | 99.17% and 97.91% | 08 |
| Mutants | 85% and 70% caught | 29 of 30 and 18 of 20 | 08 |

The worst setup path meets the clock by 0.031 ns, 0.4% of the period,
and the next by 0.403 ns. Metal fill is not in the sign-off extraction,
which reads the DEF, and the kit's extra DRC rules were not run. The
placed cell count is near twice the 31,000 of the specification at the
smallest number of miss entries that it allows (run 01).

The RTL and the core outline (2,190.72 x 1,644.30 um in a die of
2,991.36 x 2,445.66 um) are frozen; see the specification, section 15,
which lists the RTL changes made after the freeze with their reasons.

## Building and testing

The test command is `make ci` (what `.ci/run` runs after installing its
packages). It runs the sign-off command's lock, design, bench, coverage
and mutant checks, the group table's own bench, the flow through global
placement, the equivalence check of the placed netlist, the early
sign-off of the placed design, a four-state reset simulation and the
floorplan check with its failing case. `make signoff` runs the whole flow to
the filled GDS with seal ring, the whole sign-off and the project's own
checks (spare cells, decap and filler, scan shift on the final netlist),
and writes the run's figures to `runs/signoff.csv`. `make handoff` writes
the hand-off views to `build/esino_iommu/handoff/` (see the integration
notes, section 8): the filled GDS, a LEF abstract, the routed netlist with
and without supply pins, the pad order, SPEF at the nominal, maximum and
minimum RC corners, the constraints of each mode, and a Liberty timing
model for each of the slow, typical and fast corners. `make model` runs the
protocol models.

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD, KLayout and Verilator, and the IHP
SG13G2 kit under `$PDK_ROOT`. Everything else is built from this
repository.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the chip, one module per file |
| `tb/` | self-checking testbench and reference model |
| `model/` | protocol models |
| `constraints/` | timing constraints by mode and interface |
| `flow/` | layout scripts by stage |
| `tools/` | tool bindings, synthesis script and tool notes |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
