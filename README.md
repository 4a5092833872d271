# Esino-IOMMU

Esino-IOMMU is a radiation-tolerant I/O memory management unit for
spacecraft controller boards. It checks every DMA access of up to 16 bus
masters against a protection vector or a two-level page table, with
SEC-DED on every array word, a triplicated self-correcting group table
and a scrubber. It is one flat chip on IHP SG13G2: a 140 MHz core, a
100 MHz source-synchronous link in and out, eleven SRAM macros and a
68-pad ring.

![Placement of the chip](doc/images/placement.png)

The design is **not signed off**. The table below gives the
specification's targets against the figures measured so far, each with
the run that gave it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 7.142 ns at 1.08 V, 125 C, 5% OCV | internal paths +0.57 ns placed, ideal clocks | 02 |
| Link clock | 10.0 ns | -0.046 ns placed (SPI output pad) | 02 |
| Placed cells | about 31,000 | 52,557 (MISS_ENTRIES 8) | 02 |
| Link throughput | at most 2.0 link cycles a request | 2 | bench, workload |
| Static IR drop | 1.6% at the BIST load | not run | |
| Spare cells | about 2% of instances, every flop within 150 um | not run | |
| Decap and filler | every empty site | not run | |
| Scan | 8 chains within 5% | not run | |
| Group-table copies | at least 15 um apart | 22.7 um | 02 |
| DRC, LVS | no violation | not run | |

## Building and testing

The test command is `make ci` (what `.ci/run` runs after installing its
packages). It runs the sign-off command's lock, design and bench checks,
the flow through global placement, the equivalence check of the placed
netlist, the early sign-off of the placed design, a four-state reset
simulation and the floorplan check. `make signoff` runs the whole flow to
GDS and the full sign-off. `make model` runs the protocol models.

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
