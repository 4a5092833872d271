# ============================================================================
# views.tcl : LEF and Liberty views of cells, pads and macros
# ============================================================================

set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The layout reads the platform's LEF views and its standard-cell Liberty,
# as sign-off does; the kit has the only view of the 256x32 macro. The
# kit's own standard-cell Liberty is a later revision, with other pin
# capacitances, and timed the worst path of run 08 0.1 ns slower.
set tech_lef   $platform/lef/sg13g2_tech.lef
set cell_lefs  [list $platform/lef/sg13g2_stdcell.lef \
                     $platform/lef/sg13g2_io.lef \
                     $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
                     $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]
set slow_libs  [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                     $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
                     $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

proc read_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
}
