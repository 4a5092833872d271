# ============================================================================
# pdn.tcl : core ring, straps, rails and macro grid
# ============================================================================

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- strap offset
# VDD and VSS straps alternate on TopMetal1 every half pitch. A strap that
# covers the end of a macro grid's Metal5 straps gets clipped TopVia1 cuts
# there (TV1.a, TV1.b, M5.b), so the offset is the one that keeps every
# strap edge farthest from the edges of the macro grids.
set grid_edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend grid_edges [expr {[um [$box xMin]] - $pdn_macro_halo}] [expr {[um [$box xMax]] + $pdn_macro_halo}]
  }
}
set strap_spacing [expr {$pdn_strap_pitch / 2}]
set strap_offset  ""
for {set offset $pdn_strap_width} {$offset < $pdn_strap_width + $strap_spacing} \
    {set offset [expr {$offset + $pdn_offset_step}]} {
  set clearance $strap_spacing
  for {set x [expr {$core_l + $offset}]} {$x < $core_r} {set x [expr {$x + $strap_spacing}]} {
    foreach edge $grid_edges {
      set clearance [expr {min($clearance, abs($edge - $x) - $pdn_strap_width / 2)}]
    }
  }
  if {$strap_offset eq "" || $clearance > $strap_clearance} {
    set strap_offset    $offset
    set strap_clearance $clearance
  }
}
puts [format "TopMetal1 strap offset %.2f um, %.2f um clear of the macro grids" $strap_offset $strap_clearance]

