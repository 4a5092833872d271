# Esino-IOMMU

Esino-IOMMU is a radiation-tolerant I/O memory management unit for
spacecraft controller boards. It checks every DMA access of up to 16 bus
masters against a protection vector or a two-level page table, with
SEC-DED on every array word, a triplicated self-correcting group table
and a scrubber. It is one flat chip on IHP SG13G2: a 140 MHz core, a
100 MHz source-synchronous link in and out, eleven SRAM macros and a
68-pad ring. From release 1.2 on, every edge inside the chip is held to
1.0 ns at the slow corner, but those of the two analog monitor pads
(Known issues), and from release 2.1 on every clock crossing
is simulated with synchronizers that may take one edge more.

![Routed layout of the compact die](doc/images/layout.png)

The picture shows the layout of release 2.0, the compact die, run 47
(drawn by `make picture-final` from the final DEF), which release 2.1
keeps but for its metal change (`doc/images/layout_r21.png`, the changed wires of run 61): the six
protection-vector macros on the west edge, the tag and four IOTLB macros
on the east edge below the monitor keep-out, the logic in the central
column between the inbound pads (north) and the outbound pads (south) and
in the channels under the macros. Releases 1.0 to 1.2 stand on a larger
die with the same floorplan (`doc/images/layout_r12.png`).

## Releases

Five releases stand in this repository. The main line is release 2.1, a
metal-only change of release 2.0's layout, whose database make rebuilds
from the unchanged sources of this line as the start of the change.
Releases 1.0 and 1.1 are built and signed off from commit 352299d, the
last that holds their sources, constraints, flow and sign-off
configuration, and releases 1.2 and 2.0 from their release commits
0df9892 and 25ee5c9: make unpacks each commit whole into a folder of its
own (`build/earlier`, `build/r12`, `build/r20`) and runs its own Makefile
there (`earlier.mk`), so no file of a later release reaches an earlier
one, and each GDS is compared with the released one byte for byte.

| Release | Commit | Layout | Built and signed off by | Runs |
|---|---|---|---|---|
| 1.0 | fb72b93 (layout and views); 9bd3f28 to 352299d reproduce it | the chip of the specification | `make release-1.0`, `make earlier-signoff` | 14, 15, 16, 28, 31, 58 |
| 1.1 | a6fbbdd; 352299d reproduces it | 1.0 with a metal-only change: error counters cleared by a read, ID 45534E02h | `make release-1.1`, `make earlier-signoff` | 17 to 21, 28, 31, 58 |
| 1.2 | 0df9892 | a new layout of the 1.1 function with every edge held to 1.0 ns but the monitor pads' (Known issues), ID 45534E03h | `make release-1.2`, `make r12-signoff` | 22 to 27, 29 to 32, 41, 58, 65 |
| 2.0 | 25ee5c9 | the 1.2 function on a compact, pad-limited die, 18% less silicon | `make release-2.0`, `make r20-signoff` | 33 to 40, 42 to 48, 50, 58, 65 |
| 2.1 | this line | 2.0 with a metal-only change: STATUS shows BIST done only with its result, SPI frames taken from 30 ns after a link reset, ID 45534E04h | `make release`, `make signoff-2.1` | 51 to 65 |

`make signoff` runs `make signoff-2.1`, `make r20-signoff`,
`make r12-signoff` and `make earlier-signoff`. Run 58 ran it in one
invocation (`make -k -j2 signoff`) from a clean clone of commit e258823,
before the SPI change of release 2.1: **SIGNOFF PASS** for each of
releases 2.1, 2.0, 1.2, 1.1 and 1.0, every earlier GDS equal to the
released one byte for byte, and two project checks of release 2.1 failed
on faults of the make rules, which are mended. Run 63 ran it again on commit 08d6844, with the SPI change; two sign-offs were killed for want of memory (section 1 of run 63).

## Known issues

These break the project's own limits, and the sign-off command as this
repository configures it does not show them.
Each item has the name that sign-off's check gives it when the cause is
timed; `esino_iommu_c` is the sign-off of releases 2.0 and 2.1,
`esino_iommu_r12` that of release 1.2.

