# ============================================================================
# spares.tcl : spare-cell groups on a grid over the core
# ============================================================================

set spare_pitch       200.0
set spare_reach       150.0
set spare_margin      15.0
set spare_slack       5.0
set spare_search_step 10.0
set spare_clock       core_clk

# Each group takes the first cells of this list, so a short group still
# holds a flop and one gate of each kind.
set spare_mix {
  sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_buf_1
  sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_buf_1
  sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1
}

# Inputs held high; every other input is held low. The flop clock joins
# the functional clock, so that the flop is timed and stays on the tree.
set spare_high_pins {RESET_B}
set spare_clock_pins {CLK}
set spare_tie_fanout 8

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ---------------------------------------------------------------- blocked areas
# Macros, placement blockages and fences take no spare cell.
set spare_blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_is_free {x y blocked core margin} {
  if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin
      || $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
    return 0
  }
  foreach box $blocked {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
      return 0
    }
  }
  return 1
}

# A blocked point moves down first, into the channel below a macro, then
# up, sideways and diagonally. It is dropped when no free place lies
# within the given distance.
proc spare_free_point {x y blocked core margin step reach} {
  for {set offset 0} {$offset <= $reach} {incr offset $step} {
    set side [expr {round($offset / sqrt(2))}]
    foreach {dx dy} [list 0 -$offset 0 $offset -$offset 0 $offset 0 \
                          -$side -$side $side -$side -$side $side $side $side] {
      if {[spare_is_free [expr {$x + $dx}] [expr {$y + $dy}] $blocked $core $margin]} {
        return [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  return {}
}

# ---------------------------------------------------------------- flops
set flops {}
foreach cell [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] getType] eq "CORE"} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] == 0} {
  utl::error FLW 50 "spares: no flip-flops found"
}

proc spare_nearest {x y points} {
  set best ""
  foreach point $points {
    lassign $point px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# ---------------------------------------------------------------- group points
set scale  [$block getDbUnitsPerMicron]
set pitch  [expr {round($spare_pitch * $scale)}]
set reach  [expr {round($spare_reach * $scale)}]
set margin [expr {round($spare_margin * $scale)}]
set step   [expr {round($spare_search_step * $scale)}]

set points {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set point [spare_free_point $x $y $spare_blocked $core $margin $step $pitch]
    if {$point ne "" && [spare_nearest {*}$point $flops] <= $reach} {
      lappend points $point
    }
  }
}

# Moved and dropped points can leave flops out of reach. Each such flop
# gets a group of its own, a little inside the reach so that legalization
# cannot push it over.
set inner [expr {$reach - round($spare_slack * $scale)}]
foreach flop $flops {
  if {[spare_nearest {*}$flop $points] > $inner} {
    set point [spare_free_point {*}$flop $spare_blocked $core $margin $step $inner]
    if {$point eq ""} {
      utl::error FLW 51 "spares: no free place near the flop at [lmap value $flop {expr {$value / $scale}}]"
    }
    lappend points $point
  }
}

# ---------------------------------------------------------------- group size
set instances 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr instances
  }
}
set group_size [expr {max(6, round($spare_share * $spare_growth * $instances / [llength $points]))}]
set group_size [expr {min($group_size, [llength $spare_mix])}]

# ---------------------------------------------------------------- clock net
set clock_nets {}
foreach pin [all_registers -clock $spare_clock -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    dict incr clock_nets [$net getName]
  }
}
if {[dict size $clock_nets] == 0} {
  utl::error FLW 52 "spares: no register is clocked by $spare_clock"
}
set clock_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_nets] 0]]

# ---------------------------------------------------------------- groups
proc spare_tie {block group kind index} {
  set master [[ord::get_db] findMaster [expr {$kind eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set cell [odb::dbInst_create $block $master spare_${group}_tie${kind}_$index]
  set net  [odb::dbNet_create $block spare_${group}_$kind$index]
  [$cell findITerm [expr {$kind eq "high" ? "L_HI" : "L_LO"}]] connect $net
  return [list $cell $net]
}

set group 0
set cells {}
foreach point $points {
  lassign $point x y
  set members {}
  set ties {}
  set loads(low) 0
  set loads(high) 0
  set index 0
  foreach name [lrange $spare_mix 0 [expr {$group_size - 1}]] {
    set master [[ord::get_db] findMaster $name]
    set inst [odb::dbInst_create $block $master spare_g${group}_[string range $name 7 end]_$index]
    incr index
    lappend members $inst

    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] in $spare_clock_pins} {
        $iterm connect $clock_net
        continue
      }
      set kind [expr {[$mterm getName] in $spare_high_pins ? "high" : "low"}]
      if {$loads($kind) % $spare_tie_fanout == 0} {
        lassign [spare_tie $block g$group $kind [expr {$loads($kind) / $spare_tie_fanout}]] tie tie_net($kind)
        lappend members $tie
        lappend ties $tie
      }
      $iterm connect $tie_net($kind)
      incr loads($kind)
    }
  }

  # The group starts as one row of cells centred on its point, and the
  # legalizer spreads it over the nearest free sites.
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set left [expr {$x - $width / 2}]
  foreach inst $members {
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
  }
  lappend cells {*}$members
  incr group
}

# ---------------------------------------------------------------- protection
# Gates and ties are kept from repair and resizing. Flops stay free, since
# a fixed flop stops the clock tree builder.
set fixed {}
set flop_count 0
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr flop_count
  } else {
    lappend fixed [$inst getName]
  }
}
set_dont_touch [get_cells $fixed]
set_dont_touch [get_nets spare_g*]
global_connect

puts [format "spares: %d groups of %d cells plus ties, %d cells in all, %d flops on %s, %.2f%% of %d instances, %.2f%% of %.0f expected" \
  $group $group_size [llength $cells] $flop_count [$clock_net getName] \
  [expr {100.0 * $group * $group_size / $instances}] $instances \
  [expr {100.0 * $group * $group_size / ($instances * $spare_growth)}] [expr {$instances * $spare_growth}]]
