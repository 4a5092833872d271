# ============================================================================
# pdn.tcl : core ring, straps, rails and macro grid
# ============================================================================

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# The ring sits between core and pads and takes its supply from the twelve
# core supply pads; straps on the two top metals cross the core from it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $pdn_ring_width \
  -spacings $pdn_ring_spacing -core_offsets $pdn_ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_strap_width -pitch $pdn_strap_pitch \
  -offset [expr {$pdn_strap_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn_strap_width -pitch $pdn_strap_pitch \
  -offset [expr {$pdn_strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------- macro grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 only, so Metal5
# straps cross every macro and join those pins to the TopMetal1 straps.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_*} -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width $pdn_macro_width -pitch $pdn_macro_pitch \
  -offset [expr {$pdn_macro_pitch / 2}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------- checks
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals
