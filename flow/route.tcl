# ============================================================================
# route.tcl : detailed route and fill
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
load_scenes global_route
propagate_clocks
set_routing_layers -signal $route_layers -clock $route_clock_layers
read_guides $build_dir/global_route.guide
run_hook route

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
check_antennas

# ---------------------------------------------------------------- fill
if {[file exists $flow_dir/filler.tcl]} {
  source $flow_dir/filler.tcl
} else {
  filler_placement $route_fillers
}
global_connect
check_placement -verbose
check_supply_pins

# ---------------------------------------------------------------- results
save_stage route
estimate_parasitics -placement
report_corner_timing route
