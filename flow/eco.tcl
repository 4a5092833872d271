# ============================================================================
# eco.tcl : metal-only change on the routed database
# ============================================================================

# The change may only wire spare cells that are placed already: no cell
# is added, moved or resized, and filler and decap stay. The router moves
# neighbouring wires to make way, so it works on a copy of the design in
# which every net but the changed ones is held as fixed special wiring,
# and only the changed nets are spliced back (scripts/eco_route_def.py).
# They are routed whole, on the lowest layers that serve.

source [file dirname [info script]]/setup.tcl
set eco_layers Metal1-Metal3

proc eco_read_list {path} {
  if {![file exists $path]} {
    return {}
  }
  set handle [open $path]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return $names
}

switch $::env(ECO_STEP) {

  edit {
    # ---------------------------------------------------------------- edits
    # The change itself is the script named by ECO_SCRIPT. It rewires
    # pins and lists every net whose pins changed in eco_nets.
    source $flow_dir/corners.tcl
    load_scenes start
    set block [ord::get_db_block]
    set start_cells [llength [$block getInsts]]
    set eco_nets {}
    source $::env(ECO_SCRIPT)
    if {[llength [$block getInsts]] != $start_cells} {
      utl::error FLW 76 "eco: the cell count changed from $start_cells"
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
    foreach {all sources} [regexp -all -inline {srcs: ([^\n]*)} $report] {
      set nets [lmap item [regexp -all -inline {net:\S+} $sources] {string range $item 4 end}]
      set own 0
      foreach net $nets {
        if {$net in $routed} {
          incr own
        }
      }
      if {$own == 0} {
        continue
      }
      incr faults
      foreach net $nets {
        if {$net ni $routed} {
          lappend blocking $net
        }
      }
    }
    set blocking [lsort -unique $blocking]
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
    save_stage route
  }
}
