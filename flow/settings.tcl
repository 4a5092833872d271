# ============================================================================
# settings.tcl : layout settings by stage
# ============================================================================

# ---------------------------------------------------------------- floorplan
# Release 2.0, the compact die. The south side's 24 pads at 85 um need
# 2,040 um between the corner cells, so the pad-limited core is 1,900.32 um
# wide on the cell grid (3,959 sites) and 1,425.06 um high at 4:3 (3,393
# rows); the die adds 400 um a side as in the base part: 140 um to the pad
# row, 180 um of pad and 80 um for the core supply ring. The cells and
# macros fixed at RTL freeze (1.117 and 0.758 mm2) fill 71% of the core
# less the keep-out, against 53% in the base part.
set fp_core_area        {400.32 400.68 2300.64 1825.74}
set fp_die_area         {0 0 2700.96 2226.42}
set fp_utilization      0.71
set fp_aspect           0.75
set fp_keepout_size     250.0
set fp_ring_gap         80.0
set fp_io_offset        140.0
set fp_site             CoreSite

# Tracks follow the cell grid (0.48 um across, 0.42 um along the rows) on
# Metal1 to Metal5, because the kit's own tracks miss it and slow the router.
set fp_tracks {
  Metal1    0.0  0.48  0.0  0.42
  Metal2    0.0  0.48  0.0  0.42
  Metal3    0.0  0.48  0.0  0.42
  Metal4    0.0  0.48  0.0  0.42
  Metal5    0.0  0.48  0.0  0.42
  TopMetal1 1.46 2.28  1.46 2.28
  TopMetal2 2.0  4.0   2.0  4.0
}

