# ============================================================================
# bad_spares.tcl : spare groups that miss their targets
# ============================================================================

set block [ord::get_db_block]

# every second group removed
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_} [$inst getName] -> group] && $group % 2 == 0} {
    odb::dbInst_destroy $inst
  }
}

# one group without its multiplexer, one input left open
set open 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_g1_mux2_* $name]} {
    odb::dbInst_destroy $inst
  } elseif {!$open && [string match spare_g3_nand2_* $name]} {
    [$inst findITerm A] disconnect
    set open 1
  }
}
