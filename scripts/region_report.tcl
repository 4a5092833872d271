# ============================================================================
# region_report.tcl : cell density and routing demand by floorplan region
# ============================================================================
# Regions follow the macros of the DEF: the central column between the
# west and east macro columns and their halos, the channel under each
# macro (from the macro or core edge below it up to the macro), and the
# rows beside the north-east keep-out. For each region it prints the free
# row area, the standard-cell area whose centre lies in it (fill and decap
# left out), and their ratio. Given the global router's guides and
# congestion report (REGION_GUIDE, REGION_CONGESTION), it adds the demand
# on each routing layer as guide tracks over the layer's adjusted tracks,
# and the number of gcells that the router reports over the adjusted
# capacity. A region without rows, a missing file or an unread line stops
# the report with an error.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/views.tcl
read_views
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::scale} }

set core   [$block getCoreArea]
set core_l [um [$core xMin]]
set core_b [um [$core yMin]]
set core_r [um [$core xMax]]
set core_t [um [$core yMax]]
set mid    [expr {($core_l + $core_r) / 2}]

# ---------------------------------------------------------------- regions
set west {}
set east {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list [um [$box yMin]] [um [$box xMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
  if {[um [$box xMin]] + [um [$box xMax]] < 2 * $mid} {
    lappend west $entry
  } else {
    lappend east $entry
  }
}
if {[llength $west] == 0 || [llength $east] == 0} {
  error "region_report: no macro column on one side"
}
set west [lsort -real -index 0 $west]
set east [lsort -real -index 0 $east]

set west_r [tcl::mathfunc::max {*}[lmap m $west {lindex $m 2}]]
set east_l [tcl::mathfunc::min {*}[lmap m $east {lindex $m 1}]]
set halo   $macro_halo

set regions {}
lappend regions [list central [expr {$west_r + $halo}] $core_b [expr {$east_l - $halo}] $core_t]
foreach side {west east} {
  set below $core_b
  foreach macro [set $side] {
    lassign $macro y1 x1 x2 y2 name
    set short [regsub {^u_core\.} [regsub {\.g_w[0-9]+\.u_macro$} $name {}] {}]
    set left  [expr {$side eq "west" ? $core_l : $east_l - $halo}]
    set right [expr {$side eq "west" ? $west_r + $halo : $core_r}]
    lappend regions [list "channel:$short" $left $below $right $y1]
    set below $y2
  }
}
set top_east [lindex $east end]
lappend regions [list beside-keep-out [expr {$east_l - $halo}] [lindex $top_east 3] \
  [expr {$core_r - $fp_keepout_size}] $core_t]

proc overlap {a1 a2 b1 b2} {
  expr {max(0.0, min($a2, $b2) - max($a1, $b1))}
}

# ---------------------------------------------------------------- rows and cells
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

foreach region $regions {
  lassign $region name x1 y1 x2 y2
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rx1 [um [$box xMin]]; set ry1 [um [$box yMin]]
    set rx2 [um [$box xMax]]; set ry2 [um [$box yMax]]
    set height [overlap $ry1 $ry2 $y1 $y2]
    if {$height <= 0} {
      continue
    }
    set width [overlap $rx1 $rx2 $x1 $x2]
    # Hard blockages (macro halos, keep-out) are taken off the row.
    foreach b $blockages {
      lassign $b bx1 by1 bx2 by2
      if {[overlap $ry1 $ry2 $by1 $by2] > 0} {
        set width [expr {$width - [overlap [expr {max($rx1, $x1)}] [expr {min($rx2, $x2)}] $bx1 $bx2]}]
      }
    }
    set rows [expr {$rows + max(0.0, $width) * $height}]
  }
  set row_area($name) $rows
  set cell_area($name) 0.0
  set cell_count($name) 0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [string match *fill* [$master getName]]
      || [string match *decap* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach region $regions {
    lassign $region name x1 y1 x2 y2
    if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
      set cell_area($name) [expr {$cell_area($name) + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr cell_count($name)
      break
    }
  }
}

# ---------------------------------------------------------------- routing demand
set layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set have_guides [info exists ::env(REGION_GUIDE)]
if {$have_guides} {
  array set adjust $route_adjustments
  foreach {layer xo xp yo yp} $fp_tracks {
    set pitch_x($layer) $xp
    set pitch_y($layer) $yp
  }
  foreach region $regions {
    foreach layer $layers {
      set demand([lindex $region 0],$layer) 0.0
    }
  }
  set gcell ""
  set file [open $::env(REGION_GUIDE)]
  set net ""
  while {[gets $file line] >= 0} {
    if {$line eq "(" || $line eq ")"} {
      continue
    }
    if {[llength $line] == 1} {
      set net $line
      continue
    }
    if {[llength $line] != 5} {
      error "region_report: unread guide line: $line"
    }
    lassign $line gx1 gy1 gx2 gy2 layer
    if {$layer ni $layers} {
      continue
    }
    set gx1 [um $gx1]; set gy1 [um $gy1]; set gx2 [um $gx2]; set gy2 [um $gy2]
    set size [expr {min($gx2 - $gx1, $gy2 - $gy1)}]
    if {$size <= 0} {
      error "region_report: empty guide: $line"
    }
    if {$gcell eq "" || $size < $gcell} {
      set gcell $size
    }
    # A guide crosses its gcells along the layer's direction: its length
    # there is the track length it takes. Guides of one gcell mark pin
    # access and vias on every layer they may use, so only those of two
    # gcells or more count as wire.
    set horizontal [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"}]
    if {($horizontal ? $gx2 - $gx1 : $gy2 - $gy1) < 1.5 * $size} {
      continue
    }
    foreach region $regions {
      lassign $region name x1 y1 x2 y2
      set ox [overlap $gx1 $gx2 $x1 $x2]
      set oy [overlap $gy1 $gy2 $y1 $y2]
      if {$ox > 0 && $oy > 0} {
        set length [expr {$horizontal ? $ox : $oy}]
        set demand($name,$layer) [expr {$demand($name,$layer) + $length}]
      }
    }
  }
  close $file
  if {$gcell eq ""} {
    error "region_report: no guides in $::env(REGION_GUIDE)"
  }
}

set have_congestion [info exists ::env(REGION_CONGESTION)]
if {$have_congestion} {
  foreach region $regions {
    set over([lindex $region 0]) 0
  }
  set over(outside) 0
  set file [open $::env(REGION_CONGESTION)]
  while {[gets $file line] >= 0} {
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> bx1 by1 bx2 by2]} {
      set cx [expr {($bx1 + $bx2) / 2}]
      set cy [expr {($by1 + $by2) / 2}]
      set found outside
      foreach region $regions {
        lassign $region name x1 y1 x2 y2
        if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
          set found $name
          break
        }
      }
      incr over($found)
    } elseif {[string match *bbox* $line]} {
      error "region_report: unread congestion line: $line"
    }
  }
  close $file
}

# ---------------------------------------------------------------- report
set header [format "%-28s %10s %10s %7s %6s" region "rows um2" "cells um2" density cells]
if {$have_guides} {
  foreach layer $layers {
    append header [format " %9s" $layer]
  }
}
if {$have_congestion} {
  append header [format " %8s" "over cap"]
}
puts $header
set total_rows 0.0
set total_cells 0.0
foreach region $regions {
  lassign $region name x1 y1 x2 y2
  if {$row_area($name) <= 0} {
    error "region_report: region $name has no rows"
  }
  set line [format "%-28s %10.0f %10.0f %6.1f%% %6d" $name $row_area($name) $cell_area($name) \
    [expr {100.0 * $cell_area($name) / $row_area($name)}] $cell_count($name)]
  set total_rows  [expr {$total_rows + $row_area($name)}]
  set total_cells [expr {$total_cells + $cell_area($name)}]
  if {$have_guides} {
    foreach layer $layers {
      # Tracks of the layer across the region, less the adjustment.
      set horizontal [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"}]
      set pitch [expr {$horizontal ? $pitch_y($layer) : $pitch_x($layer)}]
      set cut   [expr {[info exists adjust($layer)] ? $adjust($layer) : 0.0}]
      set supply [expr {($x2 - $x1) * ($y2 - $y1) / $pitch * (1.0 - $cut)}]
      append line [format " %8.1f%%" [expr {100.0 * $demand($name,$layer) / $supply}]]
    }
  }
  if {$have_congestion} {
    append line [format " %8d" $over($name)]
  }
  puts $line
}
puts [format "%-28s %10.0f %10.0f %6.1f%%" all $total_rows $total_cells [expr {100.0 * $total_cells / $total_rows}]]
if {$have_congestion} {
  puts "gcells over the adjusted capacity outside the regions: $over(outside)"
}
puts "region-report: done"
