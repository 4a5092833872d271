# ============================================================================
# floorplan.tcl : die, core, pad ring, macros, fences and grid
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_netlist $::env(NETLIST)

# ---------------------------------------------------------------- scan flops
# The swap comes ahead of the core size, which then counts the scan flops,
# and ahead of the grid, which the swap cannot follow.
source $flow_dir/scan.tcl
swap_scan_flops

# ---------------------------------------------------------------- core size
# The core holds cells and macros at the starting utilization, plus the
# keep-out, at 4:3.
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
set keepout    [expr {$fp_keepout_size * $fp_keepout_size}]
set core_area  [expr {($cell_area + $macro_area) / $fp_utilization + $keepout}]
set core_w     [expr {$site_w * round(sqrt($core_area / $fp_aspect) / $site_w)}]
set core_h     [expr {$site_h * round($core_w * $fp_aspect / $site_h)}]

set pad_depth  180.0
set margin     [expr {$fp_io_offset + $pad_depth + $fp_ring_gap}]
set core_x     [expr {$site_w * ceil($margin / $site_w)}]
set core_y     [expr {$site_h * ceil($margin / $site_h)}]
set die_w      [expr {2 * $core_x + $core_w}]
set die_h      [expr {2 * $core_y + $core_h}]

puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_w $core_h $die_w $die_h]

initialize_floorplan -site $fp_site \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_w}] [expr {$core_y + $core_h}]]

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
