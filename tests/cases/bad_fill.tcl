# ============================================================================
# bad_fill.tcl : rows with gaps and a decap cell placed as filler
# ============================================================================

set block [ord::get_db_block]

# every hundredth filler removed
set index 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]] && [incr index] % 100 == 0} {
    odb::dbInst_destroy $inst
  }
}

# one decap cell named as a filler of the last step
odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_decap_4] FILLER_decap
