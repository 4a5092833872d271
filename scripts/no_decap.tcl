# ============================================================================
# no_decap.tcl : final DEF with the decap cells taken out
# ============================================================================

set check_liberty 0
source [file dirname [file normalize [info script]]]/check_common.tcl

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
result [expr {$removed > 0}] decap "$removed decap cells taken out"
write_def $::env(OUT_DEF)
finish no_decap
