# ============================================================================
# route.tcl : detailed route and fill
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
load_scenes global_route
propagate_clocks
set_routing_layers -signal $route_layers -clock $route_clock_layers
read_guides $build_dir/global_route.guide
run_hook route

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

# ---------------------------------------------------------------- repair on extracted wires
# Nets that detour round the macros are seen only now. Decap fills the
# rows by now, which leaves room for a few buffers only: hold is closed
# before routing, and a hold repair here added 1,605 buffers for 9
# endpoints and could not be placed. The transition limit is met before
# routing, so this repair should find next to nothing; if it needs more
# room than the rows have, legalization stops the flow.
read_extracted_parasitics route
report_transitions route_extracted
set cells_before [llength [[ord::get_db_block] getInsts]]
set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design_lifted -slew_margin $route_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts [format "repair on extracted wires: %d cells added, %d resized" \
  [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] $resized]

# Hold after the repair
# No hold repair follows this one, so a resized driver that takes hold
# below zero at the fast corner stops the flow here.
foreach mode $modes {
  set_mode $mode
  set worst ""
  foreach path [find_timing_paths -path_delay min -scenes ${mode}_fast] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "hold after the repair, %s: %.3f ns" ${mode}_fast $worst]
  if {$worst < 0} {
    utl::error FLW 70 "hold below zero after the repair on extracted wires: $worst ns in ${mode}_fast"
  }
}
set_mode func
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

# ---------------------------------------------------------------- antennas
# Decap fills the rows round a gate, so the router finds no place for a
# diode there. Decap beside each input of a net that still breaks the rule
# is taken out, and the net gets its diode and is routed again. A round
# can leave a rerouted net over the limit again, and one round left a
# hold buffer's input at a ratio of 928 on TopMetal1 (run 39, sign-off's
# antenna check), so the rounds go on up to three times, and the flow
# stops if a net still breaks the rule.
set reach [dbu $route_diode_reach]
set ::pin_diodes 0
for {set round 1} {$round <= 3 && [check_antennas -report_file $build_dir/route_antennas.rpt] > 0} {incr round} {
  set report [open $build_dir/route_antennas.rpt]
  set names  [regexp -all -inline -line {^Net: (\S+)} [read $report]]
  close $report
  puts "antenna round $round: [expr {[llength $names] / 2}] nets"
  foreach {line name} $names {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      foreach inst [[ord::get_db_block] getInsts] {
        set other [$inst getBBox]
        if {[string match sg13g2_decap_* [[$inst getMaster] getName]]
            && [$other xMax] > [$box xMin] - $reach && [$other xMin] < [$box xMax] + $reach
            && [$other yMax] > [$box yMin] - $reach && [$other yMin] < [$box yMax] + $reach} {
          odb::dbInst_destroy $inst
        }
      }
    }
  }
  # The repair bridges on a higher layer first. A net that breaks the
  # rule on TopMetal1, the highest signal layer, has none, and the repair
  # added no diode there either: two inbound link pad nets were left at
  # ratios of 227 and 792 after three rounds (runs 43 and 44). From the
  # second round on, each gate pin that the report names gets a diode
  # beside it, which legalization then places in the room that the decap
  # left.
  if {$round == 1} {
    repair_antennas $route_diode -ratio_margin $route_antenna_margin
  } else {
    set report [open $build_dir/route_antennas.rpt]
    set pins [regexp -all -inline -line {^\s+Pin:\s+(\S+)/(\S+)\s} [read $report]]
    close $report
    set diode [[ord::get_db] findMaster $route_diode]
    foreach {line inst_name pin_name} $pins {
      set inst [[ord::get_db_block] findInst $inst_name]
      set net  [[$inst findITerm $pin_name] getNet]
      set cell [odb::dbInst_create [ord::get_db_block] $diode antenna_pin_[incr ::pin_diodes]]
      $cell setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
      $cell setPlacementStatus PLACED
      foreach mterm [$diode getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
          [$cell findITerm [$mterm getName]] connect $net
        }
      }
      puts "antenna round $round: diode [$cell getName] on [$net getName] beside $inst_name/$pin_name"
    }
    global_connect
  }
  detailed_placement
  detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
}
set left [check_antennas -report_file $build_dir/route_antennas.rpt]
if {$left > 0} {
  utl::error FLW 71 "$left antenna violations left after three rounds of repair"
}

# ---------------------------------------------------------------- fill
if {[file exists $flow_dir/filler.tcl]} {
  source $flow_dir/filler.tcl
} else {
  filler_placement $route_fillers
}
global_connect
check_placement -verbose
check_supply_pins

# ---------------------------------------------------------------- results
save_stage route
