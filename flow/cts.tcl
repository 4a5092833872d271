# ============================================================================
# cts.tcl : clock tree, timing repair and legalization
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage place
set_routing_layers -signal $route_layers -clock $route_clock_layers
run_hook cts

# ---------------------------------------------------------------- tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
# Hold into the SRAMs needs margin, because their input windows are
# modelled coarsely at the fast corner.
repair_timing -setup
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
check_macros

# ---------------------------------------------------------------- results
save_stage cts
report_placed_timing $place_clocks
