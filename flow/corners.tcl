# ============================================================================
# corners.tcl : every mode at the slow and fast corners
# ============================================================================

# The kit has no -40 C model of the macros, so their -55 C view stands in
# at the fast corner, as in sign-off.
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
                    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
set modes     {func scan_shift mbist}

# Each mode reads its own constraints file beside the functional one, and
# gets a scene at each corner, so that every repair sees all six.
proc load_scenes {name} {
  read_views
  foreach lib [concat $::slow_libs $::fast_libs] {
    read_liberty $lib
  }
  read_db $::build_dir/$name.odb
  set functional $::env(SDC_FILE)
  set scenes {}
  foreach mode $::modes {
    set_mode $mode
    set ::env(SDC_FILE) [file dirname $functional]/$mode.sdc
    read_constraints
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    lappend scenes ${mode}_slow slow ${mode}_fast fast
  }
  set ::env(SDC_FILE) $functional
  read_parasitics_model $scenes
  set_mode func
  set_dont_use $::dont_use_cells
}

# Routed wires are extracted by the open tool, as sign-off does; each
# slow scene then reads the maximum RC corner and each fast scene the
# minimum.
proc read_extracted_parasitics {name} {
  set ::env(EXTRACT_DEF)  $::build_dir/${name}_rc.def
  set ::env(EXTRACT_SPEF) $::build_dir/$name
  write_def $::env(EXTRACT_DEF)
  exec {*}$::env(RC_EXTRACT) >& $::build_dir/${name}_rc.log
  file delete $::env(EXTRACT_DEF)
  foreach mode $::modes {
    read_spef -corner ${mode}_slow $::build_dir/${name}_max.spef
    read_spef -corner ${mode}_fast $::build_dir/${name}_min.spef
  }
}

proc propagate_clocks {} {
  foreach mode $::modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_register_clock]} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# Hold into the SRAMs loses about 0.1 ns in routing, so the hold repair
# before routing sees more hold uncertainty at the macro clock pins than
# the constraints give, in every mode. Nothing else gets the extra margin.
proc macro_hold_margin {uncertainty} {
  foreach mode $::modes {
    set_mode $mode
    set pins [macro_clock_pins]
    if {$uncertainty eq ""} {
      unset_clock_uncertainty -hold $pins
    } else {
      set_clock_uncertainty -hold $uncertainty $pins
    }
  }
  set_mode func
}

# ---------------------------------------------------------------- reports
# Latency is read at the slow corner, on registers and macros apart, since
# the tree builder may clock the macros on a branch of their own.
proc report_clock_trees {stage} {
  puts "$stage clock trees, slow corner"
  foreach clock {core_clk link_clk} {
    set buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match clkbuf* [$inst getName]]
          && [get_clocks $clock] in [get_property [get_pins [$inst getName]/X] clocks]} {
        incr buffers
      }
    }
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_clocks $clock] in [get_property $pin clocks]} {
        lappend registers [get_property $pin arrival_max_rise]
      }
    }
    set macros {}
    foreach pin [macro_clock_pins] {
      if {[get_clocks $clock] in [get_property $pin clocks]} {
        lappend macros [get_property $pin arrival_max_rise]
      }
    }
    puts [format "  %-9s %5d buffers" $clock $buffers]
    foreach kind {registers macros} {
      set arrivals [lsort -real [set $kind]]
      if {[llength $arrivals] == 0} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts [format "    %-9s %6d pins  latency %.3f to %.3f ns  mean %.3f ns  spread %.3f ns" \
        $kind [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
  }
  report_clock_skew -scenes func_slow > $::build_dir/${stage}_skew.rpt
  report_clock_skew -hold -scenes func_fast >> $::build_dir/${stage}_skew.rpt
}

proc report_corner_timing {stage} {
  puts "$stage timing"
  foreach mode $::modes {
    set_mode $mode
    foreach scene [list ${mode}_slow ${mode}_fast] {
      foreach side {max min} {
        set worst ""
        foreach group [concat [lmap clock [all_clocks] {get_name $clock}] asynchronous] {
          set slack [report_group_slack $scene $side $group]
          if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
          }
        }
        report_internal_slack $scene $side
        puts [format "  %-16s %-5s %-13s WNS %8.3f" $scene [expr {$side eq "max" ? "setup" : "hold"}] worst $worst]
      }
      report_checks -path_delay min_max -scenes $scene -group_path_count 5 \
        -format full_clock_expanded -digits 3 > $::build_dir/${stage}_${scene}_paths.rpt
      report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene \
        > $::build_dir/${stage}_${scene}_limits.rpt
    }
  }
  set_mode func
  report_check_types -max_slew -max_capacitance -max_fanout -scenes func_slow
}

# The row "internal" holds the worst path that ends at a register or a
# macro, leaving out the port paths.
proc report_internal_slack {scene side} {
  set worst ""
  foreach clock [all_clocks] {
    foreach path [find_timing_paths -path_group [get_name $clock] -path_delay $side -scenes $scene \
                    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set end [get_property $path endpoint]
      if {[get_ports -quiet [get_full_name $end]] ne ""} {
        continue
      }
      if {$worst eq "" || [get_property $path slack] < $worst} {
        set worst [get_property $path slack]
        set name  [get_full_name $end]
      }
      break
    }
  }
  if {$worst ne ""} {
    puts [format "  %-16s %-5s %-13s WNS %8.3f  %s" \
      $scene [expr {$side eq "max" ? "setup" : "hold"}] internal $worst $name]
  }
}

proc report_group_slack {scene side group} {
  set worst ""
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_group $group -path_delay $side -scenes $scene \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {$worst eq ""} {
      set worst $slack
      set end [get_full_name [get_property $path endpoint]]
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  if {$worst ne ""} {
    puts [format "  %-16s %-5s %-13s WNS %8.3f  TNS %9.3f  %5d failing  %s" \
      $scene [expr {$side eq "max" ? "setup" : "hold"}] $group $worst $total $count $end]
  }
  return $worst
}
