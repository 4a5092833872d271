# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

source $root/flow/views.tcl
read_views
read_def $::env(BUILD_DIR)/place.def

if {[info exists ::env(FLOORPLAN_CASE)]} {
  source $::env(FLOORPLAN_CASE)
}

set block  [ord::get_db_block]
set scale  [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set failed 0

proc um {value} {
  expr {$value / $::scale}
}

proc result {ok item text} {
  if {$ok} {
    puts [format "PASS %-12s %s" $item $text]
  } else {
    puts [format "FAIL %-12s %s" $item $text]
    incr ::failed
  }
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# ---------------------------------------------------------------- core and utilization
set core_w    [um [$core dx]]
set core_h    [um [$core dy]]
set keepout   [expr {$fp_keepout_size * $fp_keepout_size}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch -glob [$master getType] {
    CORE*  { set cell_area [expr {$cell_area + $area}]; incr cells }
    BLOCK* { set macro_area [expr {$macro_area + $area}] }
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_w * $core_h - $keepout)}]
result [expr {abs($utilization - $fp_utilization) <= 0.05}] utilization \
  [format "%.1f%% of the core less the keep-out (target %.0f%%, within 5 points)" \
    [expr {100 * $utilization}] [expr {100 * $fp_utilization}]]
result [expr {abs($core_h / $core_w - $fp_aspect) <= 0.02}] aspect \
  [format "core %.1f x %.1f um" $core_w $core_h]
puts [format "NOTE cells        %d placed cells, %.0f um2, and %.0f um2 of macros" $cells $cell_area $macro_area]

# ---------------------------------------------------------------- keep-out
set kx1 [expr {[$core xMax] - round($fp_keepout_size * $scale)}]
set ky1 [expr {[$core yMax] - round($fp_keepout_size * $scale)}]
set kx2 [$core xMax]
set ky2 [$core yMax]

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $kx1 $ky1 $kx2 $ky2]} {
    lappend intruders [$inst getName]
  }
}
result [expr {[llength $intruders] == 0}] keep-out \
  "instances in the north-east keep-out: [llength $intruders] [lrange $intruders 0 4]"

set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
    set covered 1
  }
}
result $covered keep-out "placement blockage over the whole keep-out"

set layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
    lappend layers [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $layers} {
    lappend missing [$layer getName]
  }
}
result [expr {[llength $missing] == 0}] keep-out "routing obstruction on every layer, missing: $missing"

# ---------------------------------------------------------------- pads
# Ports sit on the side of their interface, and supply pads are counted
# by side.
proc side_of {box} {
  set die [$::block getDieArea]
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] west  [expr {[$box xMin] - [$die xMin]}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

set wrong {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  switch -glob $port {
    link_in_*  { set want north }
    link_out_* { set want south }
    mon_*      { set want east }
    default    { set want west }
  }
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq "" || [side_of [$pad getBBox]] ne $want} {
    lappend wrong $port
  }
}
result [expr {[llength $wrong] == 0}] pad-sides "ports off their side or without a pad: $wrong"

foreach side {north south west east} {
  set count($side) 0
  set vdd($side) 0
  set vss($side) 0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad* $master]} {
    set side [side_of [$inst getBBox]]
    incr count($side)
    if {$master eq "sg13g2_IOPadVdd"} { incr vdd($side) }
    if {$master eq "sg13g2_IOPadVss"} { incr vss($side) }
  }
}
foreach {side pads supplies} {north 22 1 south 24 1 west 16 2 east 6 2} {
  result [expr {$count($side) == $pads && $vdd($side) == $supplies && $vss($side) == $supplies}] \
    pad-count "$side: $count($side) pads, $vdd($side) VDD, $vss($side) VSS (plan $pads, $supplies, $supplies)"
}

# ---------------------------------------------------------------- macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 11}] macros "[llength $macros] macros (plan 11)"

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  result [expr {[$inst getOrient] eq $macro_orientation}] orientation \
    "$name [$inst getOrient] (target $macro_orientation)"

  # Pins on the bottom edge face a channel clear of other macros.
  set low 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [um [expr {[[$iterm getBBox] yMin] - [$box yMin]}]] > 1.0} {
      set low 0
    }
  }
  set cx1 [$box xMin]
  set cx2 [$box xMax]
  set cy2 [$box yMin]
  set cy1 [expr {$cy2 - round($macro_channel * $scale)}]
  set clear [expr {$cy1 >= [$core yMin]}]
  foreach other $macros {
    if {$other ne $inst && [overlaps [$other getBBox] $cx1 $cy1 $cx2 $cy2]} {
      set clear 0
    }
  }
  result [expr {$low && $clear}] channel \
    "$name: pins on the lower edge and $macro_channel um clear below it"
}

