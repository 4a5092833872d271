# Esino-IOMMU

Esino-IOMMU is a radiation-tolerant I/O memory management unit for
spacecraft controller boards. It checks every DMA access of up to 16 bus
masters against a protection vector or a two-level page table, with
SEC-DED on every array word, a triplicated self-correcting group table
and a scrubber. It is one flat chip on IHP SG13G2: a 140 MHz core, a
100 MHz source-synchronous link in and out, eleven SRAM macros and a
68-pad ring.

![Routed layout of the chip](doc/images/layout.png)

The picture shows the routed chip of run 13 (drawn by `make picture-final`
from the final DEF): the six protection-vector macros on the west edge, the
tag and four IOTLB macros on the east edge below the monitor keep-out, and
the logic in the central column between the inbound pads (north) and the
outbound pads (south).

The design is **signed off**: `make signoff` from a clean clone of commit
c2468a4 (run 13) gave SIGNOFF PASS with every check passed and nothing
pending, with the locked limits compared, and the project's own checks
passed on the same database. The table gives the specification's targets
against the figures measured, each with the run that gave it (records in
`runs/`, sign-off figures in `runs/signoff.csv`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, every path | 7.142 ns at 1.08 V, 125 C, 5% OCV | +0.566 ns worst setup slack in every mode; +0.457 ns with metal fill (grounded, own timing run) | 13 |
| Port budgets, link | in 1.0 to 4.5 ns, out 0 to 5.0 ns into 10 pF | met at every corner | 13 |
| Port budgets, other outputs | 50% of the period into 10 pF | met, with two-cycle paths for spi_miso, mbist_done and mbist_fail | 13 |
| Hold, fast corner | no negative slack | +0.087 ns (scan shift), +0.094 ns (functional); +0.082 ns with fill | 13 |
| Placed cells | about 31,000 (first estimate); about 40,000 synthesized at 4 entries (trial synthesis) | 40,013 synthesized; 57,184 placed: 26,474 logic, 12,152 scan flops, 7,669 repair buffers (5,235 for slew, load and fanout, 2,434 for setup), 2,721 tie cells, 2,326 antenna diodes, 2,140 clock tree, 1,407 scan enable tree, 1,472 spares with their ties, 823 hold cells (specification, section 11.1) | 13, 01 |
| Link throughput | at most 2.0 link cycles a request | 2.000 (estimate, behavioural SRAM model) | 13 |
| Static IR drop | 1.6% at the BIST load | 0.36% (4.37 mV) with decap, 0.37% (4.40 mV) without | 13, 12 |
| Spare cells | about 2% of instances, every flop within 150 um | 92 groups, 1,104 cells, 2.01% of 54,858 instances, farthest flop 145.3 um | 13 |
| Decap and filler | every empty site | no empty site; decap costs no slack, 0.066 mW of leakage | 13 |
| Fill and decap cost | no timing or IR margin | fill at most 0.108 ns of setup and 0.005 ns of hold (upper bounds); decap none | 13 |
| Scan | 8 chains within 5% | 8 chains of 1,519 flops, shift simulated on the final netlist; scan enable settles in 8.39 ns | 13 |
| Group-table copies | at least 15 um apart | fences 22.7 um apart | 02 |
| LVS | no error | pass | 13 |
| DRC | no violation | 0 markers, metal density included; the kit's extra rules, in a run of their own on the same layout: 863 rules, 0 markers, 79 min | 13, 12 |
| Coverage | 90% of lines and branches | 99.17% and 97.91% | 13 |
| Mutants | 85% and 70% caught | 30 of 30 and 18 of 20; the two survivors are argued equivalent at the pins (run 13 record) | 13 |

The flow times every mode at sign-off's RC corners with sign-off's
extraction and libraries, and on the final database it reads every worst
slack within 0.6 ps of sign-off (`make timing-correlation`, run 13).
Metal fill lies only in the GDS, which sign-off's extraction does not
read, so its cost comes from the project's own timing run
(`make fill-timing`), which puts the fill's rectangles on the ground net:
an upper bound of the cost of floating fill. Fill keeps 2 um from the
wires of the nets on paths under 0.8 ns of slack. The placed cell count
stands well above the first estimate of 31,000 at the smallest number of
miss entries allowed (runs 01 and 10); the specification accounts for it
by kind.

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
checks (spare cells, decap and filler, scan shift on the final netlist,
timing with metal fill, and flow timing against sign-off), and writes the
run's figures to `runs/signoff.csv`. `make census` counts the placed cells
by kind. The kit's extra DRC rules run apart, in
`signoff/esino_iommu_extra_drc.toml`, and the drop without decap in
`signoff/esino_iommu_no_decap.toml` after `make no-decap`. `make handoff` writes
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
