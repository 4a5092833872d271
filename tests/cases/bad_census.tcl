# deliberate test bug
# ============================================================================
# bad_census.tcl : one spare flop clocked by the link clock
# ============================================================================

set block [ord::get_db_block]
set link_clock [[[$block findInst {u_sync_core_status.g_bit\[0\].u_stage_0}] findITerm CLK] getNet]

foreach inst [$block getInsts] {
  if {[string match spare_g*_sdfrbpq_1_* [$inst getName]]} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $link_clock
    break
  }
}
