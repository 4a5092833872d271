# deliberate test bug
# ============================================================================
# eco_move_cell.tcl : metal-only change that moves a spare gate one site
# ============================================================================
# expect: eco: 1 cells moved: spare_g0_inv_1_3

set inst [[ord::get_db_block] findInst spare_g0_inv_1_3]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 480}] $y
