# ============================================================================
# setup.tcl : libraries, design loading and common checks
# ============================================================================

set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set flow_dir   [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/views.tcl

# ---------------------------------------------------------------- libraries
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1
                    sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

proc read_libraries {} {
  read_views
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# ---------------------------------------------------------------- wire estimates
# Sign-off extracts the slow corner with 12% more capacitance than the
# kit's nominal rules and the fast corner with 12% less, at the same
# resistance, so estimates scale the platform's values per length alike.
# Its table covers Metal1 to Metal5; the top metals take their LEF values.
set rc_capacitance_factor {slow 1.12 fast 0.88}

proc wire_rc_commands {} {
  set file [open $::platform/setRC.tcl]
  set commands {}
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] in {set_layer_rc set_wire_rc}} {
      lappend commands $line
    }
  }
  close $file
  set tech [ord::get_db_tech]
  set unit [$tech getDbUnitsPerMicron]
  foreach name {TopMetal1 TopMetal2} {
    set layer [$tech findLayer $name]
    set width [expr {double([$layer getWidth]) / $unit}]
    lappend commands [list set_layer_rc -layer $name \
      -resistance [expr {[$layer getResistance] / $width / 1000.0}] \
      -capacitance [expr {[$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance]}]]
  }
  return $commands
}

# Each scene gets the values of its corner; without scenes the session is
# the slow corner's alone.
proc read_parasitics_model {{scenes {}}} {
  if {[llength $scenes] == 0} {
    set scenes [list {} slow]
  }
  foreach {scene corner} $scenes {
    set factor [dict get $::rc_capacitance_factor $corner]
    foreach command [wire_rc_commands] {
      set index [lsearch $command -capacitance]
      if {$index >= 0} {
        lset command [incr index] [expr {[lindex $command $index] * $factor}]
      }
      if {$scene ne ""} {
        lappend command -corner $scene
      }
      {*}$command
    }
  }
}

# ---------------------------------------------------------------- stage hooks
# A hook file of the same name as the step, if the make include names a
# folder of them, adds the tool's own settings to that step.
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set hook $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $hook]} {
      source $hook
    }
  }
}

# ---------------------------------------------------------------- constraints
# Any warning while the SDC is read fails the stage, so that a constraint
# which matches nothing can never pass unseen.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set text [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $text]
  if {[llength $warnings] > 0} {
    utl::error FLW 1 "constraints match nothing or do not read: [join $warnings {; }]"
  }
}

# A name that the setup check lists still passes when a timed path runs
# from or to it, as for pins that only a set_max_delay bounds.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set text [utl::teeStringEnd]

  # A port that carries a clock definition is timed as that clock.
  set free $::timing_free_ports
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend free [get_full_name $source]
    }
  }

  set faults {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      if {$name in $free || [is_timed $name]} {
        continue
      }
      lappend faults "$heading $name"
    } elseif {[string trim $line] ne ""} {
      set heading [string trim $line]
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 2 "timing setup is incomplete:\n[join $faults \n]"
  }
}

proc is_timed {name} {
  set objects [get_ports -quiet $name]
  if {[llength $objects] == 0} {
    set objects [get_pins -quiet $name]
  }
  if {[llength $objects] == 0} {
    return 0
  }
  foreach direction {-from -to} {
    if {[llength [find_timing_paths $direction $objects -path_delay max]] > 0} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- supplies
proc connect_supplies {} {
  add_global_connection -net VDD   -pin_pattern {^VDD$}      -power
  add_global_connection -net VSS   -pin_pattern {^VSS$}      -ground
  add_global_connection -net VDD   -pin_pattern {^VDD!$}
  add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS   -pin_pattern {^VSS!$}
  add_global_connection -net VDD   -pin_pattern {^vdd$}
  add_global_connection -net VSS   -pin_pattern {^vss$}
  add_global_connection -net IOVDD -pin_pattern {^iovdd$}    -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$}    -ground
  global_connect
}

proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 3 "$open supply pins are not connected"
  }
}

# ---------------------------------------------------------------- test trees
# The functional mode's case analysis on scan_en and test_mode is lifted
# while the repair runs, so that their trees are repaired like any other
# net, and is put back after it.
proc repair_design_lifted {args} {
  if {[info exists ::modes]} {
    set_mode func
  }
  set ports [get_ports $::test_tree_ports]
  unset_case_analysis $ports
  repair_design {*}$args
  set_case_analysis 0 $ports
}

# ---------------------------------------------------------------- repair limit
proc tighten_transition_limit {} {
  foreach mode [expr {[info exists ::modes] ? $::modes : {{}}}] {
    if {$mode ne ""} {
      set_mode $mode
    }
    set_max_transition $::repair_slew_limit [current_design]
  }
  if {[info exists ::modes]} {
    set_mode func
  }
}

