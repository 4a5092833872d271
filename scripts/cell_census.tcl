# ============================================================================
# cell_census.tcl : placed standard cells counted by kind
# ============================================================================

set check_liberty 1
source [file dirname [file normalize [info script]]]/check_common.tcl

# ---------------------------------------------------------------- kinds
# Kinds are told apart by the name that the step which made a cell gives
# it, and by the master for flops, ties, diodes, decap and filler. Setup
# repair names its buffers rebuffer; repair of slew, load, fanout and wire
# length names them by the limit. The first pattern that matches wins.
set kinds {
  decap        {master sg13g2_decap_*}
  filler       {master sg13g2_fill_*}
  spare        {name spare_g*}
  diode        {master sg13g2_antennanp}
  tie          {master sg13g2_tie*}
  clock_tree   {name clkbuf_*}
  scan_enable  {name scan_enable_*}
  hold         {name hold*}
  setup_buffer {name rebuffer*}
  limit_buffer {name {fanout* load_slew* max_cap* wire* split*}}
  flop         {master {sg13g2_sdf* sg13g2_dfr* sg13g2_dll*}}
  logic        {name *}
}

proc kind_of {inst} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {kind rule} $::kinds {
    lassign $rule by patterns
    set value [expr {$by eq "master" ? $master : $name}]
    foreach pattern $patterns {
      if {[string match $pattern $value]} {
        return $kind
      }
    }
  }
}

# ---------------------------------------------------------------- count
set count [dict create]
set area  [dict create]
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match PAD* [$master getType]]} {
    continue
  }
  set kind [kind_of $inst]
  dict incr count $kind
  dict set area $kind [expr {[dict exists $area $kind] ? [dict get $area $kind] : 0.0}]
  dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / $scale}]
}

# ---------------------------------------------------------------- buffer trees
# Each buffer or inverter that a layout step added is traced back through
# such cells to the net that its tree serves, and counted by that net's
# driver: the scan enable, a reset, or data and control logic. A net with
# more than eight loads needs a tree by the fanout limit alone, with at
# least one buffer for every seven loads past the eighth.
proc added_buffer {inst} {
  set name [$inst getName]
  if {[string match _* $name] || [string match u_* $name] || [string match spare_g* $name]
      || [string match clkbuf_* $name] || [string match hold* $name]} {
    return 0
  }
  expr {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]}
}

# The net on a buffer's input or output pin.
proc pin_net {inst side} {
  foreach iterm [$inst getITerms] {
    if {($side eq "input" && [$iterm isInputSignal]) || ($side eq "output" && [$iterm isOutputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc tree_root {inst} {
  set net [pin_net $inst input]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![added_buffer $driver]} {
      return $net
    }
    set net [pin_net $driver input]
  }
  return NULL
}

# The pins at the far end of a tree, with the tree's own buffers skipped.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[added_buffer $inst]} {
      set next [pin_net $inst output]
      if {$next ne "NULL"} {
        lappend sinks {*}[tree_sinks $next]
      }
    } else {
      lappend sinks [[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

proc tree_class {sinks} {
  foreach {class pin} {scan_enable SCE reset RESET_B} {
    if {[llength [lsearch -all -exact $sinks $pin]] * 2 > [llength $sinks]} {
      return $class
    }
  }
  return logic
}

set trees [dict create]
set classes [dict create]
set floor 0
foreach inst [$block getInsts] {
  if {![added_buffer $inst]} {
    continue
  }
  set root [tree_root $inst]
  if {$root eq "NULL"} {
    set class logic
  } elseif {[dict exists $classes [$root getName]]} {
    set class [dict get $classes [$root getName]]
  } else {
    set sinks [tree_sinks $root]
    set class [tree_class $sinks]
    dict set classes [$root getName] $class
    if {[llength $sinks] > 8} {
      incr floor [expr {([llength $sinks] - 8 + 6) / 7}]
    }
  }
  dict incr trees "$class [kind_of $inst]"
}

puts "added buffers and inverters by the pins at the end of their tree"
foreach key [lsort [dict keys $trees]] {
  puts [format "  %-12s %-18s %8d" {*}$key [dict get $trees $key]]
}
puts [format "  %-31s %8d" "fanout-limit floor" $floor]

# Pins held by tie cells, spares aside.
set tied 0
foreach inst [$block getInsts] {
  if {[kind_of $inst] eq "tie"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr tied [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
  }
}
puts [format "tied pins %d on %d tie cells" $tied [dict get $count tie]]

# Buffers that sizing renamed keep their kind's name; the rest of the
# logic is what synthesis wrote, with the cones that timing repair rebuilt.
set placed 0
set placed_area 0.0
puts [format "%-18s %8s %12s" kind cells area_um2]
foreach {kind rule} $kinds {
  set cells [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
  set um2   [expr {[dict exists $area $kind] ? [dict get $area $kind] : 0.0}]
  puts [format "%-18s %8d %12.0f" $kind $cells $um2]
  if {$kind ni {decap filler}} {
    incr placed $cells
    set placed_area [expr {$placed_area + $um2}]
  }
}
puts [format "%-18s %8d %12.0f" placed $placed $placed_area]
puts [format "%-18s %8d" instances [expr {$placed - [dict get $count diode]}]]
