# ============================================================================
# global_route.tcl : global route, repair on its wires, antennas, decap
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
load_scenes cts
propagate_clocks
set_routing_layers -signal $route_layers -clock $route_clock_layers
run_hook global_route

# ---------------------------------------------------------------- global route
# Metal2 and Metal3 are kept lighter than the rest, because the cell pins
# crowd them and detailed routing slows there. The route stops with an
# error on any overflow.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $build_dir/global_route.guide \
  -congestion_report_file $build_dir/global_route_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing global_route_before_repair

# ---------------------------------------------------------------- repair
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin
macro_hold_margin $repair_macro_hold
repair_timing -hold -hold_margin $repair_hold_margin
macro_hold_margin ""
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ---------------------------------------------------------------- antennas
repair_antennas $route_diode -ratio_margin $route_antenna_margin
check_antennas

# ---------------------------------------------------------------- decap
# Decap that lands in a region or under a placement blockage is taken out
# again, because the legalizer keeps every cell outside a group out of the
# regions, and later legalization, after routing and in ECOs, fails on any
# cell that stands where it may not.
if {[file exists $flow_dir/decap.tcl]} {
  source $flow_dir/decap.tcl
}
set block  [ord::get_db_block]
set closed {}
foreach region [$block getRegions] {
  lappend closed {*}[$region getBoundaries]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend closed [$blockage getBBox]
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $closed {
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]
        && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "decap cells taken out of regions and blockages: $removed"
detailed_placement
global_connect
check_placement -verbose
check_supply_pins

# ---------------------------------------------------------------- results
save_stage global_route
write_guides $build_dir/global_route.guide
report_clock_trees global_route
report_corner_timing global_route
