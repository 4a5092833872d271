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

## Releases

Two releases stand in this repository, each signed off by the installed
`signoff` command at its release bars.

| Release | Commit | Layout | Built and signed off by | Runs |
|---|---|---|---|---|
| 1.0 | fb72b93 (layout and views); 9bd3f28 and later reproduce it | the chip of the specification | `make release`, `make signoff` | 14, 15, 16 |
| 1.1 | a6fbbdd | 1.0 with a metal-only change: error counters cleared by a read, ID 45534E02h | `make eco-release`, `make signoff` | 17 to 21 |

## Release 1.0

Release 1.0 is commit fb72b93. `make release` from a clean clone of it
(run 14) gave **SIGNOFF PASS** at the release bars, with every check
passed, nothing pending and the locked limits compared, and every project
check and every hand-off check passed on the same database. A second
`make signoff` from another clean clone of the same commit (run 15) wrote
the same figures to `runs/signoff.csv`. The commits after it change no
RTL, constraint, flow script or tool script of release 1.0: they add run
records and documents, the longer tool time-outs of run 16, the register
check by revision, and release 1.1. The release notes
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

A `make signoff` of release 1.0 on a slower machine ran out of time in
the layout extraction for LVS. Every tool now has eight times its base
time-out (commit 9bd3f28), and a clean-clone `make signoff` of that
commit (run 16) passed with the same DEF and GDS as run 14. The release
notes, section 6, give the cause.

## Release 1.1

Release 1.1 is commit a6fbbdd. A read of ECC_COUNT or UPSET_COUNT now
clears the register at the edge at which the core takes the read, so no
error that is counted between a read and a clearing write is lost, and
ID reads 45534E02h (interface, section 9.3). It is a metal-only change
of the release 1.0 layout, made from its spare cells: the RTL and
testbench changes are the patches in `eco/`, which make applies to a
copy of the released sources, and the layout change is the ECO stage
(`flow/eco.tcl` with `eco/edit.tcl`) on the release 1.0 final database.
Every file that builds release 1.0 is unchanged, so `make` still
rebuilds and signs off release 1.0.

`make eco-release` from a clean clone (runs 20 and 21) gave **SIGNOFF PASS** at
the release bars for release 1.1, with the frozen check holding every
base layer, the placement, clock tree, pins and outline and the top four
via and metal layers to release 1.0, and with every project and hand-off
check passed. `make signoff` from another clean clone (run 19) signed off
both releases in one run. The release notes (`doc/release_notes_1_1.rst`)
give the change, the spare cells used, the masks, and the checks run and
not run.

| Item | Target | Release 1.1 | Run |
|---|---|---|---|
| Function | read clear of ECC_COUNT and UPSET_COUNT, ID 45534E02h | the new tests fail on 1.0 and pass on 1.1; sign-off's equivalence check passes against the resynthesized patched RTL | 19, 20 |
| Metal-only | no cell added, removed, moved or resized; base layers kept | 0, 0, 0, 0; frozen check 11 of 11 (ports, clock tree, placement, base layers, pins, pin order, outline, TopVia1 to TopMetal2) | 20 |
| Spare cells | the change from spares alone | 9 used (5 MUX2, 3 NOR2, 1 INV) of groups 45, 46, 53 and 89, 57 to 105 um from their pins; 1,095 left | 17, 20 |
| Masks | as few as the change allows | 9 of 32 changed: Metal1 to Metal5, Via1 to Via4; 37 nets rerouted (36 changed, 1 moved) | 17, 20 |
| Setup, slow corner, with fill | at least +0.10 ns in every mode | +0.457 ns (+0.566 ns without fill); changed registers +1.453 ns | 19, 17 |
| Hold, fast corner, with fill | at least +0.05 ns in every mode | +0.082 ns (+0.087 ns without fill); changed registers +0.239 ns | 19, 17 |
| Static IR drop, power | as release 1.0 | 0.364%, 125.22 mW (estimate) | 20 |
| DRC, LVS | no violation, no error | 0 markers, pass | 20 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.17% and 97.92%; 30 of 30 and 18 of 20 | 20 |
| Hand-off views | checked against sign-off | GDS checksum equal to sign-off's (217,505,134 bytes); LEF 50 pins; Liberty 84 checks per corner, 0 failed; netlist 57,245 instances; SDC 3 modes (func 12,492, scan_shift 148, mbist 12,491 commands); pads 68; registers 29 at revision 02h; SPEF 12 slacks within 0.5 ps | 20, 21 |

The new tests fail on release 1.0 and pass on release 1.1
(`make eco-bench-on-1.0`, `make eco-bench`): the `read_clear` run from
the pins, which the `spi` run of the sign-off bench goes on into, and a
unit bench of the register block that pulses the error and upset inputs
around each read, at saturation too.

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

`make eco` builds release 1.1 in `build/esino_iommu_eco/`: the patched
sources (`make eco-source`), their synthesis (`make eco-synth`), the edit
and route of the changed nets on the release 1.0 database, its final
stage and its GDS. `make eco-cones` lists the registers whose next state
the change reaches, with their cones in the released netlist, and
`make eco-masks` compares the GDS with that of release 1.0 mask by mask.
`make signoff` signs off release 1.1 after release 1.0, with its own
checks (`make eco-checks`), and `make eco-release` runs the release of
1.1 as `make release` does that of 1.0, with the hand-off views in
`build/esino_iommu_eco/handoff/`. CI also runs the bench check of release
1.1 and both of its new tests on both releases.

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
| `eco/` | release 1.1: patches of the RTL and testbench, the edit, make rules |
| `doc/` | specification, interface, design review, integration notes, release notes of each release |
| `runs/` | run table and run records |