# ---------------------------------------------------------------- fences
set fences {}
foreach region [$block getRegions] {
  if {[string match group_table_* [$region getName]]} {
    lappend fences $region
  }
}
result [expr {[llength $fences] == 3}] fences "[llength $fences] group-table fences (plan 3)"

for {set i 0} {$i < [llength $fences]} {incr i} {
  set region [lindex $fences $i]
  result [expr {[$region getRegionType] eq "EXCLUSIVE"}] fences "[$region getName] is [$region getRegionType]"
  set box [lindex [$region getBoundaries] 0]
  set outside 0
  foreach inst [$region getRegionInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax]
        || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
      incr outside
    }
  }
  result [expr {[llength [$region getRegionInsts]] > 0 && $outside == 0}] fences \
    "[$region getName]: [llength [$region getRegionInsts]] cells, $outside outside"
  for {set j [expr {$i + 1}]} {$j < [llength $fences]} {incr j} {
    set other [lindex [[lindex $fences $j] getBoundaries] 0]
    set gap_x [expr {max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax])}]
    set gap_y [expr {max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax])}]
    set gap [um [expr {max($gap_x, $gap_y)}]]
    result [expr {$gap >= 15.0}] fence-gap \
      [format "%s to %s: %.1f um (at least 15)" [$region getName] [[lindex $fences $j] getName] $gap]
  }
}

# ---------------------------------------------------------------- scan
# Each chain is traced from the core side of its input pad through scan
# inputs and buffers to a scan output mux, whose output must reach the
# matching output pad. Spare flops stand outside the chains.
proc pad_net {port pin} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  return NULL
}

# Loads of a net behind buffers and inverters, with the inversion count.
proc scan_loads {net {parity 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
      lappend loads [list $inst $parity]
    } elseif {$pin eq "A1" && [string match u_scan_out_mux_*.u_cell [$inst getName]]} {
      lappend loads [list $inst $parity]
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm X] getNet] $parity]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
    }
  }
  return $loads
}

proc pad_reached {net port {parity 0}} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      if {$parity == 0 && [[[$inst findITerm pad] getNet] getName] eq [[[$::block findBTerm $port] getNet] getName]} {
        return 1
      }
    } elseif {[string match sg13g2_buf_* $master]} {
      if {[pad_reached [[$inst findITerm X] getNet] $port $parity]} {
        return 1
      }
    } elseif {[string match sg13g2_inv_* $master]} {
      if {[pad_reached [[$inst findITerm Y] getNet] $port [expr {1 - $parity}]]} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}

set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net    [pad_net "link_in_data\[$chain\]" p2c]
  set length 0
  set fault  ""
  set last   ""
  while {$fault eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set fault "[llength $loads] scan loads after [expr {$last eq "" ? "the input pad" : $last}]"
      break
    }
    lassign [lindex $loads 0] inst parity
    if {$parity} {
      set fault "inverted after $last"
      break
    }
    if {[string match u_scan_out_mux_*.u_cell [$inst getName]]} {
      if {[$inst getName] ne "u_scan_out_mux_$chain.u_cell"} {
        set fault "ends on [$inst getName]"
      } elseif {![pad_reached [[$inst findITerm X] getNet] "link_out_data\[$chain\]"]} {
        set fault "output mux does not reach link_out_data\[$chain\]"
      }
      break
    }
    if {[info exists seen([$inst getName])] || $length > $scan_flops} {
      set fault "loops at [$inst getName]"
      break
    }
    set seen([$inst getName]) $chain
    set last [$inst getName]
    set net  [[$inst findITerm Q] getNet]
    incr length
  }
  result [expr {$fault eq ""}] scan-chain \
    "chain $chain from link_in_data\[$chain\] to link_out_data\[$chain\]: $length flops $fault"
  result [expr {![string match *u_stage_0 $last]}] scan-end "chain $chain ends on $last"
  lappend lengths $length
  incr chained $length
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
result [expr {$shortest > 0 && $longest <= 1.05 * $shortest}] scan-length \
  "lengths $shortest to $longest flops (within 5%)"
result [expr {$scan_flops > 0 && $chained == $scan_flops}] scan-flops \
  "$chained of $scan_flops scan flops in the chains"

# ---------------------------------------------------------------- routing layers
result [regexp {^Metal1-(TopMetal1|TopMetal2)$} $route_layers] layers "signal layers $route_layers, none above TopMetal2"
set high {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    lappend high [$net getName]
  }
}
puts "NOTE layers        [llength $high] nets routed so far"

if {$failed > 0} {
  puts "check_floorplan: $failed failed"
  exit 1
}
puts "check_floorplan: all passed"
