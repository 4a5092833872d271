# Esino-IOMMU

Esino-IOMMU is a radiation-tolerant I/O memory management unit for
spacecraft controller boards. It checks every DMA access of up to 16 bus
masters against a protection vector or a two-level page table, with
SEC-DED on every array word, a triplicated self-correcting group table
and a scrubber. It is one flat chip on IHP SG13G2: a 140 MHz core, a
100 MHz source-synchronous link in and out, eleven SRAM macros and a
68-pad ring.

![Routed layout of the chip](doc/images/layout.png)

The picture shows the released layout of run 14 (drawn by `make picture-final`
from the final DEF): the six protection-vector macros on the west edge, the
tag and four IOTLB macros on the east edge below the monitor keep-out, and
the logic in the central column between the inbound pads (north) and the
outbound pads (south).

## Release 1.0

Release 1.0 is commit fb72b93. `make release` from a clean clone of it
(run 14) gave **SIGNOFF PASS** at the release bars, with every check
passed, nothing pending and the locked limits compared, and every project
check and every hand-off check passed on the same database. A second
`make signoff` from another clean clone of the same commit (run 15) wrote
the same figures to `runs/signoff.csv`. The commits after it add run
records, documents and an ignore rule only. The release notes
(`doc/release_notes.rst`) list the contents, the checks that ran and did
not run, and every listed miss; the integration notes
(`doc/integration.rst`) give the pads, supplies, link timing, test
procedures and hand-off views.

The table gives the specification's targets against the figures of the
release run, each with the run that gave it (records in `runs/`, sign-off
figures in `runs/signoff.csv`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, every path | 7.142 ns at 1.08 V, 125 C, 5% OCV | +0.566 ns worst setup slack in every mode; +0.457 ns with metal fill (grounded, own timing run) | 14 |
| Port budgets, link | in 1.0 to 4.5 ns, out 0 to 5.0 ns into 10 pF | met at every corner; least slack 0.344 ns (outbound hold, fast) | 14 |
| Port budgets, other outputs | 50% of the period into 10 pF | met, with two-cycle paths for spi_miso, mbist_done and mbist_fail | 14 |
| Hold, fast corner | no negative slack | +0.087 ns (scan shift), +0.094 ns (functional); +0.082 ns with fill | 14 |
| Placed cells | about 31,000 (first estimate); about 40,000 synthesized at 4 entries (trial synthesis) | 40,013 synthesized; 57,184 placed: 26,474 logic, 12,152 scan flops, 7,669 repair buffers (5,235 for slew, load and fanout, 2,434 for setup), 2,721 tie cells, 2,326 antenna diodes, 2,140 clock tree, 1,407 scan enable tree, 1,472 spares with their ties, 823 hold cells (specification, section 11.1) | 14, 01 |
| Link throughput | at most 2.0 link cycles a request | 2.000 (estimate, behavioural SRAM model) | 14 |
| Static IR drop | 1.6% at the BIST load | 0.36% (4.37 mV) with decap, 0.37% (4.40 mV) without | 14, 12 |
| Power | at the BIST load | 125.2 mW at 1.2 V, 25 C (estimate, behavioural SRAM model) | 14 |
| Spare cells | about 2% of instances, every flop within 150 um | 92 groups, 1,104 cells, 2.01% of 54,858 instances, farthest flop 145.3 um | 14 |
| Decap and filler | every empty site | no empty site; decap costs no slack, 0.066 mW of leakage | 14, 13 |
| Fill and decap cost | no timing or IR margin | fill at most 0.108 ns of setup and 0.005 ns of hold (upper bounds); decap none | 14 |
| Scan | 8 chains within 5% | 8 chains of 1,519 flops, shift simulated on the final netlist; scan enable settles in 8.39 ns | 14 |
| Group-table copies | at least 15 um apart | fences 22.7 um apart | 02 |
| LVS | no error | pass | 14 |
| DRC | no violation | 0 markers, metal density included; the kit's extra rules, in a run of their own on the same DEF: 863 rules, 0 markers | 14, 12 |
| Coverage | 90% of lines and branches | 99.17% and 97.91% | 14 |
| Mutants | 85% and 70% caught | 30 of 30 and 18 of 20; the two survivors are argued equivalent at the pins (run 13 record) | 14 |
| Hand-off views | checked against sign-off | GDS, LEF, Liberty (3 corners), SPEF, netlists, constraints, pad order and register map, each check passed | 14 |

Open at release 1.0, each with its figure in the release notes: the placed
cell count stands well above the first estimate of 31,000 at the smallest
number of miss entries allowed (runs 01 and 10, specification section
11.1); the cost of metal fill is an upper bound from grounded fill;
two control mutants survive and two hand-made handshake faults pass the
testbench; throughput and power rest on behavioural SRAM models.

The flow times every mode at sign-off's RC corners with sign-off's
extraction and libraries, and on the final database it reads every worst
slack within 0.6 ps of sign-off (`make timing-correlation`, run 14).
Metal fill lies only in the GDS, which sign-off's extraction does not
read, so its cost comes from the project's own timing run
(`make fill-timing`), which puts the fill's rectangles on the ground net.
Fill keeps 2 um from the wires of the nets on paths under 0.8 ns of slack.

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
`signoff/esino_iommu_no_decap.toml` after `make no-decap`.

`make release` runs the sign-off at the release bars, where nothing may be
open and the figures are compared with `runs/signoff.csv` but not written,
then the project's own checks, the floorplan and scan target check, and
`make handoff` with every hand-off check. `make handoff` writes the
hand-off views to `build/esino_iommu/handoff/` (integration notes,
section 8): the filled GDS and its checksum, a LEF abstract, the routed
netlist with and without supply pins, the pad order, SPEF at the nominal,
maximum and minimum RC corners, the constraints of each mode, a Liberty
timing model for each of the slow, typical and fast corners, and the
register map. The GDS checksum is written only against a passed sign-off
of the same build, so `make handoff` follows `make signoff` or
`make release`. `make check-handoff` runs the checks alone, and
`make pad-table` writes the pad table of the integration notes from the
pad order view. `make model` runs the protocol models.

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
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table and run records |