# ---------------------------------------------------------------- core grid
# The ring sits between core and pads and takes its supply from the twelve
# core supply pads; straps on the two top metals cross the core from it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $pdn_ring_width \
  -spacings $pdn_ring_spacing -core_offsets $pdn_ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_strap_width -pitch $pdn_strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn_strap_width -pitch $pdn_strap_pitch \
  -offset [expr {$pdn_strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------- macro grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 only, so Metal5
# straps cross every macro and join those pins to the TopMetal1 straps.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_*} -halo $pdn_macro_halo -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width $pdn_macro_width -pitch $pdn_macro_pitch \
  -offset [expr {$pdn_macro_pitch / 2}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------- pad straps
# The ring joins the pad ring's supply bus only on the east and west sides,
# at short straps beside the supply pads. Each supply pad of the north and
# south sides gets a strap from its pin to its ring, so that all twelve
# feed the core from close by. The VSS pin on TopMetal1 lies between the
# core and the VDD pin there, so VDD crosses it on TopMetal2 and VSS runs on
# TopMetal1 over the VDD ring, as wide as the TopVia2 arrays that the grid
# already holds.
set block  [ord::get_db_block]
set top1   [[ord::get_db_tech] findLayer TopMetal1]
set top2   [[ord::get_db_tech] findLayer TopMetal2]
set core   [$block getCoreArea]

proc net_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc top_via {dx dy} {
  foreach via [[ord::get_db_block] getVias] {
    set box [$via getBBox]
    if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"
        && [$box dx] == $dx && [$box dy] == $dy} {
      return $via
    }
  }
  utl::error FLW 62 "no TopVia2 array of [um $dx] x [um $dy] um in the grid"
}

# A rectangle given along the strap and across it.
proc strap_box {across a1 a2 c1 c2} {
  if {$across} {
    return [list $c1 $a1 $c2 $a2]
  }
  return [list $a1 $c1 $a2 $c2]
}

set pad_straps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    sg13g2_IOPadVdd { set net_name VDD }
    sg13g2_IOPadVss { set net_name VSS }
    default         { continue }
  }
  set net [$block findNet $net_name]
  set pad [$inst getBBox]
  set joined 0
  foreach layer [list $top1 $top2] {
    foreach box [net_boxes $net $layer] {
      if {[$box xMin] < [$pad xMax] && [$box xMax] > [$pad xMin]
          && [$box yMin] < [$pad yMax] && [$box yMax] > [$pad yMin]} {
        set joined 1
      }
    }
  }
  if {$joined} {
    continue
  }

  # Side, core edge and direction of the strap, which runs away from the edge.
  if {[$pad yMin] >= [$core yMax]} {
    lassign [list 1 [$pad yMin] 1 [$pad xMin] [$pad xMax]] across edge sign low high
  } elseif {[$pad yMax] <= [$core yMin]} {
    lassign [list 1 [$pad yMax] -1 [$pad xMin] [$pad xMax]] across edge sign low high
  } else {
    continue
  }
  set layer [expr {$across && $net_name eq "VSS" ? $top1 : $top2}]
  set width [dbu [expr {$across ? $pdn_pad_strap_width : $pdn_ring_width}]]
  set ring_layer [expr {$across ? $top2 : $top1}]

  # The pin's part nearest the core, on the strap's layer or else on
  # TopMetal1, as depths from the core edge.
  set pin_depths {}
  foreach pin_layer [list $layer $top1] {
    foreach mpin [[$master findMTerm [string tolower $net_name]] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $pin_layer && [$box yMin] > [$master getHeight] / 2} {
          lappend pin_depths [list [expr {[$master getHeight] - [$box yMax]}] \
                                   [expr {[$master getHeight] - [$box yMin]}] $pin_layer]
        }
      }
    }
    if {[llength $pin_depths] > 0} {
      break
    }
  }
  lassign [lindex [lsort -real -index 0 $pin_depths] 0] pin_near pin_far pin_layer

  # The nearest ring segment of the net along this side.
  set ring ""
  foreach box [net_boxes $net $ring_layer] {
    if {[$box getWireShapeType] ne "RING"} {
      continue
    }
    lassign [expr {$across ? [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                           : [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]}] s1 s2 r1 r2
    if {$s1 <= $low && $s2 >= $high} {
      set distance [expr {abs(($r1 + $r2) / 2 - $edge)}]
      if {$ring eq "" || $distance < $ring_distance} {
        lassign [list $box $distance $r1 $r2] ring ring_distance ring_low ring_high
      }
    }
  }
  set inner [expr {$edge + $sign * $pin_far}]
  set outer [expr {$sign > 0 ? $ring_low : $ring_high}]
  set a1 [expr {min($inner, $outer)}]
  set a2 [expr {max($inner, $outer)}]

  # The strap centre farthest from the core straps on its layer.
  set obstacles {}
  foreach other {VDD VSS} {
    foreach box [net_boxes [$block findNet $other] $layer] {
      lassign [expr {$across ? [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
                             : [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]}] b1 b2 c1 c2
      if {[$box getWireShapeType] ne "RING" && $b2 > $a1 && $b1 < $a2} {
        lappend obstacles [list $c1 $c2]
      }
    }
  }
  set middle [expr {($low + $high) / 2}]
  set centre ""
  for {set c [expr {$low + $width / 2}]} {$c <= $high - $width / 2} {incr c [dbu $pdn_offset_step]} {
    set clearance [dbu $pdn_strap_pitch]
    foreach obstacle $obstacles {
      lassign $obstacle c1 c2
      set clearance [expr {min($clearance, max($c1 - $c - $width / 2, $c - $width / 2 - $c2))}]
    }
    if {$centre eq "" || $clearance > $best
        || ($clearance == $best && abs($c - $middle) < abs($centre - $middle))} {
      set centre $c
      set best $clearance
    }
  }
  if {$best < [dbu $pdn_pad_strap_space]} {
    utl::error FLW 61 "no room for a strap to [$inst getName]: [um $best] um clear"
  }
  set c1 [expr {$centre - $width / 2}]
  set c2 [expr {$centre + $width / 2}]

  # Strap, and vias where it meets the pin or the ring on TopMetal1.
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer {*}[strap_box $across $a1 $a2 $c1 $c2] STRIPE
  set joints {}
  if {$pin_layer ne $layer} {
    lappend joints [expr {$edge + $sign * $pin_near}] [expr {$edge + $sign * $pin_far}]
  }
  if {$ring_layer ne $layer} {
    lappend joints $ring_low $ring_high
  }
  foreach {j1 j2} $joints {
    lassign [strap_box $across [expr {min($j1, $j2)}] [expr {max($j1, $j2)}] $c1 $c2] x1 y1 x2 y2
    odb::dbSBox_create $swire [top_via [expr {$x2 - $x1}] [expr {$y2 - $y1}]] \
      [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
  }
  incr pad_straps
}
puts "pad straps added: $pad_straps"

# ---------------------------------------------------------------- checks
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals
