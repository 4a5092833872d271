# ============================================================================
# place.tcl : timing-driven global placement and legalization
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage floorplan
tighten_transition_limit
set_routing_layers -signal $route_layers -clock $route_clock_layers
check_constraints
run_hook place

# ---------------------------------------------------------------- placement
# The placer keeps the netlist as synthesis wrote it. Its own buffering
# while it spreads the cells times nominal wires before the tree exists,
# and it left 8,967 buffers in run 10, some 1,200 more cells and 0.08 ns
# less setup slack in the end than repair on the legal placement.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# ---------------------------------------------------------------- scan chains
source $flow_dir/scan.tcl
stitch_scan_chains
build_reset_trees

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design_lifted -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# ---------------------------------------------------------------- spare cells
# Spares go in after the repair, so that the count they are sized by is
# near the final one.
source $flow_dir/spares.tcl
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supply_pins

# ---------------------------------------------------------------- results
save_stage place
write_verilog $build_dir/place.v
report_placed_timing $place_clocks
report_transitions place
report_slew_histogram place
report_congestion $build_dir/place_congestion.rpt
