# ============================================================================
# slew_report.tcl : transitions of data, clock and test-pin nets
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl
source $flow_dir/corners.tcl

set slew_limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 1.0}]
set slew_bins  {1.0 1.263 2.0}
set failed     0
set out_file   ""
set results    {}

# ---------------------------------------------------------------- output
proc write_line {text} {
  puts $text
  if {$::out_file ne ""} {
    puts $::out_file $text
  }
}

proc result {ok item scene text} {
  if {!$ok} {
    incr ::failed
  }
  lappend ::results [format "%s %-16s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $scene $text]
}

proc finish {} {
  write_line ""
  foreach line $::results {
    write_line $line
  }
  if {$::failed > 0} {
    write_line "slew-report: $::failed failed"
    set status 1
  } else {
    write_line "slew-report: all passed"
    set status 0
  }
  if {$::out_file ne ""} {
    close $::out_file
  }
  exit $status
}

proc stop {text} {
  result 0 slew-report - $text
  finish
}

# report file and limit
if {[info exists ::env(SLEW_OUT)] && [catch {open $::env(SLEW_OUT) w} out_file]} {
  set message $out_file
  set out_file ""
  stop "cannot write the report: $message"
}
if {![string is double -strict $slew_limit] || $slew_limit <= 0} {
  stop "SLEW_LIMIT is not a positive number: $slew_limit"
}

# ---------------------------------------------------------------- loading
# This OpenROAD applies SDC commands to the mode of the command scene, not
# to the mode that set_mode names, so a scene of the mode is selected
# before its constraints are read or edited.
proc select_scene {scene} {
  sta::set_cmd_scene [sta::find_scene $scene]
}

# The final stage is read from its DEF, because the layout tool writes an
# .odb of a later schema than OpenROAD reads. SLEW_PARASITICS names
# another extraction of it, such as that with metal fill.
set parasitics [expr {[info exists ::env(SLEW_PARASITICS)] ? $::env(SLEW_PARASITICS) : "final"}]
set def_file [file join $build_dir final.def]
set spef_max [file join $build_dir ${parasitics}_max.spef]
set spef_min [file join $build_dir ${parasitics}_min.spef]
foreach file [list $def_file $spef_max $spef_min] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# libraries, layout, modes and parasitics
set scenes {}
if {[catch {
  read_views
  foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
  }
  read_def $def_file
  set functional $::env(SDC_FILE)
  foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    select_scene ${mode}_slow
    set ::env(SDC_FILE) [file dirname $functional]/$mode.sdc
    read_constraints
    if {[llength [all_clocks]] == 0} {
      error "mode $mode has no clocks"
    }
    set_propagated_clock [all_clocks]
    lappend scenes ${mode}_slow ${mode}_fast
  }
  set ::env(SDC_FILE) $functional
  foreach scene $scenes {
    set scene_list($scene) [list [sta::find_scene $scene]]
  }
  foreach mode $modes {
    read_spef -corner ${mode}_slow $spef_max
    read_spef -corner ${mode}_fast $spef_min
  }
} message]} {
  stop "loading failed: $message"
}

# A test case edits the design in memory before it is judged.
if {[info exists ::env(CHECK_CASE)] && [catch {source $::env(CHECK_CASE)} message]} {
  stop "test case $::env(CHECK_CASE) failed: $message"
}

# ---------------------------------------------------------------- units
# Synthesis flattened the netlist, so only flops, macros and wrapper cells
# keep a hierarchical name. A gate or buffer without one counts with the
# unit that most of its loads belong to.
proc name_unit {name} {
  if {[string match u_pad_* $name]} {
    return pads
  }
  if {[string match spare_g* $name]} {
    return spares
  }
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return ""
  }
  if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
    return u_core.[lindex $parts 1]
  }
  return [lindex $parts 0]
}

proc instance_unit {inst} {
  set name [$inst getName]
  if {[info exists ::unit_of($name)]} {
    return $::unit_of($name)
  }
  set unit [name_unit $name]
  if {$unit eq ""} {
    set ::unit_of($name) top
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          dict incr votes [instance_unit [$load getInst]]
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        dict incr votes pads
      }
    }
    set unit top
    set best 0
    dict for {candidate count} $votes {
      if {$candidate ne "top" && $count > $best} {
        set unit $candidate
        set best $count
      }
    }
  }
  set ::unit_of($name) $unit
  return $unit
}

