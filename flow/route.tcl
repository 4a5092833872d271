# ============================================================================
# route.tcl : global and detailed routing, fill
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $route_clock_layers
run_hook route

# ---------------------------------------------------------------- global route
# Metal2 is kept lighter than the rest, because the cell pins crowd it
# and detailed routing slows there.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $build_dir/route.guide -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_antennas
global_connect

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
filler_placement $route_fillers
global_connect
check_supply_pins

# ---------------------------------------------------------------- results
save_stage route
write_verilog $build_dir/route.v
