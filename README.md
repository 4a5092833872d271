# Esino-IOMMU

Esino-IOMMU is a radiation-tolerant I/O memory management unit for
spacecraft controller boards. It checks every DMA access of up to 16 bus
masters against a protection vector or a two-level page table, with
SEC-DED on every array word, a triplicated self-correcting group table
and a scrubber. It is one flat chip on IHP SG13G2: a 140 MHz core, a
100 MHz source-synchronous link in and out, eleven SRAM macros and a
68-pad ring.

![Routed layout of the chip](doc/images/layout.png)

The picture shows the routed chip of run 04 (drawn by `make picture-final`
from the final DEF): the six protection-vector macros on the west edge, the
tag and four IOTLB macros on the east edge below the monitor keep-out, and
the logic in the central column between the inbound pads (north) and the
outbound pads (south).

The design is **not signed off**. The last whole sign-off (run 04) gave
SIGNOFF FAIL; every failing item is listed in `signoff/pending` with its
figure. The table gives the specification's targets against the figures
measured so far, each with the run that gave it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, internal paths | 7.142 ns at 1.08 V, 125 C, 5% OCV | -0.123 ns on one path (pending) | 04 |
| Port budgets, link | in 1.0 to 4.5 ns, out 0 to 5.0 ns | met at every corner (+1.30 ns out, +3.23 ns in, slow) | 03 |
| Port budgets, other outputs | 50% of period into 10 pF | mbist_done, mbist_fail, spi_miso miss by 3.611 ns (pending) | 04 |
| Hold, fast corner | no negative slack | +0.098 ns | 04 |
| Placed cells | about 31,000 | 57,290 placed, 37,522 logic cells (MISS_ENTRIES 4, the smallest) | 04, 01 |
| Link throughput | at most 2.0 link cycles a request | 2.000 (estimate, behavioural SRAM model) | 05 |
| Static IR drop | 1.6% at the BIST load | 0.32% (3.9 mV) | 04 |
| Spare cells | about 2% of instances, every flop within 150 um | 95 groups, 1.73%, farthest flop 143.9 um | 04 |
| Decap and filler | every empty site | no empty site | 04 |
| Scan | 8 chains within 5% | 8 chains of 1,519 flops, shift simulated on the final netlist | 04 |
| Group-table copies | at least 15 um apart | fences 22.7 um apart | 02 |
| LVS | no error | pass | 04 |
| DRC | no violation | 9,836 markers in six rules, density and pad rules (pending) | 04 |
| Coverage | 90% of lines and branches | 99.17% and 97.91% | 05 |
| Mutants | 85% and 70% caught | 29 of 30 and 18 of 20 with the second bench | 05 |

The output budget of 50% of the period into a 10 pF board load, which the
sign-off limits set for every output but the link, cannot be met by the
kit's fastest output pad, which alone takes about 4.3 ns into 10 pF at
the slow corner. The three outputs it affects stay pending with their
figures.

The RTL and the core outline (2,190.72 x 1,644.30 um in a die of
2,991.36 x 2,445.66 um) are frozen; see the specification, section 15.
Three RTL faults were fixed after the freeze, each with its reason in run
record 05.

## Building and testing

The test command is `make ci` (what `.ci/run` runs after installing its
packages). It runs the sign-off command's lock, design, bench, coverage
and mutant checks, the group table's own bench, the flow through global
placement, the equivalence check of the placed netlist, the early
sign-off of the placed design, a four-state reset simulation and the
floorplan check with its failing case. `make signoff` runs the whole flow to
the filled GDS with seal ring, the whole sign-off and the project's own
checks (spare cells, decap and filler, scan shift on the final netlist). `make model` runs the protocol models.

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
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