proc net_unit {db_net} {
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [instance_unit [$iterm getInst]]
    }
  }
  foreach bterm [$db_net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return pads
    }
  }
  return top
}

# ---------------------------------------------------------------- nets
# Each net keeps its timer pins, the port pin included. Supply nets are
# left out. A net from an output pad to its port carries the 10 pF board
# load and is listed apart, and so are the monitor pads' nets, which the
# constraints leave untimed and which are timed apart below.
proc timer_pins {net db_net} {
  set pins [get_pins -quiet -of_objects $net]
  if {[llength [$db_net getBTerms]] > 0} {
    foreach port [get_ports -quiet -of_objects $net] {
      lappend pins [sta::get_port_pin $port]
    }
  }
  return $pins
}

proc pad_port_type {db_net} {
  set type ""
  foreach bterm [$db_net getBTerms] {
    set type [$bterm getIoType]
  }
  foreach iterm [$db_net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return $type
    }
  }
  return ""
}

# net classes
set signal_nets {}
set board_nets  {}
set analog_nets {}
set supplies    0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] in {POWER GROUND}} {
    incr supplies
    continue
  }
  set pins [timer_pins $net $db_net]
  if {[llength $pins] == 0} {
    continue
  }
  set sta_net($db_net) $net
  switch [pad_port_type $db_net] {
    OUTPUT {
      lappend board_nets [list [get_full_name $net] $pins]
    }
    INOUT {
      lappend analog_nets [list [get_full_name $net] $pins]
    }
    default {
      lappend signal_nets [list [get_full_name $net] [net_unit $db_net] $pins]
    }
  }
}

