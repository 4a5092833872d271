# ============================================================================
# eco.tcl : metal-only change on the routed database
# ============================================================================

# The change may only wire spare cells that are placed already: no cell
# is added, moved or resized, and filler and decap stay. The router moves
# neighbouring wires to make way, so it works on a copy of the design in
# which every net but the changed ones is held as fixed special wiring,
# and only the changed nets are spliced back (scripts/eco_route_def.py).
# They are routed whole, on Metal1 to Metal5: the router takes a changed
# net's old wires off every layer, and in release 2.0 the changed nets
# hold wires on Metal4 and Metal5 already, so those masks change anyway.
# The top metals stay as released: the edit stops on a changed net with
# wires there.

source [file dirname [info script]]/setup.tcl
set eco_layers Metal1-Metal5

proc eco_read_list {path} {
  if {![file exists $path]} {
    return {}
  }
  set handle [open $path]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return $names
}

proc eco_top_level {} {
  [[ord::get_db_tech] findLayer [lindex [split $::eco_layers -] end]] getRoutingLevel
}

# A wire's via is a dbShape, a special wire's a dbSBox.
proc eco_via_top {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [expr {[catch {$shape getBlockVia} block_via] ? [$shape getVia] : $block_via}]
  }
  return [$via getTopLayer]
}

# The highest routing level of a net's routed wires
proc eco_net_top_level {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $top
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [expr {[$shape isVia] ? [eco_via_top $shape] : [$shape getTechLayer]}]
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

# A held net may be given back to the router only if it is no clock or
# supply net and lies within the ECO's layers, whose masks change anyway.
proc eco_movable {net} {
  if {[$net getSigType] in {CLOCK POWER GROUND}} {
    return 0
  }
  set top [eco_top_level]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [expr {[$shape isVia] ? [eco_via_top $shape] : [$shape getTechLayer]}]
      if {[$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] > $top} {
        return 0
      }
    }
  }
  return 1
}

switch $::env(ECO_STEP) {

  edit {
    # ---------------------------------------------------------------- edits
    # The change itself is the script named by ECO_SCRIPT. It rewires
    # pins and lists every net whose pins changed in eco_nets.
    source $flow_dir/corners.tcl
    load_scenes start
    set block [ord::get_db_block]
    set start_cells [dict create]
    foreach inst [$block getInsts] {
      dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set eco_nets {}
    source $::env(ECO_SCRIPT)

    # ---------------------------------------------------------------- cells kept
    # Every start cell keeps its master, place and orientation, and none
    # is added or removed.
    set faults [dict create added {} removed {} resized {} moved {}]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $start_cells $name]} {
        dict lappend faults added $name
        continue
      }
      lassign [dict get $start_cells $name] master location orient
      if {[[$inst getMaster] getName] ne $master} {
        dict lappend faults resized $name
      }
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        dict lappend faults moved $name
      }
      dict unset start_cells $name
    }
    dict set faults removed [dict keys $start_cells]
    set count 0
    dict for {kind names} $faults {
      if {[llength $names] > 0} {
        puts "eco: [llength $names] cells $kind: [lrange $names 0 4]"
        incr count [llength $names]
      }
    }
    if {$count > 0} {
      utl::error FLW 76 "eco: the change touched $count start cells"
    }
    if {[info exists ::env(ECO_NO_WRITE)]} {
      exit 0
    }

    # A changed net is laid anew on the ECO's layers, so none may hold
    # wires above them.
    set upper {}
    foreach name $eco_nets {
      if {[eco_net_top_level [$block findNet $name]] > [eco_top_level]} {
        lappend upper $name
      }
    }
    if {[llength $upper] > 0} {
      utl::error FLW 78 "eco: changed nets with wires above $eco_layers: [join $upper {, }]"
    }

    foreach name $eco_nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set handle [open $build_dir/eco_nets.txt w]
    puts $handle [join $eco_nets \n]
    close $handle
    set handle [open $build_dir/eco_used.txt w]
    puts $handle [join $eco_used \n]
    close $handle
    write_def $build_dir/eco_edit.def
  }

  route {
    # ---------------------------------------------------------------- reroute
    # A held wire that blocks the way into a pin, as one that crosses a
    # spare cell's input, is given back to the router in the next round
    # (eco_free.txt); it keeps its wiring and is moved only where needed.
    # The same goes for a held wire on the track of a pin that the router
    # could only reach from the side.
    read_views
    read_def $build_dir/eco_held.def
    set_routing_layers -signal $eco_layers
    set names [eco_read_list $build_dir/eco_nets.txt]
    set free  [eco_read_list $build_dir/eco_free.txt]
    set_net_routing -layers $eco_layers [get_nets $names]
    global_route -guide_file $build_dir/eco.guide
    detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
    write_def $build_dir/eco_routed.def

    set handle [open $build_dir/eco_drc.rpt]
    set report [read $handle]
    close $handle
    set routed [concat $names $free]
    set faults 0
    set blocking {}
    set cornered {}
    foreach block_text [lrange [split [string map {"violation type:" \x01} $report] \x01] 1 end] {
      regexp {srcs: ([^\n]*)} $block_text -> sources
      set nets [lmap item [regexp -all -inline {net:\S+} $sources] {string range $item 4 end}]
      set own 0
      set held {}
      foreach net $nets {
        if {$net in $routed} {
          incr own
        } else {
          lappend held $net
        }
      }
      if {$own == 0} {
        continue
      }
      incr faults
      lappend blocking {*}$held
      if {[llength $held] == 0 && [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $block_text -> x1 y1 x2 y2]} {
        lappend cornered [list $x1 $y1 $x2 $y2]
      }
    }

    # held wires beside a violation at a pin
    if {[llength $cornered] > 0} {
      set block [ord::get_db_block]
      set margin [dbu 1.0]
      set boxes [lmap box $cornered {
        lassign [lmap value $box {dbu $value}] x1 y1 x2 y2
        list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
      }]
      foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND} || [$net getName] in $routed} {
          continue
        }
        foreach swire [$net getSWires] {
          foreach shape [$swire getWires] {
            foreach box $boxes {
              lassign $box x1 y1 x2 y2
              if {[$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1} {
                lappend blocking [$net getName]
              }
            }
          }
        }
      }
      puts "eco: [llength $cornered] violations between a routed net and a cell alone"
    }
    set blocking [lsort -unique $blocking]
    set kept {}
    foreach name $blocking {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL" || ![eco_movable $net]} {
        lappend kept $name
      }
    }
    set blocking [lmap name $blocking {expr {$name in $kept ? [continue] : $name}}]
    if {[llength $kept] > 0} {
      puts "eco: held nets kept, as clock, supply or upper-layer nets: [join $kept {, }]"
    }
    puts "eco: $faults violations on the routed nets, [llength $blocking] held nets in them"
    if {[llength $blocking] > 0} {
      set handle [open $build_dir/eco_free.txt a]
      puts $handle [join $blocking \n]
      close $handle
      puts "eco: held nets freed for the next round: [join $blocking {, }]"
    } elseif {$faults > 0} {
      utl::error FLW 77 "eco: $faults violations on the routed nets"
    }
  }

  load {
    # ---------------------------------------------------------------- results
    read_views
    read_def $build_dir/eco_spliced.def
    connect_supplies
    check_placement -verbose
    check_supply_pins
    check_antennas
    set names [eco_read_list $build_dir/eco_nets.txt]
    set free  [eco_read_list $build_dir/eco_free.txt]
    puts "eco: [llength $names] changed and [llength $free] freed nets spliced"
    save_stage route
  }
}
