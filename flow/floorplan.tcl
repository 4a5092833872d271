# ============================================================================
# floorplan.tcl : die, core, pad ring, macros, fences and grid
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_netlist $::env(NETLIST)

# ---------------------------------------------------------------- scan flops
# The swap comes ahead of the outline, whose utilization then counts the
# scan flops, and ahead of the grid, which the swap cannot follow.
source $flow_dir/scan.tcl
swap_scan_flops

# ---------------------------------------------------------------- outline
# Core and die are fixed; the utilization that the netlist gives in them is
# printed for the record.
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch -glob [$master getType] {
    CORE*  { set cell_area  [expr {$cell_area + $area}] }
    BLOCK* { set macro_area [expr {$macro_area + $area}] }
  }
}

set site       [[[ord::get_db] findLib sg13g2_stdcell] findSite $fp_site]
set site_w     [um [$site getWidth]]
set site_h     [um [$site getHeight]]
lassign $fp_core_area core_x core_y core_right core_top
lassign $fp_die_area die_x die_y die_w die_h
set core_w     [expr {$core_right - $core_x}]
set core_h     [expr {$core_top - $core_y}]
set pad_depth  180.0
set free_area  [expr {$core_w * $core_h - $fp_keepout_size * $fp_keepout_size}]

puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_w $core_h $die_w $die_h \
  [expr {100.0 * ($cell_area + $macro_area) / $free_area}]]

initialize_floorplan -site $fp_site -die_area $fp_die_area -core_area $fp_core_area

# ---------------------------------------------------------------- tracks
foreach {layer x_offset x_pitch y_offset y_pitch} $fp_tracks {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
run_hook floorplan

# ---------------------------------------------------------------- ring, macros, grid
source $flow_dir/pads.tcl
source $flow_dir/macros.tcl
source $flow_dir/pdn.tcl

check_supply_pins
save_stage floorplan
