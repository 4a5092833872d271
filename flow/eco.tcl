# ============================================================================
# eco.tcl : metal-only change on the routed database
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage route
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- edits
# The change itself is a script named by ECO_SCRIPT; it edits the netlist
# and lists the nets it touched in eco_nets.
set eco_nets {}
source $::env(ECO_SCRIPT)

# ---------------------------------------------------------------- reroute
global_route -start_incremental
detailed_placement
foreach name $eco_nets {
  odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
}
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt
global_connect
check_supply_pins

save_stage eco
