# ============================================================================
# picture.tcl : layout picture of a saved stage
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
foreach lef [list $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_io/lef/sg13g2_io.lef \
               {*}[glob $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply nets hide the cells, so they are left out unless asked for.
set supplies [expr {$::env(PICTURE_POWER) eq "1" ? "true" : "false"}]
save_image -width $::env(PICTURE_WIDTH) \
  -display_option [list Nets/Power $supplies] \
  -display_option [list Nets/Ground $supplies] \
  -display_option {Nets/Signal false} \
  $::env(PICTURE_PNG)