# ---------------------------------------------------------------- slews
# worst of rise and fall, ns
proc pin_slew {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge $::scene_list($scene) max 0 5]
      if {![string is double -strict $slew]} {
        stop "no slew at [get_full_name $pin] in $scene: $slew"
      }
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc net_slew {pins scene} {
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set slew [pin_slew $pin $scene]
    if {$worst_pin eq "" || $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# ---------------------------------------------------------------- data and clock nets
# A net is a clock net where the timer's clock network reaches one of its
# pins in that mode. Nets of the scan-enable and test-mode trees count as
# data here too; the timer computes their edges although the case
# analysis holds them, and they are checked again below with it lifted.
# table header
set header [format "  %-22s %7s %8s" unit nets worst]
foreach bin $slew_bins {
  append header [format " %8s" [format ">%.3f" $bin]]
}

set clock_mode ""
foreach scene $scenes {
  set mode [regsub {_(slow|fast)$} $scene {}]
  select_scene $scene
  # clock network of the mode
  if {$mode ne $clock_mode} {
    set clock_mode $mode
    array unset is_clock
    foreach record $signal_nets {
      lassign $record name unit pins
      foreach pin $pins {
        if {[llength [get_property $pin clocks]] > 0} {
          set is_clock($name) 1
          break
        }
      }
    }
  }

  # histogram by unit
  array unset counts
  array unset unit_worst
  set data_nets  0
  set data_over  0
  set data_worst ""
  set clock_nets 0
  set clock_over 0
  set clock_worst ""
  foreach record $signal_nets {
    lassign $record name unit pins
    lassign [net_slew $pins $scene] slew pin
    if {[info exists is_clock($name)]} {
      incr clock_nets
      if {$slew > $slew_limit} {
        incr clock_over
      }
      if {$clock_worst eq "" || $slew > [lindex $clock_worst 0]} {
        set clock_worst [list $slew $pin $name]
      }
      continue
    }
    incr data_nets
    if {$slew > $slew_limit} {
      incr data_over
    }
    if {$data_worst eq "" || $slew > [lindex $data_worst 0]} {
      set data_worst [list $slew $pin $name]
    }
    foreach group [list $unit total] {
      if {![info exists counts($group)]} {
        set counts($group) [lrepeat [llength $slew_bins] 0]
        set counts($group,nets) 0
        set unit_worst($group) 0.0
      }
      incr counts($group,nets)
      if {$slew > $unit_worst($group)} {
        set unit_worst($group) $slew
      }
      set index 0
      foreach bin $slew_bins {
        if {$slew > $bin} {
          lset counts($group) $index [expr {[lindex $counts($group) $index] + 1}]
        }
        incr index
      }
    }
  }

  # unit table
  write_line ""
  write_line "data nets, $scene"
  write_line $header
  foreach group [concat [lsort [lsearch -all -inline -not [array names unit_worst] total]] total] {
    set line [format "  %-22s %7d %8.3f" $group $counts($group,nets) $unit_worst($group)]
    foreach count $counts($group) {
      append line [format " %8d" $count]
    }
    write_line $line
  }

  # summary lines
  if {$data_nets == 0} {
    result 0 data-nets $scene "no data nets found"
  } else {
    lassign $data_worst slew pin name
    result [expr {$data_over == 0}] data-nets $scene [format "worst %.3f ns at %s (net %s), %d of %d nets over %.2f ns" \
      $slew $pin $name $data_over $data_nets $slew_limit]
  }
  if {$clock_nets == 0} {
    result 0 clock-nets $scene "no clock nets found"
  } else {
    lassign $clock_worst slew pin name
    result [expr {$clock_over == 0}] clock-nets $scene [format "worst %.3f ns at %s (net %s), %d of %d nets over %.2f ns" \
      $slew $pin $name $clock_over $clock_nets $slew_limit]
  }
}

# ---------------------------------------------------------------- board load
# The design limit also reaches the outside pins of the output pads at the
# board load. They are shown and not failed, since the pad sets that edge.
write_line ""
set line [format "%-10s %-18s %-38s" board-load port pin]
foreach scene $scenes {
  append line [format " %16s" $scene]
}
write_line $line
set board_worst ""
set board_over  0
foreach record [lsort -index 0 -dictionary $board_nets] {
  lassign $record name pins
  set line [format "%-10s %-18s" board-load $name]
  set over 0
  set first 1
  foreach scene $scenes {
    lassign [net_slew $pins $scene] slew pin
    if {$first} {
      append line [format " %-38s" $pin]
      set first 0
    }
    append line [format " %16.3f" $slew]
    if {$slew > $slew_limit} {
      set over 1
    }
    if {$board_worst eq "" || $slew > [lindex $board_worst 0]} {
      set board_worst [list $slew $pin $scene]
    }
  }
  incr board_over $over
  write_line $line
}
if {$board_worst ne ""} {
  lassign $board_worst slew pin scene
  write_line [format "board-load: %d output pad nets, worst %.3f ns at %s (%s), %d over %.2f ns, not failed" \
    [llength $board_nets] $slew $pin $scene $board_over $slew_limit]
} else {
  write_line "board-load: no output pad nets"
}

# ---------------------------------------------------------------- monitor pads
# The constraints take the analog pads' pad-to-pad arc out of timing, so
# the timer gives the monitor pins no edge at all and judges none there.
# They are timed here with that arc put back in every mode, as the kit's
# tables give it, and held to the design's limit like any other pin; the
# constraints' exception is restored afterwards. The tables give the pad
# pin a 200 ns edge at any load, so this item fails on every layout of the
# chip: a listed miss (README, Known issues).
set block [ord::get_db_block]
set monitor_cells {}
foreach record $analog_nets {
  set db_net [$block findNet [lindex $record 0]]
  foreach iterm [$db_net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      lappend monitor_cells [[$iterm getInst] getName]
    }
  }
}
set monitor_cells [lsort -unique $monitor_cells]
if {[llength $analog_nets] == 0 || [llength $monitor_cells] == 0} {
  result 0 monitor-pads - "[llength $analog_nets] monitor nets and [llength $monitor_cells] monitor pads found"
} else {
  proc monitor_arcs {timed} {
    foreach mode $::modes {
      select_scene ${mode}_slow
      if {$timed} {
        unset_disable_timing -from pad -to pad [get_cells $::monitor_cells]
      } else {
        set_disable_timing -from pad -to pad [get_cells $::monitor_cells]
      }
    }
  }
  monitor_arcs 1
  sta::find_delays
  write_line ""
  set line [format "%-12s %-18s %-38s" monitor port pin]
  foreach scene $scenes {
    append line [format " %16s" $scene]
  }
  write_line $line
  foreach scene $scenes {
    set monitor_over($scene)  0
    set monitor_pins($scene)  0
    set monitor_worst($scene) ""
  }
  foreach record [lsort -index 0 -dictionary $analog_nets] {
    lassign $record name pins
    foreach pin $pins {
      set line [format "%-12s %-18s %-38s" monitor $name [get_full_name $pin]]
      foreach scene $scenes {
        set slew [pin_slew $pin $scene]
        append line [format " %16.3f" $slew]
        incr monitor_pins($scene)
        if {$slew > $slew_limit} {
          incr monitor_over($scene)
        }
        if {$monitor_worst($scene) eq "" || $slew > [lindex $monitor_worst($scene) 0]} {
          set monitor_worst($scene) [list $slew [get_full_name $pin]]
        }
      }
      write_line $line
    }
  }
  foreach scene $scenes {
    result [expr {$monitor_over($scene) == 0}] monitor-pads $scene \
      [format "worst %.3f ns at %s, %d of %d pins over %.2f ns with the pad arc timed (README, Known issues)" \
        {*}$monitor_worst($scene) $monitor_over($scene) $monitor_pins($scene) $slew_limit]
  }
  monitor_arcs 0
}

# ---------------------------------------------------------------- test-pin trees
# A tree runs from its port through every cell whose inputs all lie in the
# two trees, which takes in the pad, buffers, inverters and the gate that
# joins scan_en and test_mode. Its pins end at the first other loads: SCE
# pins, clock gates and the test multiplexers. The joined part, the scan
# select, counts with scan_en.
proc trace_test_trees {ports} {
  set block [ord::get_db_block]
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      stop "no net at port $port"
    }
    set db_net [$bterm getNet]
    dict set ::tree_of $db_net [list $port]
    lappend queue $db_net
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue db_net]
    foreach load [$db_net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set sources {}
      set inside 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
          if {$input eq "NULL" || ![dict exists $::tree_of $input]} {
            set inside 0
            break
          }
          set sources [lsort -unique [concat $sources [dict get $::tree_of $input]]]
        }
      }
      if {!$inside} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set output [$iterm getNet]
        if {![$iterm isOutputSignal] || $output eq "NULL"} {
          continue
        }
        set known [expr {[dict exists $::tree_of $output] ? [dict get $::tree_of $output] : {}}]
        set merged [lsort -unique [concat $known $sources]]
        if {$merged ne $known} {
          dict set ::tree_of $output $merged
          lappend queue $output
        }
      }
    }
  }
}

