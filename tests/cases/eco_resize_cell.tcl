# deliberate test bug
# ============================================================================
# eco_resize_cell.tcl : metal-only change that resizes a spare gate
# ============================================================================
# expect: eco: 1 cells resized: spare_g0_nand2_1_1

set inst [[ord::get_db_block] findInst spare_g0_nand2_1_1]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]
