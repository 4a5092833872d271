# ============================================================================
# global_route.tcl : global route, repair on its wires, antennas, decap
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
load_scenes cts
tighten_transition_limit
propagate_clocks
set_routing_layers -signal $route_layers -clock $route_clock_layers
run_hook global_route

# ---------------------------------------------------------------- macro input diodes
# The SRAM abstracts give each input pin a gate area and the metal inside
# the macro, which sign-off counts against the outside wire differently
# from the router's own check: one BIST address net read 220 against 200
# there and 48.6 here. Each macro input but the clocks therefore gets a
# diode below its pin, in the macro's read-register region, before any
# wire is drawn.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster $route_diode]
foreach mterm [$diode getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin [$mterm getName]
  }
}
set diodes 0
set diode_pins [dict create]
set clock_pins {}
foreach pin [macro_clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set region_box([$region getName]) $box
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set region [$block findRegion read_[regsub -all {[^A-Za-z0-9]} [regsub {\.g_w[0-9]+\.u_macro$} \
                [$inst getName] {}] _]]
  if {$region eq "NULL"} {
    utl::error FLW 60 "no read-register region below [$inst getName]"
  }
  set row_y [expr {[$region_box([$region getName]) yMax] - [$diode getHeight]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"
        || [dict exists $clock_pins [$inst getName]/[[$iterm getMTerm] getName]]} {
      continue
    }
    set cell [odb::dbInst_create $block $diode macro_diode_[incr diodes]]
    $cell setLocation [expr {[[$iterm getBBox] xMin] - [$diode getWidth] / 2}] $row_y
    $cell setPlacementStatus PLACED
    $region addInst $cell
    [$cell findITerm $diode_pin] connect $net
    dict set diode_pins [$cell getName] [$inst getName]/[[$iterm getMTerm] getName]
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "macro input diodes: $diodes"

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
repair_design_lifted -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin
macro_hold_margin $repair_macro_hold
repair_timing -hold -hold_margin $repair_hold_margin
macro_hold_margin ""
repair_design_lifted -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Nets that the incremental route lays anew are timed on their own global
# routes only now, so the repair goes round until none is over the limit.
for {set round 1} {$round <= 3 && [report_transitions global_route_round_$round] > 0} {incr round} {
  global_route -start_incremental
  repair_design_lifted -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# The rounds above rebuffer the BIST nets that fan out to every macro, and
# speed up paths that the hold repair had slowed: the fast-corner hold at
# a macro's BIST input, whose hold time there is 0.395 ns, fell from the
# repair's margin to +0.073 ns at global routing and +0.024 ns after
# routing (run 38). Hold is therefore repaired again after the last round.
global_route -start_incremental
macro_hold_margin $repair_macro_hold
repair_timing -hold -hold_margin $repair_hold_margin
macro_hold_margin ""
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_transitions global_route_after_hold

# ---------------------------------------------------------------- macro input diodes, again
# A repair buffer put in front of a macro input leaves that input's diode
# on the buffer's input net, so each diode follows the net that now
# reaches its pin.
global_route -start_incremental
set moved 0
dict for {name pin} $diode_pins {
  set net [[$block findITerm $pin] getNet]
  set diode_iterm [[$block findInst $name] findITerm $diode_pin]
  if {[$diode_iterm getNet] ne $net} {
    $diode_iterm disconnect
    $diode_iterm connect $net
    incr moved
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
puts "macro input diodes moved to the net of their pin: $moved"

# ---------------------------------------------------------------- antennas
repair_antennas $route_diode -ratio_margin $route_antenna_margin
check_antennas

# ---------------------------------------------------------------- decap
if {[file exists $flow_dir/decap.tcl]} {
  source $flow_dir/decap.tcl
}
check_supply_pins

# ---------------------------------------------------------------- results
save_stage global_route
write_guides $build_dir/global_route.guide
report_clock_trees global_route
report_corner_timing global_route
report_transitions global_route
report_slew_histogram global_route
