# ============================================================================
# place.tcl : timing-driven global placement and legalization
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage floorplan
set_routing_layers -signal $route_layers -clock $route_clock_layers
check_constraints
run_hook place

# ---------------------------------------------------------------- placement
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------- scan chains
source $flow_dir/scan.tcl
stitch_scan_chains

# ---------------------------------------------------------------- spare cells (hook)
if {[file exists flow/spares.tcl]} { source flow/spares.tcl }

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supply_pins

# ---------------------------------------------------------------- results
save_stage place
write_verilog $build_dir/place.v
report_placed_timing $place_clocks
report_congestion $build_dir/place_congestion.rpt
