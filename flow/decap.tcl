# ============================================================================
# decap.tcl : decap cells before detailed routing
# ============================================================================

# Capacitance of each cell in pF: the gate area of its netlist (2.84 and
# 1.42 um2) at the model's oxide thickness of 2.24 nm.
set decap_cells {sg13g2_decap_8 0.0438 sg13g2_decap_4 0.0219}

# ---------------------------------------------------------------- target
# The target is what the rows would hold with no other cell in them, so
# insertion ends only when no gap takes another decap cell.
set block     [ord::get_db_block]
set row_area  0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
}
set decap_8      [[ord::get_db] findMaster sg13g2_decap_8]
set decap_target [expr {[lindex $decap_cells 1] * $row_area / ([$decap_8 getWidth] * [$decap_8 getHeight])}]

# ---------------------------------------------------------------- IR hot spots
# Decaps go first where the static drop is largest. Gaps of one to three
# sites are left for the filler cells after detailed routing.
analyze_power_grid -net VDD
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
global_connect
check_placement -verbose

set decap_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    incr decap_count
  }
}
puts [format "decap: %d cells, target %.0f pF" $decap_count $decap_target]
