# ============================================================================
# power_sources.tcl : supply feed points at the core supply pads
# ============================================================================

set check_liberty 0
source [file dirname [file normalize [info script]]]/check_common.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set pad_nets {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS}

# The ring's straps on the east and west sides join the pad ring's supply
# bus beside the supply pads, not on them. The bus carries a pad's current
# along the edge to the straps within this reach.
set reach 80.0
set grow  [expr {round($reach * [$block getDbUnitsPerMicron])}]

proc um {value} {
  format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ---------------------------------------------------------------- feed points
# One point on each strap that joins the ring to a supply pad or to the bus
# beside it, in the middle of the part over the pad row.
dict for {master net_name} $pad_nets {
  set points {}
  set pads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    incr pads
    set outline [$inst getBBox]
    lassign [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] pad_x1 pad_y1 pad_x2 pad_y2
    if {$pad_y1 >= [$core yMax] || $pad_y2 <= [$core yMin]} {
      set pad_x1 [expr {$pad_x1 - $grow}]
      set pad_x2 [expr {$pad_x2 + $grow}]
    } else {
      set pad_y1 [expr {$pad_y1 - $grow}]
      set pad_y2 [expr {$pad_y2 + $grow}]
    }
    set found 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"
            || [$box xMax] <= $pad_x1 || [$box xMin] >= $pad_x2
            || [$box yMax] <= $pad_y1 || [$box yMin] >= $pad_y2} {
          continue
        }
        set x [expr {(max([$box xMin], $pad_x1) + min([$box xMax], $pad_x2)) / 2}]
        set y [expr {(max([$box yMin], $pad_y1) + min([$box yMax], $pad_y2)) / 2}]
        lappend points "  \[\"[[$box getTechLayer] getName]\", [um $x], [um $y]\],   # [$inst getName]"
        incr found
      }
    }
    result [expr {$found > 0}] $net_name-pad "[$inst getName]: $found straps"
  }
  result [expr {$pads == 6}] $net_name-pads "$pads pads of $master"
  puts "sources.$net_name = \["
  puts [join $points "\n"]
  puts "\]"
}

# ---------------------------------------------------------------- pad ring supplies
# The I/O supplies have no wire outside the pad cells, which join them by
# abutment, so each is fed on its pin in every pad that brings it in: the
# middle of the widest TopMetal1 part of the pin.
proc pin_point {inst pin layer_name} {
  set master [$inst getMaster]
  set widest ""
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer_name
          && ($widest eq "" || [$box getDX] * [$box getDY] > $area)} {
        set widest $box
        set area [expr {[$box getDX] * [$box getDY]}]
      }
    }
  }
  set x [expr {([$widest xMin] + [$widest xMax]) / 2}]
  set y [expr {([$widest yMin] + [$widest yMax]) / 2}]
  set outline [$inst getBBox]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0     { list [expr {[$outline xMin] + $x}] [expr {[$outline yMin] + $y}] }
    MX     { list [expr {[$outline xMin] + $x}] [expr {[$outline yMin] + $height - $y}] }
    R90    { list [expr {[$outline xMin] + $height - $y}] [expr {[$outline yMin] + $x}] }
    MXR90  { list [expr {[$outline xMin] + $y}] [expr {[$outline yMin] + $x}] }
    default { utl::error FLW 70 "pad [$inst getName] in orientation [$inst getOrient]" }
  }
}

dict for {master net_name} {sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS} {
  set points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lassign [pin_point $inst [string tolower $net_name] TopMetal1] x y
      lappend points "  \[\"TopMetal1\", [um $x], [um $y]\],  # [$inst getName]"
    }
  }
  result [expr {[llength $points] > 0}] $net_name-pads "[llength $points] pads of $master"
  puts "sources.$net_name = \["
  puts [join $points "\n"]
  puts "\]"
}

finish power_sources
