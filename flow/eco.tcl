# ============================================================================
# eco.tcl : metal-only change on the routed database
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
load_scenes final
propagate_clocks
set_routing_layers -signal $route_layers -clock $route_clock_layers

# ---------------------------------------------------------------- edits
# The change itself is a script named by ECO_SCRIPT; it edits the netlist
# and lists the nets it touched in eco_nets.
set eco_nets {}
remove_fillers
global_route -start_incremental
source $::env(ECO_SCRIPT)

# ---------------------------------------------------------------- reroute
detailed_placement
foreach name $eco_nets {
  odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
}
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt
check_antennas
filler_placement $route_fillers
global_connect
check_supply_pins

# ---------------------------------------------------------------- results
save_stage eco
estimate_parasitics -placement
report_corner_timing eco