# ---------------------------------------------------------------- pads
set pad_corner          sg13g2_Corner
set pad_fillers         {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                         sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set pad_supply_masters  {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
set pad_supply_gap      5.0

# Pads are found by name; each side lists its patterns from the left or
# lower end, and the pads under one pattern keep the order of their names.
# Link clocks sit mid-side among their data pads, and ring supplies stand
# at both ends of the outbound pads.
set pad_side(north) {u_pad_n_iovdd_* u_pad_n_vss_* u_pad_n_link_in_data_[0-7].*
                     u_pad_n_link_in_clk.* u_pad_n_link_in_valid.* u_pad_n_link_in_data_[89].*
                     u_pad_n_link_in_data_1?.* u_pad_n_vdd_* u_pad_n_iovss_*}
set pad_side(south) {u_pad_s_iovdd_0* u_pad_s_iovss_0* u_pad_s_vss_* u_pad_s_link_out_data_[0-7].*
                     u_pad_s_link_out_clk.* u_pad_s_link_out_valid.* u_pad_s_link_out_data_[89].*
                     u_pad_s_link_out_data_1?.* u_pad_s_vdd_* u_pad_s_iovss_1* u_pad_s_iovdd_1*}
set pad_side(west)  {u_pad_w_vss_0* u_pad_w_vdd_0* u_pad_w_mbist_* u_pad_w_scan_en.* u_pad_w_test_mode.*
                     u_pad_w_core_clk.* u_pad_w_core_rst_n.* u_pad_w_link_rst_n.* u_pad_w_spi_*
                     u_pad_w_vdd_1* u_pad_w_vss_1*}
set pad_side(east)  {u_pad_e_vss_0* u_pad_e_vdd_0* u_pad_e_vss_1* u_pad_e_vdd_1* u_pad_e_mon_*}

# ---------------------------------------------------------------- macros
# Release 2.0 keeps the R0 columns of the base part with their pins on
# the lower edge. The channels under the macros (118.7 um on the west,
# 115.9 on the east) are planned as logic rows for each macro's own unit,
# so the floorplan holds each to at least 100 um.
set macro_halo          10.0
set macro_channel       100.0
set macro_orientation   R0
set macro_west          {*u_pvc*u_data_w*}
set macro_east          {*u_iotlb*u_way* *u_pvc*u_tag*}
set macro_read_depth    30.0

# ---------------------------------------------------------------- fences
set fence_copies        {*u_group_table.copy0_* *u_group_table.copy1_* *u_group_table.copy2_*}
set fence_spacing       20.0
set fence_density       0.55

# ---------------------------------------------------------------- power grid
set pdn_ring_width      20.0
set pdn_ring_spacing    5.0
set pdn_ring_offset     10.0
set pdn_strap_width     10.0
set pdn_strap_pitch     100.0
set pdn_macro_width     3.0
set pdn_macro_pitch     20.0
set pdn_macro_halo      2.0
set pdn_offset_step     0.5
set pdn_pad_strap_width 18.0
set pdn_pad_strap_space 5.0

# ---------------------------------------------------------------- clock tree
# The library's fanout limit of 8 binds the tree, so leaves hold 8 sinks.
# No buffer distance is set: a distance of 151 um gave 36 levels and 4.9 ns
# of latency, against 9 levels and 1.9 ns without one.
set cts_buffers            {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer        sg13g2_buf_16
set cts_cluster_size       8
set cts_max_skew           0.3
# Sign-off holds clock edges at registers to 150 ps at the typical corner.
# In the crowded channel under the PVC macro w1_s0 four read registers
# got 161.6 ps (run 40), so the tree aims at 0.25 ns at the slow corner,
# where it is built.
set cts_max_sink_slew      0.25
# A leaf cluster may not span a macro: one of run 45 joined two read
# registers under the PVC macro w1_s0 with six registers above it, 155 um
# apart, and its edge at the typical corner was 164.6 ps; the aim above
# did not see the way round the macro. A macro with its halos is 139 um
# tall. At 60 um the tree took 3,484 buffers in place of 1,597 and setup
# fell to +0.208 ns (run 46).
set cts_cluster_diameter   120

set cts_link_mux           u_link_clock_mux.u_cell
set cts_link_mux_link_pin  A0
set cts_link_mux_scan_pin  A1
set cts_forward_pad        u_pad_s_link_out_clk.u_cell
set cts_transmit_registers {u_link_tx.out_*}

# ---------------------------------------------------------------- repair
# Repairs time each corner at sign-off's RC corner, so the margins cover
# only what estimates miss. Global routes read the worst path of run 08
# 0.19 ns better than its extraction, so setup keeps 0.2 ns in hand until
# routing. On extracted wires 0.15 ns keeps the aim of 0.1 ns in hand, and
# metal fill keeps clear of the nets that end up near it (fill below).
# Every repair up to global routing works to 0.8 ns in place of the
# constraints' 1.0 ns, so that sizing for setup keeps a fifth in hand too:
# the repair on extracted wires has almost no room left, since decap
# leaves 1.44 um a gap there, less than the smallest buffer. Load keeps a
# little for nets that detailed routing lengthens.
set repair_setup_margin    0.2
set route_setup_margin     0.15
set repair_slew_limit      0.8
set repair_slew_margin     0
set repair_cap_margin      5

# Detailed routing detours a few nets far past their global routes. The
# repair on extracted wires keeps 5% in hand, which only resizing can
# give there, so that no edge lies on the limit when fill comes beside it.
set route_slew_margin      5

# Test trees
# scan_en and test_mode are constant under every mode's case analysis, so
# their trees are repaired and judged with the case lifted.
set test_tree_ports        {scan_en test_mode}

# Hold is repaired before routing to 0.1 ns, which routing brought down to
# 0.087 ns at the worst register in run 11, above the aim of 0.05 ns.
set repair_hold_margin     0.1

# Hold uncertainty at the macro clock pins while hold is repaired: the
# specification's 0.05 ns and 0.1 ns for what routing takes, and on the
# compact die 0.1 ns more, since a BIST address input went from its
# repaired margin at global routing to +0.041 ns after routing (run 42).
set repair_macro_hold      0.25

# ---------------------------------------------------------------- routing
# Signals and clocks stay off TopMetal2. Beside the grid's 10 um straps
# there a wire needs 5 um of space over a parallel run of 50 um (TM2.bR),
# which the router's rules do not hold; 21 wires broke it.
set route_layers           Metal1-TopMetal1
set route_clock_layers     Metal3-TopMetal1
set route_adjustments      {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set route_fillers          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Diodes go in on the global routes with 30% in hand, because the detailed
# routes run longer: 10% left a macro input at 211 against a limit of 200.
set route_diode            sg13g2_antennanp
set route_antenna_margin   30
set route_diode_reach      5.0

# ---------------------------------------------------------------- metal fill
# Fill stays clear of the nets on paths with less setup slack than this at
# the slow corner: grounded fill cost up to 0.47 ns there in run 10. It
# also stays clear of nets whose edges come within 15% of the 1.0 ns
# limit, since grounded fill slows them further.
set fill_keepout_slack     0.8
set fill_keepout_slew      0.85

# ---------------------------------------------------------------- board loads
# The output pads' outside pins and their ports drive the 10 pF board load
# in about 2.5 ns. The timer holds them to the design's transition limit
# too; the flow's own slew figures leave them out.
set board_load_pins        {u_pad_s_link_out_*.u_cell/pad u_pad_w_spi_miso.u_cell/pad
                            u_pad_w_mbist_done.u_cell/pad u_pad_w_mbist_fail.u_cell/pad
                            link_out_* spi_miso mbist_done mbist_fail}

# ---------------------------------------------------------------- spare cells
# The share is of the final instances, fill, decap and antenna diodes left
# out. The spares with their ties, the clock trees, hold repair and repair
# on global routes raised the count from 48,666 when the spares went in to
# 54,697 in the final layout of run 10, by 12%.
set spare_share         0.02
set spare_growth        1.12

# ---------------------------------------------------------------- reset trees
# Nets that drive more reset pins than this get a placed buffer tree.
set reset_tree_min      64
# The link reset's flops lie far apart, and a buf_2 on its first level
# drove 0.87 ns (runs 37 and 38).
set reset_tree_masters  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}

# ---------------------------------------------------------------- placement
set place_density       0.72
set place_clocks        {core_clk link_clk link_out_clk}

# The monitor pins are analog: their pads join nothing in the core, so no
# timing check can apply to them.
set timing_free_ports   {mon_tid mon_temp}
