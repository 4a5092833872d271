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

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Power" visible [expr {$::env(PICTURE_POWER) eq "1"}]
gui::set_display_controls "Nets/Ground" visible [expr {$::env(PICTURE_POWER) eq "1"}]
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
