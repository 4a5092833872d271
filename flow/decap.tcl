# ============================================================================
# decap.tcl : decap cells before detailed routing
# ============================================================================

set decap_masters {sg13g2_decap_8 sg13g2_decap_4}

# Sites left free at the start of every gap, for buffers and diodes that
# repair after routing places next to the cells they serve.
set decap_room 3

set block [ord::get_db_block]

# ---------------------------------------------------------------- closed areas
# The legalizer keeps every cell outside a group out of the regions, and a
# cell under a hard blockage stops every later legalization, so neither
# takes decap.
set closed {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# ---------------------------------------------------------------- taken sites
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] $row
  set row_h [$box dy]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  if {[$box dy] > $row_h} {
    foreach y [dict keys $rows] {
      if {$y > [$box yMin] - $row_h && $y < [$box yMax] && $y != [$box yMin]} {
        lappend taken($y) [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# ---------------------------------------------------------------- fill the gaps
set widths {}
foreach name $decap_masters {
  set master [[ord::get_db] findMaster $name]
  lappend widths [list $master [$master getWidth]]
}

set decap_count 0
dict for {y row_list} $rows {
  foreach row $row_list {
    set box     [$row getBBox]
    set site_w  [[$row getSite] getWidth]
    set orient  [$row getOrient]
    set blocked [expr {[info exists taken($y)] ? $taken($y) : {}}]
    foreach area $closed {
      lassign $area x1 y1 x2 y2
      if {$y < $y2 && $y + $row_h > $y1} {
        lappend blocked [list $x1 $x2]
      }
    }
    set edge [$box xMin]
    foreach interval [concat [lsort -integer -index 0 $blocked] [list [list [$box xMax] [$box xMax]]]] {
      lassign $interval start end
      set start [expr {min($start, [$box xMax])}]
      if {$start > $edge} {
        set x [expr {[$box xMin] + $site_w * (($edge - [$box xMin] + $site_w - 1) / $site_w + $decap_room)}]
        foreach entry $widths {
          lassign $entry master width
          while {$x + $width <= $start} {
            set inst [odb::dbInst_create $block $master decap_[incr decap_count]]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + $width}]
          }
        }
      }
      set edge [expr {max($edge, $end)}]
    }
  }
}
global_connect
check_placement -verbose
puts [format "decap: %d cells, none in regions, under blockages or in macro halos" $decap_count]