**Monitor pad edges (releases 1.2, 2.0 and 2.1).** The design's
transition limit of 1.0 ns, which each mode's constraints set on every
pin, is missed at the four pins of the two analog monitor pads. The
kit's tables give the pad-to-pad arc of `sg13g2_IOPadAnalog`, which
stands for the pad's resistor, a 200 ns edge at every load and corner.
Timed, the pad pins switch in 200 ns and the ports in 150 ns, in every
mode at every corner. The constraints take that arc out of timing
(`constraints/limits.sdc`), since the monitor pins join nothing in the
core, so no timer reading them judges these pins: sign-off's electrical
check passes 28 of 28 items on releases 2.1 and 1.2, and the hand-off
constraints carry the same exception to an integrator's timer. With the
arc timed, in a copy of the constraints without that one line, the same
check fails 9 of its 28 items on each of releases 2.1, 2.0 and 1.2
(run 65):

| Item | Figure (limit 1.0 ns) |
|---|---|
| `esino_iommu_c:electrical:slew/func/slow_1p08V_125C` | 4 pins over 1 ns: `u_pad_e_mon_temp.u_cell/pad` and `u_pad_e_mon_tid.u_cell/pad` 200 ns, `mon_temp` and `mon_tid` 150 ns |
| `esino_iommu_c:electrical:slew/func/typ_1p20V_25C` | 4 pins over 1 ns: `u_pad_e_mon_temp.u_cell/pad` and `u_pad_e_mon_tid.u_cell/pad` 200 ns, `mon_temp` and `mon_tid` 150 ns |
| `esino_iommu_c:electrical:slew/func/fast_1p32V_m40C` | 4 pins over 1 ns: `u_pad_e_mon_temp.u_cell/pad` and `u_pad_e_mon_tid.u_cell/pad` 200 ns, `mon_temp` and `mon_tid` 150 ns |
| `esino_iommu_c:electrical:slew/scan_shift/slow_1p08V_125C` | 4 pins over 1 ns: `u_pad_e_mon_temp.u_cell/pad` and `u_pad_e_mon_tid.u_cell/pad` 200 ns, `mon_temp` and `mon_tid` 150 ns |
| `esino_iommu_c:electrical:slew/scan_shift/typ_1p20V_25C` | 4 pins over 1 ns: `u_pad_e_mon_temp.u_cell/pad` and `u_pad_e_mon_tid.u_cell/pad` 200 ns, `mon_temp` and `mon_tid` 150 ns |
| `esino_iommu_c:electrical:slew/scan_shift/fast_1p32V_m40C` | 4 pins over 1 ns: `u_pad_e_mon_temp.u_cell/pad` and `u_pad_e_mon_tid.u_cell/pad` 200 ns, `mon_temp` and `mon_tid` 150 ns |
| `esino_iommu_c:electrical:slew/mbist/slow_1p08V_125C` | 4 pins over 1 ns: `u_pad_e_mon_temp.u_cell/pad` and `u_pad_e_mon_tid.u_cell/pad` 200 ns, `mon_temp` and `mon_tid` 150 ns |
| `esino_iommu_c:electrical:slew/mbist/typ_1p20V_25C` | 4 pins over 1 ns: `u_pad_e_mon_temp.u_cell/pad` and `u_pad_e_mon_tid.u_cell/pad` 200 ns, `mon_temp` and `mon_tid` 150 ns |
| `esino_iommu_c:electrical:slew/mbist/fast_1p32V_m40C` | 4 pins over 1 ns: `u_pad_e_mon_temp.u_cell/pad` and `u_pad_e_mon_tid.u_cell/pad` 200 ns, `mon_temp` and `mon_tid` 150 ns |
| `esino_iommu_r12:electrical:slew/func/slow_1p08V_125C` | 4 pins over 1 ns: `u_pad_e_mon_temp.u_cell/pad` and `u_pad_e_mon_tid.u_cell/pad` 200 ns, `mon_temp` and `mon_tid` 150 ns |
| `esino_iommu_r12:electrical:slew/func/typ_1p20V_25C` | 4 pins over 1 ns: `u_pad_e_mon_temp.u_cell/pad` and `u_pad_e_mon_tid.u_cell/pad` 200 ns, `mon_temp` and `mon_tid` 150 ns |
| `esino_iommu_r12:electrical:slew/func/fast_1p32V_m40C` | 4 pins over 1 ns: `u_pad_e_mon_temp.u_cell/pad` and `u_pad_e_mon_tid.u_cell/pad` 200 ns, `mon_temp` and `mon_tid` 150 ns |
| `esino_iommu_r12:electrical:slew/scan_shift/slow_1p08V_125C` | 4 pins over 1 ns: `u_pad_e_mon_temp.u_cell/pad` and `u_pad_e_mon_tid.u_cell/pad` 200 ns, `mon_temp` and `mon_tid` 150 ns |
| `esino_iommu_r12:electrical:slew/scan_shift/typ_1p20V_25C` | 4 pins over 1 ns: `u_pad_e_mon_temp.u_cell/pad` and `u_pad_e_mon_tid.u_cell/pad` 200 ns, `mon_temp` and `mon_tid` 150 ns |
| `esino_iommu_r12:electrical:slew/scan_shift/fast_1p32V_m40C` | 4 pins over 1 ns: `u_pad_e_mon_temp.u_cell/pad` and `u_pad_e_mon_tid.u_cell/pad` 200 ns, `mon_temp` and `mon_tid` 150 ns |
| `esino_iommu_r12:electrical:slew/mbist/slow_1p08V_125C` | 4 pins over 1 ns: `u_pad_e_mon_temp.u_cell/pad` and `u_pad_e_mon_tid.u_cell/pad` 200 ns, `mon_temp` and `mon_tid` 150 ns |
| `esino_iommu_r12:electrical:slew/mbist/typ_1p20V_25C` | 4 pins over 1 ns: `u_pad_e_mon_temp.u_cell/pad` and `u_pad_e_mon_tid.u_cell/pad` 200 ns, `mon_temp` and `mon_tid` 150 ns |
| `esino_iommu_r12:electrical:slew/mbist/fast_1p32V_m40C` | 4 pins over 1 ns: `u_pad_e_mon_temp.u_cell/pad` and `u_pad_e_mon_tid.u_cell/pad` 200 ns, `mon_temp` and `mon_tid` 150 ns |

