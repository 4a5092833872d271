run,record,stage,miss_entries,cells,core_um,wns_core_ns,tns_core_ns,wns_link_ns,wns_link_out_ns,hold_ns,overflow,drc,area_um2,note
01,01_trial_synthesis.rst,synthesis,4,40081,,,,,,,,,2598664,trial synthesis of the whole chip
01,01_trial_synthesis.rst,synthesis,8,45491,,,,,,,,,,trial synthesis of the whole chip
01,01_trial_synthesis.rst,synthesis,12,51500,,,,,,,,,,trial synthesis of the whole chip
02,02_first_placement.rst,global placement,8,52557,2091.36 x 1568.70,-1.577,-2.980,-0.046,-0.240,-0.69,0,,,ideal clocks; worst paths are pad outputs
03,03_clock_trees_and_routing.rst,final,4,,2190.72 x 1644.30,-3.368,-6.735,-2.252,1.299,0.094,0,196,1182000,sign-off extraction; internal setup +0.217 ns; misses on mbist_done mbist_fail spi_miso only; 196 markers on the VDD grid; one antenna net at an SRAM input
05,05_bench_coverage_mutants.rst,bench,4,,,,,,,,,,,all 11 bench runs pass on the fixed RTL; workload 2.000 link cycles per request (estimate); lines 99.17% and branches 97.91% over both benches; mutants 29 of 30 and 18 of 20 with the second bench
04,04_first_signoff.rst,sign-off,4,57290,2190.72 x 1644.30,-3.611,,,,0.098,0,9836,1204261,whole sign-off FAIL; internal setup -0.123 ns on one path; pad outputs pending; DRC density 23 and Pad.kR 9792 and TM2.bR 21 markers; IR drop 0.32%
06,06_clean_clone_signoff.rst,sign-off,4,,2190.72 x 1644.30,-3.563,,,,0.097,0,10,1207100,clean-clone make signoff FAIL; internal setup met; pad outputs and density open; TM2.bR and Pad.kR gone; register check 2192 of 11256
07,07_density_outputs_signoff.rst,sign-off,4,,2190.72 x 1644.30,0.132,,,,0.101,0,0,1204500,clean-clone make signoff FAIL on the register check alone (141 of 11268); slack and DRC pass
08,08_signoff_pass.rst,sign-off,4,57653,2190.72 x 1644.30,0.031,0.000,,,0.073,0,0,1203967,clean-clone make signoff PASS; IR drop 0.33%; power 123.4 mW
09,08_signoff_pass.rst,sign-off,4,57653,2190.72 x 1644.30,0.031,0.000,,,0.073,0,0,1203967,repeat of make signoff on the final tree (87308e8): PASS with figures equal to run 08
10,10_flow_signoff_correlation.rst,final,4,58048,2190.72 x 1644.30,0.261,0.000,,,0.071,0,,,build a: flow at sign-off's RC corners and Liberty with the open tool's extraction; sign-off slack and hold within 1 ps
10,10_flow_signoff_correlation.rst,final,4,56808,2190.72 x 1644.30,0.337,0.000,,,0.070,0,,1211778,build b: placer keeps the netlist; grounded fill without keep-out costs 0.468 ns (fill check fails)
10,10_flow_signoff_correlation.rst,final,4,57023,2190.72 x 1644.30,0.234,0.000,,,0.069,0,,1216996,build c: spares after repair; spares 1.85% of the final count
11,11_fill_keepout.rst,final,4,57184,2190.72 x 1644.30,0.566,0.000,,,0.087,0,0,1219065,fill keeps 2 um from 836 near-critical nets: fill costs 0.108 ns; +0.457 ns with fill; density deck 0 markers
12,12_clean_clone_signoff.rst,sign-off,4,57184,2190.72 x 1644.30,0.566,0.000,,,0.087,0,0,1219065,clean-clone make signoff PASS (lock N/A); placed spare check fails its old band; flow and sign-off within 0.6 ps; IR 0.36%
13,13_closure_signoff.rst,sign-off,4,57184,2190.72 x 1644.30,0.566,0.000,,,0.087,0,0,1219065,clean-clone make signoff PASS with the lock (29 checks) and every own check; +0.457 ns with fill; mutants 30/30 and 18/20; extra DRC rules 0 markers on the same layout
14,14_release_signoff.rst,sign-off,4,57184,2190.72 x 1644.30,0.566,0.000,,,0.087,0,0,1219065,make release from a clean clone of fb72b93: SIGNOFF PASS at the release bars (30 checks; record 19 of 19); every project and hand-off check passed; GDS without header dates
15,15_repeat_signoff.rst,sign-off,4,57184,2190.72 x 1644.30,0.566,0.000,,,0.087,0,0,1219065,repeat make signoff from a second clean clone of fb72b93: SIGNOFF PASS; runs/signoff.csv written equal to the committed file; DEF and GDS equal to run 14's
16,16_lvs_extraction_time.rst,sign-off,4,57184,2190.72 x 1644.30,0.566,0.000,,,0.087,0,0,1219065,clean-clone make signoff of 9bd3f28 with patience = 8: SIGNOFF PASS (29 checks); LVS 2609 s of which extraction 36.7 min under a 160 min time-out; DEF and GDS equal to run 14
17,17_eco_route.rst,eco,4,57184,2190.72 x 1644.30,0.566,0.000,,,0.087,0,0,1219065,release 1.1 edit on nine spare cells; 37 nets rerouted on a copy with every other net held (36 changed and 1 neighbour freed); 9 of 32 masks change (Metal1-5 and Via1-4)
18,18_eco_layout_signoff.rst,sign-off,4,57184,2190.72 x 1644.30,0.566,0.000,,,0.087,0,0,1219065,first sign-off of the release 1.1 layout without the bench checks: every layout check passed (frozen 11 of 11; LVS; DRC 0); FAIL on design (13 bench runs of at most 12) and goals (throughput not measured)
19,19_signoff_both_releases.rst,sign-off,4,57184,2190.72 x 1644.30,0.566,0.000,,,0.087,0,0,1219065,clean-clone make signoff of d152126: SIGNOFF PASS for release 1.0 (29 checks) and release 1.1 (30; frozen 11 of 11); every own check of both passed; 1.1 with fill +0.457/+0.082 ns; 9 of 32 masks changed; a first start from 974e30c stopped (patched sources not built)
20,20_eco_release.rst,release,4,57184,2190.72 x 1644.30,0.566,0.000,,,0.087,0,0,1219065,make eco-release from a clean clone of a6fbbdd: SIGNOFF PASS for release 1.1 at the release bars (31 checks; frozen 11 of 11; record 19 of 19); every own and hand-off check passed; 3227 s; log lost with the machine
21,20_eco_release.rst,release,4,57184,2190.72 x 1644.30,0.566,0.000,,,0.087,0,0,1219065,make eco-release repeated from a new clean clone of a6fbbdd on the new machine: SIGNOFF PASS (31 checks; frozen 11 of 11; record 19 of 19); hand-off checks passed and each damaged copy failed; DEF and GDS equal to runs 17 to 20; 4676 s
22,22_transition_baseline.rst,sign-off,4,57184,2190.72 x 1644.30,0.566,0.000,,,0.087,0,,1219065,draft limits timed on the release 1.0 layout (signoff --only timing): 1984 pins over 1.0 ns at slow and 294 at typical; 585 data nets over 1.0 ns and 16 over 2.0 ns; scan-enable tree 1.450 ns
23,23_r12_first_layout.rst,route,4,,2190.72 x 1644.30,0.351,0.000,,,0.104,0,,,release 1.2 first layout with a 20% repair slew margin: 20 pins over 1.0 ns at global route and 56 after extraction (worst 1.580 ns); setup repair sized cells down past the margin; stopped on a hold check fault
24,24_r12_repair_limit.rst,final,4,,2190.72 x 1644.30,0.532,0.000,,,0.083,0,,,every repair to 0.8 ns before routing: no data pin over 1.0 ns after extraction; 29 pins over 0.8 ns left at global route; clock pads 0.530 ns over the 0.5 ns clock limit
25,25_r12_layout.rst,final,4,60674,2190.72 x 1644.30,0.516,0.000,,,0.073,0,,1246001,repair repeated on new global routes and 0.6 ns clock limit: no pin over the limits at global route or after extraction; repair on extracted wires none; signoff --only timing PASS
26,26_r12_first_signoff.rst,sign-off,4,60674,2190.72 x 1644.30,0.517,0.000,,,0.073,0,,1246001,clean-clone make signoff-1.2 of 9281128 on the run 25 layout: antenna FAIL on one SRAM address net (328.8 of 200) whose diode a repair buffer had left behind; timing and electrical passed
27,27_r12_diodes_margin.rst,final,4,,2190.72 x 1644.30,0.527,0.000,,,0.062,0,,,macro diodes follow their pins' nets (1171 moved) and the repair on extracted wires keeps 5%: antenna passed alone; worst data edge 0.949 ns and scan-enable edge 0.712 ns
28,28_earlier_signoff.rst,sign-off,4,57184,2190.72 x 1644.30,0.566,0.000,,,0.087,0,0,1219065,make earlier-signoff of 150eb3b: release 1.0 rebuilt from 352299d and signed off (28 checks; lock not applicable in the unpacked folder) with equal DEF and GDS; release 1.1 rebuilt with equal GDS; its sign-off (ended by the kernel for memory) run again in the same folder: SIGNOFF PASS (29 checks) and every own check passed
29,29_r12_signoff.rst,sign-off,4,60683,2190.72 x 1644.30,0.529,0.000,,,0.061,0,0,1246034,clean-clone make signoff-1.2 of fb468a2: SIGNOFF PASS with the lock (29 checks); every own check passed; no net over 1.0 ns with or without fill; setup +0.493 and hold +0.086 ns with fill; IR 0.336%; power 124.0 mW
30,30_r12_release.rst,release,4,60683,2190.72 x 1644.30,0.529,0.000,,,0.061,0,0,1246034,make release of 98e6922 on a new machine: SIGNOFF PASS at the release bars (30 checks; record 19 of 19); DEF and GDS equal to runs 27 and 29; every own check passed; hand-off Liberty check FAIL on 9 slow outbound setup checks (14 ps unexplained: the writer's late arcs 13.4 ps above its own timing); kit's extra DRC rules beside it: 863 rules and 0 markers
31,31_signoff_all_releases.rst,sign-off,4,60683,2190.72 x 1644.30,0.529,0.000,,,0.061,0,0,1246034,make -j 2 signoff of 98e6922 from a clean clone: SIGNOFF PASS for release 1.2 (29 checks with the lock; signoff.csv equal) and for releases 1.0 (28) and 1.1 (29; frozen 11 of 11) from 352299d; every own check passed; both earlier GDS equal to the released ones; 117 min
32,32_r12_release.rst,release,4,60683,2190.72 x 1644.30,0.529,0.000,,,0.061,0,0,1246034,make release of 0df9892 from a clean clone: SIGNOFF PASS at the release bars (30 checks; record 19 of 19); DEF and GDS equal to runs 27 to 31; every own and hand-off check passed (Liberty 84 of 84 at each corner after the arcs were timed again); each damaged copy failed; 64 min
33,33_c_trial_outline.rst,global route,4,,1900.32 x 1425.06,0.113,0.000,,,0.103,0,,,trial of the pad-limited outline with the release 1.2 flow: recovery -0.590 ns on a reset net of 48 buffers in series; 1417 gcell edges over the adjusted capacity and no overflow; central column 76.3%
34,34_c_reset_trees.rst,global route,4,,1900.32 x 1425.06,-0.097,-0.157,,,0.066,0,,,placed reset trees: setup missed at a PVC read register whose load mux the placer drew 130 um into the next channel
35,35_c_read_strips.rst,final,4,,1900.32 x 1425.06,0.139,0.000,,,0.054,0,0,,read gates in the read strips: +0.521 ns at global route; recovery -0.003 ns after routing since the repairs reworked the reset trees
36,36_c_kept_tree_buffers.rst,global route,4,,1900.32 x 1425.06,0.152,0.000,,,0.069,0,,,reset tree buffers kept: recovery -0.883 ns at global route from repeaters strung on the tree's nets; stopped
37,37_c_kept_tree_nets.rst,global route,4,,1900.32 x 1425.06,,,,,,,,,reset tree nets kept: stopped on a diode joined to a kept net (the constant net's tree took a macro input)
38,38_c_first_final.rst,final,4,,1900.32 x 1425.06,0.287,0.000,,,0.024,0,0,,kept trees to the final stage: recovery +3.663 ns; hold +0.024 ns at a macro BIST input after the repair rounds
39,39_c_layout.rst,final,4,59181,1900.32 x 1425.06,0.429,0.000,2.966,1.084,0.082,0,0,1239250,hold repaired again after the rounds: every flow figure met; a 696-buffer tree on the constant-one net found after the run
40,40_c_first_signoff.rst,sign-off,4,59181,1900.32 x 1425.06,0.429,0.000,,,0.082,0,1,1239250,make signoff-2.0 of b6b3e31 from a clean clone: SIGNOFF FAIL on antenna (a pad net at 928) and clock edges at typical (161.6 ps) and GatPoly density (12.5%); every other and every own check passed
41,41_r12_signoff_from_commit.rst,sign-off,4,60683,2190.72 x 1644.30,0.529,0.000,,,0.061,0,0,1246034,make r12-signoff of 8f6e2dd from a clean clone: release 1.2 built from 0df9892 and SIGNOFF PASS (28 checks); every own check passed; GDS equal to the released one
42,42_c_constant_net.rst,final,4,,1900.32 x 1425.06,0.649,0.000,,,0.041,0,0,,no tree on the tie-driven constant net: hold +0.041 ns at a macro BIST address
43,43_c_macro_hold.rst,route,4,,1900.32 x 1425.06,0.402,0.000,,,0.103,0,,,0.25 ns hold margin at the macros: stopped after three antenna rounds on two inbound pad nets
44,44_c_antenna_diodes.rst,route,4,,1900.32 x 1425.06,,,,,,,,,later antenna rounds with diodes alone: no diode added and stopped again
45,45_c_clock_aim.rst,final,4,,1900.32 x 1425.06,0.487,0.000,,,0.082,0,0,,clock aim 0.25 ns and own diodes and GatPoly fill across Activ fill: antenna and DRC passed and clock edges at typical 164.6 ps on a leaf across a macro
46,46_c_cluster_diameter.rst,final,4,,1900.32 x 1425.06,0.208,0.000,,,0.063,0,0,,leaf clusters of 60 um: tree doubled to 3484 buffers and two pins at 1.030 ns; not signed off
47,47_c_layout.rst,final,4,60287,1900.32 x 1425.06,0.177,0.000,3.131,1.054,0.080,0,0,1249893,leaf clusters of 120 um: clock and antenna checks passed; the layout of release 2.0
48,48_c_signoff.rst,sign-off,4,60287,1900.32 x 1425.06,0.177,0.000,3.131,1.054,0.080,0,0,1249893,make signoff-2.0 of fe40a30 from a clean clone: SIGNOFF PASS (28 checks; lock not applicable outside the workspace); every own check passed; setup +0.158 and hold +0.070 ns with fill; IR 0.293%; power 123.3 mW
49,49_earlier_signoff.rst,sign-off,4,,,,,,,,,,,make earlier-signoff of 4c55759 from a clean clone: releases 1.0 (28 checks) and 1.1 (29; frozen 11 of 11) SIGNOFF PASS from 352299d; both GDS equal to the released ones
50,50_c_release.rst,release,4,60287,1900.32 x 1425.06,0.177,0.000,3.131,1.054,0.080,0,0,1249893,make release of 25ee5c9 from a clean clone: SIGNOFF PASS at the release bars (30 checks with the lock; record 19 of 19); DEF and GDS equal to runs 47 and 48; every own and hand-off check passed; extra DRC rules beside it 863 rules and 0 markers
51,51_bench_skew.rst,bench,4,,,,,,,,,,,bench under synchronizer skew: 24 of 240 runs failed on the release 2.0 RTL with the 2.0 checks (too exact or a bench fault); after restating 240 of 240 on 2.1; the BIST result pair fails on 2.0 in every seed
52,52_queue_bench.rst,bench,4,,,,,,,,,,,queue unit bench and checker: cdc-bench 14 of 14 and cdc-soak 56 of 56 with resets at the minimum; a one-edge reset reads an unwritten slot
53,53_queue_proofs.rst,proof,4,,,,,,,,,,,cdc_fifo proofs at 1 and 2 address bits all unbounded (make formal 345 s); the four handshake faults fail the handshake proof
54,54_r21_eco.rst,eco,4,60287,1900.32 x 1425.06,0.167,0.000,,,0.080,0,0,1249893,"metal-only change from 5 spares; first sign-off FAIL (crossings entry, bench comparison, flop model of gate-level runs); trials after the fixes passed bench, coverage, mutants, gatesim and faults"
55,55_r21_signoff.rst,sign-off,4,60287,1900.32 x 1425.06,0.167,0.000,,,0.080,0,0,1249893,sign-off of release 2.1 with --record: 30 checks passed; faults failed under make's dry-run flag and passed alone 6 of 6; IR 0.299%; power 126.2 mW
56,56_signoff_all_attempt.rst,sign-off,4,,,,,,,,,,,make signoff of every release from a clean clone stopped for memory and time; releases 2.0 and 1.2 rebuilt their GDS equal to the released ones
57,57_ci.rst,ci,4,,,,,,,,,,,.ci/run on a clean clone of c265cb6: exit 0 in 26 min 2 s; mutants 30 of 30 and 18 of 20
58,58_signoff_all.rst,sign-off,4,60287,1900.32 x 1425.06,0.167,0.000,,,0.080,0,0,1249893,make signoff of every release in one invocation from a clean clone: SIGNOFF PASS for 2.1 (30 checks with the faults 6 of 6) 2.0 1.2 1.1 and 1.0; earlier GDS equal; check-slew (race on the extraction files) and formal-faults (job count) failed
59,59_r21_release_started.rst,release,4,,,,,,,,,,,make release of 2.1 from a clean clone started and ended by the session before its verdict; hand-off views not written
60,60_ci.rst,ci,4,,,,,,,,,,,.ci/run on a clean clone of e258823: exit 0 in 26 min 49 s beside runs 58 and 59
61,61_spi_after_link_reset.rst,eco,4,,,,,,,,,,,SPI pin synchronizer out of the link reset: reset pins of its six stages tied high in metal; link_reset run with 63 frames fails on 2.0 and passes on 2.1 (seeds 1 to 4); partial sign-off in the working tree: frozen equiv crossings slack electrical drc pass (LVS stopped)
62,62_r21_release.rst,release,4,60287,1900.32 x 1425.06,0.167,0.000,,,0.080,0,0,1249893,make release of 2.1 from a clean clone of 08d6844: SIGNOFF PASS at the release bars (31 checks with faults 6 of 6 and record 19 of 19); own checks and every hand-off check passed; GDS 6664b0f7...aedf; 21 nets rerouted
63,63_signoff_all.rst,sign-off,4,60287,1900.32 x 1425.06,0.167,0.000,,,0.080,0,0,1249893,make -k -j2 signoff from a clean clone of 08d6844: SIGNOFF PASS for 2.1 (30 checks; same GDS as run 62) 2.0 and 1.0; 1.2 and 1.1 sign-offs killed for want of memory; earlier GDS equal; formal-faults failed inside the make job pool (mended); stopped before the checks of the change
64,64_ci.rst,ci,4,,,,,,,,,,,.ci/run on a clean clone of 08d6844: exit 0 in 30 min 37 s beside two sign-offs; bench-on-2.0 fails both runs as required
65,65_monitor_pad_slew.rst,sign-off,4,,,0.167,0.000,,,0.080,,,,monitor pads: with the pad arc timed electrical fails 9 of 28 items on 2.1 2.0 and 1.2 (pad pins 200 ns and ports 150 ns against 1.0 ns); the committed sign-off passes with the arc out of timing; the transition report now fails monitor-pads in every scene; GDS of 2.1 2.0 and 1.2 equal to the released ones