proc tree_nets {port} {
  set nets {}
  dict for {db_net sources} $::tree_of {
    if {$port eq "scan_en" ? "scan_en" in $sources : $sources eq [list $port]} {
      lappend nets $db_net
    }
  }
  return $nets
}

set tree_of [dict create]
trace_test_trees {scan_en test_mode}

# Each tree is timed alone in scan shift, with its port switching on the
# core clock edge and the other port still held.
foreach {port item} {scan_en scan-enable-tree test_mode test-mode-tree} {
  set pins  {}
  set cells [dict create]
  foreach db_net [tree_nets $port] {
    if {[info exists sta_net($db_net)]} {
      lappend pins {*}[timer_pins $sta_net($db_net) $db_net]
    }
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  set pins  [lsort -unique $pins]
  set cells [dict size $cells]

  # case lifted
  select_scene scan_shift_slow
  set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
  unset_case_analysis [get_ports $port]
  set_input_delay 0 -clock core_clk [get_ports $port]

  # pins with an arrival
  set timed 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
      incr timed
    }
  }

  foreach scene {scan_shift_slow scan_shift_fast} {
    set over {}
    set worst ""
    foreach pin $pins {
      set slew [pin_slew $pin $scene]
      if {$slew > $slew_limit} {
        lappend over [list $slew [get_full_name $pin]]
      }
      if {$worst eq "" || $slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
    }
    write_line ""
    write_line [format "%s, %s: %d cells, %d pins, %d timed, %d over %.2f ns" $item $scene $cells \
      [llength $pins] $timed [llength $over] $slew_limit]
    foreach entry [lsort -real -decreasing -index 0 $over] {
      write_line [format "  %8.3f  %s" {*}$entry]
    }
    if {[llength $pins] == 0 || $timed == 0} {
      result 0 $item $scene "[llength $pins] pins found, $timed timed from $port"
    } else {
      result [expr {[llength $over] == 0}] $item $scene [format "worst %.3f ns at %s, %d of %d pins over %.2f ns" \
        {*}$worst [llength $over] [llength $pins] $slew_limit]
    }
  }

  # case restored
  select_scene scan_shift_slow
  if {$value in {0 1}} {
    set_case_analysis $value [get_ports $port]
  }
}

finish
