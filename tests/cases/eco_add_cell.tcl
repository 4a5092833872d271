# deliberate test bug
# ============================================================================
# eco_add_cell.tcl : metal-only change that adds a buffer
# ============================================================================
# expect: eco: 1 cells added: eco_extra_buffer

set master [[ord::get_db] findMaster sg13g2_buf_1]
odb::dbInst_create [ord::get_db_block] $master eco_extra_buffer