No change mends these without easing a limit or the design. The arc's
tables hold 200 ns at any load, so no driver, load or wire changes the
edge; a pin or port limit can only tighten the design's; and listing the
pins among the board loads would hold them to the pad's own tables
instead of 1.0 ns. Releases 1.0 and 1.1 set no design limit and time
the arc: their sign-off holds these pins to the kit's own limit of
200 ns and passed (runs 58 and 63).

The project's transition report (`make check-slew`, `make
check-slew-fill`) times these four pins with the arc put back and fails
its `monitor-pads` item in every mode at both corners, 200 ns at worst
(run 65), so `make signoff` and `make release` of release 2.1 end with
exit 1 on that item. The reports of releases 1.2 and 2.0, run from their
own commits, print these pins at 0.000 ns as "not timed and not
counted", a figure of the exception and not of the pins.

## Release 2.1

Release 2.1 is release 2.0 with two faults mended. The memory BIST sets done and fail at one core edge, and both cross to
the link domain on synchronizers of their own, each of which takes two
or three link edges; in release 2.0 a STATUS read could therefore show
BIST done without fail on a failing array. From release 2.1 the link
domain takes done three core cycles after it rises, from three spare
core-clock flops of the release 2.0 layout wired in metal (specification,
section 19; interface, section 11). The SPI target's pin synchronizer
is no longer cleared by the link reset, which made the target ignore a
frame that started within about 37 ns after the rise of `link_rst_n`
and let its zeros read as status 00h; its six reset pins are tied high
in metal, and the interface asks for `spi_cs_n` high for 30 ns after
the rise (specification, section 6.4; interface, section 10; run 61).
The ID reads 45534E04h. Pins, die,
pads, clocks, modes, constraints and limits are release 2.0's, and
software sees only the ID, the STATUS change and the SPI timing after a
link reset (integration notes, section 13).

The fault was found by the bench under a synchronizer model that gives
each bit of each chain one more edge, drawn per event from the seed or
forced by name (`tb/sync_skew.sv`), which every RTL run of the bench
now uses. Checks written for two-edge chains were restated for two or
three edges first, and the 20-seed run on the unchanged release 2.0 RTL
judged each failure (run 51). Beside the bench, the queue's unit bench
(`make cdc-bench`, `make cdc-soak`, run 52) and unbounded proofs of the
queue at one and two address bits (`make formal`, run 53) cover Gray
coding, data stability, the reset handshake and reset-domain crossings;
the four faults of the queues' reset handshake that passed every earlier
bench fail the handshake proof and are sign-off fault entries.

**Release 2.1 is not signed off:** sign-off passes, but the project's
transition check fails the monitor pads' four pins, a listed miss (Known
issues). `make release` from a clean clone of
commit 08d6844 (run 62) gave **SIGNOFF PASS** at the release bars with
31 checks passed in one verdict, nothing open and the record compared
(19 of 19 figures within their bounds): the frozen check, equivalence,
DRC, LVS, timing in every mode and corner, IR drop, the bench with the
new SPI cases, gate-level runs, coverage, mutants, the goals of the change
and the six fault entries among them. The project's own checks and every hand-off check then passed on the same database, and the hand-off views at revision 04h were written, the GDS with checksum 6664b0f7...aedf; make ended with exit 0. `make -k -j2 signoff` from another clean clone of the same commit (run 63) gave **SIGNOFF PASS** for release 2.1 (30 checks, same GDS, record written) and for releases 2.0 and 1.0, with every earlier GDS equal to the released one; the sign-offs of releases 1.2 and 1.1 were killed by the kernel when three sign-offs ran out of memory, and the fault proofs failed inside make's job pool (mended), so no single `make signoff` has yet passed every check with the SPI change. CI passed on a
clean clone of the same commit in 30 minutes 37 seconds beside two
sign-offs (run 64). Since run 65 the project's transition report times
the monitor pads' pins and fails them, a listed miss (Known issues), so
`make signoff` and `make release` end with exit 1 on that item.

| Target | Specification | Release 2.1 | Run | Release 2.0 |
|---|---|---|---|---|
| Function | STATUS never shows BIST done without fail; ID 45534E04h | `mbist` run passes both draw orders; fails on release 2.0 (`make bench-on-2.0`) | 51, 62 | reads 0Ah on a failing array |
| SPI after a link reset | a frame from 30 ns after the rise of `link_rst_n` gives its result | 63 frames at 0 to 60 ns in the `link_reset` run pass; frames ignored only up to 15 ns; fails on release 2.0 | 61, 62 | false successes up to 36 ns |
| Metal-only | no cell added, removed, moved or resized | 0, 0, 0, 0; frozen check 11 of 11; 9 of 32 masks (Metal1 to Metal5, Via1 to Via4); 21 nets rerouted; 5 spares used | 61, 62 | not applicable |
| Setup, slow corner | at least +0.10 ns | +0.167 ns | 62 | +0.177 ns |
| Hold, fast corner | at least +0.05 ns | +0.080 ns | 62 | +0.080 ns |
| Static IR drop | 1.6% at the BIST load | 0.299% (3.59 mV) | 62 | 0.293% |
| Power | at the BIST load | 126.2 mW (estimate; the mbist run now runs six more BISTs) | 62 | 123.3 mW |
| DRC, LVS | no violation | 0 markers; LVS pass | 62 | 0; pass |
| Coverage, mutants | 90%; 85% and 70% | 99.45% and 98.87%; 30 of 30 and 18 of 20 | 62 | 99.17% and 97.92%; 30 of 30 and 18 of 20 |
| Fault entries | each fails its check | 6 of 6 | 62 | none |
| Queue proofs | unbounded where possible | 12 proofs unbounded at one and two address bits, wrap cover at 60 steps | 53 | none |
| CI | about 20 minutes | 30 min 37 s beside two sign-offs; 26 min 2 s alone | 64, 57 | 6 min 13 s |

## Release 2.0

Release 2.0 is the release 1.2 function, ID 45534E03h included, with the
same pads in the same order and sides, the same clocks, modes,
constraints and limits, on the pad-limited die: a core of
1,900.32 x 1,425.06 um in a die of 2,700.96 x 2,226.42 um, 6.013 mm2
against 7.316 mm2 (specification, section 18). Software cannot tell the
two dies apart. The RTL and testbench are release 1.2's unchanged; the
testbench is locked. The cells and macros fixed at RTL freeze fill 71% of
the core less the keep-out (53% on the base part), so the channels under
the macros hold logic rows for each macro's unit, each large reset net
gets a placed buffer tree kept from the repairs, each macro's read gates
stay in its read strip, hold is repaired once more after the repair
rounds at global routing, clock leaf clusters never cross a macro, the
antenna repair after routing repeats until no net is left, and the
front-end fill lays GatPoly across its Activ fill. Its sign-off
configuration (`signoff/esino_iommu_c.toml`) includes the locked limits
of the compact die and no other limits file.

Release 2.0 is commit 25ee5c9. `make release` from a clean clone of it
(run 50) gave **SIGNOFF PASS** at the release bars with the locked
limits compared (30 checks, record 19 of 19), and every project and
hand-off check passed, each damaged copy failing as it must.
`make signoff-2.0` from a clean clone (run 48) gave
**SIGNOFF PASS** (28 checks) and wrote the figures to `runs/signoff.csv`;
every project check passed on the same database. Runs 33 to 47 record
each outline and layout tried, failed ones too; the release notes
(`doc/release_notes_2_0.rst`) give the figures against release 1.2, the
checks run and not run, and the listed misses; the integration notes,
section 12, give the die and the move of every pad.

| Target | Specification | Release 2.0 | Run | Release 1.2 |
|---|---|---|---|---|
| Die area | at most 6,300,000 um2 (locked goal) | 6,013,471 um2 (2,700.96 x 2,226.42 um), 18% less | 48 | 7,315,849 um2 |
| Core, utilization | pad-limited core; 71% starting | 1,900.32 x 1,425.06 um; 71% at RTL freeze figures, 67.9% from the netlist; rows 72.4% occupied at the end (central column 76.4%, channels 46.7 to 75.1%) | 47, 33 | 2,190.72 x 1,644.30 um; 53%; rows about 45% |
| Setup, slow corner, with OCV and uncertainty, every mode | at least +0.10 ns with fill | +0.177 ns; +0.158 ns with metal fill (grounded, own timing run) | 48 | +0.529 ns; +0.493 ns |
| Hold, fast corner, every mode | at least +0.05 ns with fill | +0.080 ns; +0.070 ns with fill | 48 | +0.061 ns; +0.086 ns |
| Port budgets | as specified, into 10 pF | met at every corner; least slack 0.333 ns (outbound hold, fast) | 48 | least 0.379 ns |
| Data transitions, every mode and corner | at most 1.0 ns | 0 nets over; largest 0.936 ns, 0.937 ns with fill | 48 | 0.949 ns, 0.971 ns |
| Scan-enable and test-mode trees, case lifted | at most 1.0 ns | 0.806 and 0.777 ns; 0.888 and 0.799 ns with fill | 48 | 0.712 and 0.804 ns |
| Clock edges | at most 0.6 ns; 150 ps at typical | 0.531 ns at the clock pads; 90.4 ps at typical | 48 | 0.531 ns; 106 ps |
| Output pads at the board load | pads' own tables | 2.545 ns, held to the tables as in 1.2 | 48 | the same |
| Placed cells and area | reported | 60,287, 1,249,893 um2 (+0.3%): 5,388 limit and 2,652 setup buffers, 1,186 hold cells, 2,947 clock and 1,047 reset tree buffers | 47 | 60,683, 1,246,034 um2 |
| Wire length | reported | 4,845,066 um | 47 | 4,821,027 um |
| Static IR drop | 1.6% at the BIST load | 0.293% (3.52 mV) | 48 | 0.336% |
| Power | at the BIST load | 123.3 mW at 1.2 V, 25 C (estimate, behavioural SRAM model) | 48 | 124.0 mW |
| Spare cells | about 2% of instances, every flop within 150 um | 74 groups, 1,110 cells, 1.92%, farthest flop 140.8 um | 48 | 1.91%, 146.0 um |
| Decap and filler | every empty site | no empty site; 18,445 decap and 39,888 filler cells | 48 | 83,897 and 67,755 |
| Fill cost | no timing margin | 0.019 ns of setup, 0.010 ns of hold (upper bounds) | 48 | 0.034 ns, none |
| Scan | 8 chains within 5% | 8 chains of 1,519 flops, shift simulated on the final netlist | 48 | the same |
| DRC, LVS | no violation | 0 markers with density (GatPoly 17.0% of the die); the kit's extra rules in a run of their own on the same GDS: 863 rules, 0 markers; LVS pass | 48, 45, 50 | 0 markers; extra rules 0 |
| Coverage, mutants | 90%; 85% and 70% | 99.17% and 97.92%; 30 of 30 and 18 of 20 | 48 | the same |
| Equivalence | with the release 2.0 RTL | sign-off's check passed (6 of 6) | 48 | passed |
| Hand-off views | checked against sign-off | GDS equal to sign-off's (188,584,456 bytes); LEF 50 pins at the compact die's positions; Liberty 84 checks per corner, 0 failed; netlist 60,348 instances; SDC 3 modes (func 12,463, scan_shift 154, mbist 12,462 commands); pads 68 within 0.96 um of their slots; registers 29 at revision 03h | 50 | every check passed (run 32) |

## Release 1.2

Release 1.2 is commit 0df9892. Since release 2.0 it is built from that
commit by `make release-1.2` and `make r12-signoff`; the targets named
below are those of its own Makefile there. It is a new layout, every mask, of the
release 1.1 function, with ID 45534E03h (interface, section 9.2), the
outline, pad ring, macro placement, power grid, fences and spare-cell
plan of release 1.0, and a transition limit in every mode: 1.0 ns on every
pin at the slow corner, inside the slow library's fine table range, and
0.6 ns on clock paths (specification, section 17). Releases 1.0 and 1.1
held data nets only to the library's 2.507 ns. The 21 output pads at the
10 pF board load switch in about 2.5 ns and are held to their own delay
tables, which sign-off does for pads listed as board loads; no form of
the constraints keeps the design's limit off them, so the hand-off
constraints and the integration notes (section 11) say so. Every repair
before routing works to 0.8 ns, the repair on extracted wires keeps 5% in
hand and is followed by a hold check, and the scan-enable and test-mode
trees are repaired and checked with their case analysis lifted.

`make release` from a clean clone (run 32) gave **SIGNOFF PASS** at the
release bars with the locked limits compared, and every project and
hand-off check passed; `make signoff-1.2` from another clean clone
(run 29) wrote the figures to `runs/signoff.csv`. The first release run
(run 30, commit 98e6922, the same layout) passed sign-off and every
project check but failed the timing model check at the slow corner: the
model writer's late clock-to-output arcs stood up to 13.4 ps above its
own timing, for a cause inside the writer that was not found. Commit
0df9892 has the hand-off step time those arcs again at every table
point, and changes nothing else. The release notes
(`doc/release_notes_1_2.rst`) give the limits, the figures against
release 1.0, the checks run and not run, and the listed misses.

| Target | Specification | Release 1.2 | Run | Release 1.0 (run 14) |
|---|---|---|---|---|
| Setup, slow corner, with OCV and uncertainty, every mode | at least +0.10 ns with fill | +0.529 ns; +0.493 ns with metal fill (grounded, own timing run); worst path from a PVC macro's read data to its register | 29 | +0.566 ns; +0.457 ns with fill |
| Hold, fast corner, every mode | at least +0.05 ns with fill | +0.061 ns (tag macro BIST address); +0.086 ns with fill | 29 | +0.087 ns; +0.082 ns with fill |
| Port budgets, link and other outputs | as specified, into 10 pF | met at every corner; least slack 0.379 ns (outbound hold, fast) | 29 | met; least slack 0.344 ns |
| Data transitions, every mode and corner | at most 1.0 ns | 0 nets over 1.0 ns; largest 0.949 ns, 0.971 ns with fill | 29 | 585 nets over 1.0 ns, 325 over 1.263 ns, 16 over 2.0 ns; largest 2.216 ns (run 22) |
| Scan-enable and test-mode trees, case lifted | at most 1.0 ns | 0.712 ns and 0.804 ns; 0.876 ns and 0.837 ns with fill | 29 | 1.450 ns (19 pins over) and 0.767 ns (run 22) |
| Clock edges | at most 0.6 ns; 150 ps at typical | 0.531 ns at the clock pads from the board's driver; 106 ps at typical (sign-off) | 29 | 0.531 ns |
| Output pads at the board load | pads' own tables | 2.545 ns, within the tables, not judged against 1.0 ns | 29 | 2.545 ns |
| Repair on extracted wires | next to nothing, hold checked after it | 9 cells added, 6 resized; hold +0.061 ns after it | 27, 29 | not measured |
| Placed cells and area | about 31,000 (first estimate) | 60,683 placed, 1,246,034 um2: 9,324 repair buffers for the limits, 198 for setup, 915 hold cells | 27 | 57,184, 1,219,065 um2: 5,235, 2,434 and 823 |
| Static IR drop | 1.6% at the BIST load | 0.336% (4.03 mV) | 29 | 0.36% (4.37 mV) |
| Power | at the BIST load | 124.0 mW at 1.2 V, 25 C (estimate, behavioural SRAM model) | 29 | 125.2 mW |
| Spare cells | about 2% of instances, every flop within 150 um | 93 groups, 1,116 cells, 1.91% of 58,357 instances, farthest flop 146.0 um | 29 | 92 groups, 1,104 cells, 2.01%, 145.3 um |
| Decap and filler | every empty site | no empty site; 83,897 decap and 67,755 filler cells | 29 | no empty site; 86,097 and 66,309 |
| Fill cost | no timing or IR margin | at most 0.034 ns of setup, none of hold (upper bounds); no pin over the limit with fill | 29 | 0.108 ns and 0.005 ns |
| Scan | 8 chains within 5% | 8 chains of 1,519 flops, shift simulated on the final netlist; scan enable settles in 8.46 ns | 29, 27 | 8 chains of 1,519; 8.39 ns |
| DRC | no violation | 0 markers, metal density included; the kit's extra rules in a run of their own on the same GDS: 863 rules, 0 markers | 29, 30 | 0 markers; extra rules 0 markers (run 12) |
| LVS | no error | pass | 29 | pass |
| Coverage | 90% of lines and branches | 99.17% and 97.92% | 29 | 99.17% and 97.91% |
| Mutants | 85% and 70% caught | 30 of 30 and 18 of 20 | 29 | 30 of 30 and 18 of 20 |
| Equivalence | with the release 1.2 RTL | sign-off's check passed (6 of 6) | 29 | passed |
| Hand-off views | checked against sign-off | GDS equal to sign-off's (217,042,148 bytes); LEF 50 pins; Liberty 84 checks per corner, 0 failed, every pin limited to at most 1.0 ns; netlist 60,744 instances; SDC 3 modes (func 12,501, scan_shift 154, mbist 12,500 commands) with the limits; pads 68; registers 29 at revision 03h; run 30 failed the Liberty check on 9 slow checks (14 ps unexplained), mended in 0df9892 | 32, 30 | every check passed |

## Release 1.0

Release 1.0 is commit fb72b93. `make release` from a clean clone of it
(run 14) gave **SIGNOFF PASS** at the release bars, with every check
passed, nothing pending and the locked limits compared, and every project
check and every hand-off check passed on the same database. A second
`make signoff` from another clean clone of the same commit (run 15) wrote
the same figures to `runs/signoff.csv`. The commits after it, up to
352299d, change no RTL, constraint, flow script or tool script of
release 1.0: they add run records and documents, the longer tool
time-outs of run 16, the register check by revision, and release 1.1.
`make release-1.0` and `make earlier-signoff` build it from commit
352299d (run 28). The release notes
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
These files stand in commit 352299d, from which `make release-1.1` and
`make earlier-signoff` build and sign off release 1.1 (run 28).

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
packages, three targets side by side). For release 2.1 it runs the
sign-off command's lock, design, bench, coverage and mutant checks on
the release 2.1 sources (`make eco-source` copies `rtl/` and `tb/` with
the patches of `eco/` applied), the group table's and the register
block's own benches, the flow through global placement, the equivalence
check of the placed netlist, the early sign-off of the placed design, a
four-state reset simulation and the floorplan check with its failing
case, the soak runs of the chip bench under the synchronizer model with
the queue checker bound in (`make soak`), the queue's unit bench and soak
(`make cdc-bench`, `make cdc-soak`) and the short-reset case that must
fail (`make cdc-short-reset`), the `spi` run on the release 1.1 RTL,
which must fail on the ID (`make bench-on-1.1`), and the `mbist` and
`spi_after_link_reset` runs on the release 2.0 RTL, which must fail on
the BIST result pair and on an SPI frame ignored after a link reset
(`make bench-on-2.0`). For releases 2.0 and 1.2 it runs, from their
commits, the bench checks that CI ran on them (`make r20-ci`,
`make r12-ci`), and for releases 1.0 and 1.1, from theirs, the bench
checks that CI ran before release 1.2 (`make earlier-ci`).

`make signoff-2.1` rebuilds release 2.0's database, makes the change
(`make eco`), runs the whole sign-off with `signoff/esino_iommu_c.toml`
and writes the figures to `runs/signoff.csv`, then runs the project's
own checks on the changed database (spare cells against the used list,
decap and filler, scan shift on the final netlist, timing and
transitions with metal fill, flow timing against sign-off, masks against
release 2.0, each with its failing case), the soak runs, the queue's bad
inputs and the proofs (`make formal`, `make formal-bad`,
`make formal-faults`). The transitions fail on the monitor pads, a
listed miss (Known issues), so the target ends with exit 1. `make r20-signoff`, `make r12-signoff` and
`make earlier-signoff` rebuild and sign off releases 2.0, 1.2, 1.1 and
1.0 from their commits with their own checks and floorplan checks, and
compare each GDS with the released one. `make census` counts the placed
cells by kind, and `make region-report` gives cell density and routing
demand by floorplan region at global routing. The kit's extra DRC rules
run apart, in `signoff/esino_iommu_c_extra_drc.toml`, and the drop
without decap in `signoff/esino_iommu_c_no_decap.toml` after
`make no-decap`, both on the release 2.0 database.

`make release` runs the sign-off of release 2.1 at the release bars,
where nothing may be open and the figures are compared with
`runs/signoff.csv` but not written, then the project's own checks and
`make handoff` with every hand-off check on the changed database.
`make handoff` writes the hand-off views (integration notes, sections 8
and 13): the filled GDS and its checksum, a LEF abstract, the routed
netlist with and without supply pins, the pad order, SPEF at the
nominal, maximum and minimum RC corners, the constraints of each mode
with their limits, a Liberty timing model for each of the slow, typical
and fast corners with a transition limit on every pin, and the register
map at revision 04h. The GDS checksum is written only against a passed
sign-off of the same build, so the views follow `make signoff-2.1` or
`make release`. `make pad-table` writes the pad table of the integration
notes from the pad order view, and `make pad-moves` the move of each pad
from the die of releases 1.0 to 1.2. `make release-1.0`,
`make release-1.1`, `make release-1.2` and `make release-2.0` run the
release of the earlier releases from their commits. `make model` runs
the protocol models.

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD, KLayout and Verilator, the IHP SG13G2
kit under `$PDK_ROOT`, and git with the repository's history for the
earlier releases. Everything else is built from this repository.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the chip, one module per file |
| `tb/` | self-checking testbench, reference model, synchronizer model, the queue's unit bench |
| `formal/` | proofs of the clock-crossing queue |
| `eco/` | the change of release 2.1: RTL and bench patches, edit, make rules |
| `model/` | protocol models |
| `constraints/` | timing constraints by mode and interface |
| `flow/` | layout scripts by stage |
| `tools/` | tool bindings, synthesis script and tool notes |
| `signoff/` | sign-off configuration and locked limits |
| `earlier.mk` | make rules that build releases 1.0 to 2.0 from their commits |
| `doc/` | specification, interface, design review, integration notes, release notes of each release |
| `runs/` | run table and run records |