# ---------------------------------------------------------------- transitions
# Pins over the constraints' transition limit in each scene, board loads
# aside, with the functional mode's test trees free as in the repair.
proc board_load_pin {name} {
  foreach pattern $::board_load_pins {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc report_transitions {stage} {
  set scenes [expr {[info exists ::modes] ? [concat {*}[lmap mode $::modes {list ${mode}_slow ${mode}_fast}]] : {{}}}]
  if {[info exists ::modes]} {
    set_mode func
  }
  set ports [get_ports $::test_tree_ports]
  unset_case_analysis $ports
  set total 0
  foreach scene $scenes {
    if {$scene ne ""} {
      set_mode [regsub {_(slow|fast)$} $scene {}]
    }
    utl::teeStringBegin
    if {$scene eq ""} {
      report_check_types -max_slew -violators
    } else {
      report_check_types -max_slew -violators -scenes $scene
    }
    set text [utl::teeStringEnd]
    set over [dict create]
    foreach line [split $text \n] {
      if {[regexp {^\s*(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)} $line -> pin limit slew]} {
        if {![board_load_pin $pin]} {
          dict set over $pin $slew
        }
      }
    }
    set worst ""
    dict for {pin slew} $over {
      if {$worst eq "" || $slew > $worst} {
        set worst $slew
        set worst_pin $pin
      }
    }
    incr total [dict size $over]
    if {$worst eq ""} {
      puts [format "%s transitions %-16s no pin over the limit" $stage $scene]
    } else {
      puts [format "%s transitions %-16s %5d pins over the limit, worst %.3f ns at %s" \
        $stage $scene [dict size $over] $worst $worst_pin]
    }
  }
  if {[info exists ::modes]} {
    set_mode func
  }
  set_case_analysis 0 $ports
  return $total
}

# Output pins by their largest transition over the scenes loaded, with
# the functional mode's test trees free and board loads aside, for the
# run records.
proc report_slew_histogram {stage} {
  if {[info exists ::modes]} {
    set_mode func
  }
  set ports [get_ports $::test_tree_ports]
  unset_case_analysis $ports
  set bins {0.2 0.4 0.6 0.8 1.0 1.263}
  set counts [lrepeat [expr {[llength $bins] + 1}] 0]
  set largest 0.0
  foreach pin [get_pins -hierarchical -filter "direction == output"] {
    set name [get_full_name $pin]
    if {[board_load_pin $name]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
      continue
    }
    set index 0
    while {$index < [llength $bins] && $slew > [lindex $bins $index]} {
      incr index
    }
    lset counts $index [expr {[lindex $counts $index] + 1}]
    set largest [expr {max($largest, $slew)}]
  }
  set text "$stage slew histogram (output pins, ns):"
  set low 0
  foreach bin $bins count [lrange $counts 0 end-1] {
    append text " $low-$bin:$count"
    set low $bin
  }
  append text " >$low:[lindex $counts end] largest [format %.3f $largest]"
  puts $text
  set_case_analysis 0 $ports
}

# ---------------------------------------------------------------- loading
proc load_netlist {netlist} {
  read_libraries
  read_verilog $netlist
  link_design $::design
  read_parasitics_model
  read_constraints
  set_dont_use $::dont_use_cells
}

proc load_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  read_parasitics_model
  read_constraints
  set_dont_use $::dont_use_cells
}

proc save_stage {name} {
  write_db  $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# ---------------------------------------------------------------- placement checks
# Every macro must stay where the floorplan put it: R0, inside the core,
# clear of the keep-out and of every other macro.
proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set size   [dbu $::fp_keepout_size]
  set faults {}
  set boxes  {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ne "R0"} {
      lappend faults "$name is [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {[$box xMax] > [$core xMax] - $size && [$box yMax] > [$core yMax] - $size} {
      lappend faults "$name enters the keep-out"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults] > 0} {
    utl::error FLW 4 "illegal macro placement: [join $faults {; }]"
  }
}

# ---------------------------------------------------------------- reports
proc report_placed_timing {clocks} {
  puts "placed timing"
  foreach clock $clocks {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set slack [get_property $path slack]
      if {$worst eq ""} {
        set worst $slack
        set from [get_full_name [get_property $path startpoint]]
        set to   [get_full_name [get_property $path endpoint]]
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    if {$worst eq ""} {
      puts [format "  %-14s no paths" $clock]
    } else {
      puts [format "  %-14s WNS %8.3f ns  TNS %10.3f ns  %s -> %s" $clock $worst $total $from $to]
    }
  }
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    > $::build_dir/place_timing.rpt
}

proc report_congestion {file} {
  global_route -allow_congestion -congestion_report_file $file -verbose
}
