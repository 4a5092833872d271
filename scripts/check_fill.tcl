# ============================================================================
# check_fill.tcl : decap and filler cover every free site
# ============================================================================

set check_liberty 0
source [file dirname [file normalize [info script]]]/check_common.tcl

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# ---------------------------------------------------------------- rows
# Intervals are kept per row origin; a cell or blockage marks every row
# that it overlaps.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] $row]
}
set heights [lsort -integer [dict keys $rows]]

proc mark {x1 y1 x2 y2} {
  foreach y $::heights {
    if {$y >= $y2} {
      break
    }
    set top [[[lindex [dict get $::rows $y] 0 3] getSite] getHeight]
    if {$y + $top > $y1} {
      lappend ::taken($y) [list $x1 $x2]
    }
  }
}

# Cells of one row are looked up by their origin, which is quicker than
# the general search for the many single-row cells.
set counts [dict create decap 0 filler 0 decap_filler 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_decap_* $name]} {
    dict incr counts decap
    if {[string match FILLER_* [$inst getName]]} {
      dict incr counts decap_filler
    }
  } elseif {[string match sg13g2_fill_* $name]} {
    dict incr counts filler
  }
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $rows [$box yMin]] && [[$inst getMaster] getType] ne "BLOCK"} {
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  } else {
    mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Only hard placement blockages excuse a site: the keep-out and the
# halos below the macros.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# ---------------------------------------------------------------- empty sites
# A gap narrower than a site lies off the site grid, at a blockage edge.
set empty 0
set places {}

proc gap {x1 x2 y spacing} {
  set sites [expr {($x2 - $x1) / $spacing}]
  if {$sites > 0} {
    incr ::empty $sites
    lappend ::places [format "(%.2f %.2f)" [expr {$x1 / $::scale}] [expr {$y / $::scale}]]
  }
}
dict for {y segments} $rows {
  set intervals [expr {[info exists taken($y)] ? [lsort -integer -index 0 $taken($y)] : {}}]
  foreach segment $segments {
    lassign $segment x1 x2 spacing
    set edge $x1
    foreach interval $intervals {
      lassign $interval start end
      if {$end <= $edge || $start >= $x2} {
        continue
      }
      gap $edge $start $y $spacing
      set edge [expr {max($edge, $end)}]
    }
    gap $edge $x2 $y $spacing
  }
}

result [expr {[dict get $counts filler] > 0 && $empty == 0}] empty-sites \
  "$empty empty sites in the rows (target 0), first at [lrange $places 0 4]"
result [expr {[dict get $counts decap] > 0}] decap \
  "[dict get $counts decap] decap cells, [dict get $counts filler] filler cells"
result [expr {[dict get $counts decap_filler] == 0}] filler-kind \
  "decap cells placed as fillers after routing: [dict get $counts decap_filler]"

finish check_fill
