# ============================================================================
# final.tcl : final database, DEF and netlist, with extracted timing
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
load_scenes route
propagate_clocks

# ---------------------------------------------------------------- outputs
# Extraction drops the router's patches, so everything is written first.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc     $build_dir/final.sdc

# ---------------------------------------------------------------- checks
check_placement -verbose
check_antennas
drt::check_drc -output_file $build_dir/final_drc.rpt

# ---------------------------------------------------------------- timing
read_extracted_parasitics final
report_clock_trees final
report_corner_timing final
report_transitions final
report_slew_histogram final

# ---------------------------------------------------------------- fill keep-out
# Nets on paths that lie close to the setup limit at the slow corner get
# no metal fill near their wires (scripts/fill_gds.py), since fill adds
# capacitance that no step before it sees.
set keepout [dict create]
foreach mode $modes {
  set_mode $mode
  foreach path [find_timing_paths -path_delay max -scenes ${mode}_slow -group_path_count 100000 \
                  -endpoint_path_count 5 -slack_max $fill_keepout_slack] {
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net ne ""} {
        dict set keepout [get_full_name $net] 1
      }
    }
  }
}

# Nets whose edges come near the transition limit at the slow corner are
# listed by the timer against a limit lowered to the keep-out's figure.
# The limit stays lowered for the rest of this session, which reads only
# arrivals and slews from here on. The functional mode's test trees are
# free here, as in the repair.
set_mode func
unset_case_analysis [get_ports $test_tree_ports]
set near_limit 0
foreach mode $modes {
  set_mode $mode
  set_max_transition $fill_keepout_slew [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators -scenes ${mode}_slow
  foreach line [split [utl::teeStringEnd] \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]
        && ![board_load_pin $pin]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if {$net ne "" && ![dict exists $keepout [get_full_name $net]]} {
        dict set keepout [get_full_name $net] 1
        incr near_limit
      }
    }
  }
}
set_mode func
set handle [open $build_dir/final_fill_keepout.txt w]
puts $handle [join [lsort [dict keys $keepout]] \n]
close $handle
puts [format "fill keep-out: %d nets, %d of them only for edges over %.2f ns, on paths under %.2f ns of setup slack or near the transition limit" \
  [dict size $keepout] $near_limit $fill_keepout_slew $fill_keepout_slack]

# ---------------------------------------------------------------- scan enable
# scan_en is held by case analysis in every mode, so no mode times its
# tree. It is timed here alone, in scan shift at the slow corner, with the
# case lifted and the pin switching on the clock edge; the spare flops'
# enables are tied and left out.
set_mode scan_shift
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]
set enables 0
set latest  ""
set slowest ""
foreach pin [get_pins */SCE] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || [string match *INF $arrival]} {
    continue
  }
  incr enables
  set slew [get_property $pin slew_max_rise]
  if {$latest eq "" || $arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$slowest eq "" || $slew > $slowest} {
    set slowest $slew
    set slowest_pin [get_full_name $pin]
  }
}
puts [format "scan enable, slow corner: %d enable pins, insertion delay %.3f ns (%s), worst slew %.3f ns (%s)" \
  $enables $latest $latest_pin $slowest $slowest_pin]
report_checks -scenes scan_shift_slow -from [get_ports scan_en] -to $latest_pin -format full \
  -fields {slew cap fanout} > $build_dir/final_scan_enable.rpt
