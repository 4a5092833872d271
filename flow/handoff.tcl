# ============================================================================
# handoff.tcl : abstract, netlist, parasitics, constraints and timing model
# ============================================================================

source [file dirname [info script]]/setup.tcl

set step        $::env(HANDOFF_STEP)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# The timing model of each corner is written in a session of its own, with
# only that corner's views loaded, so that no corner takes another's delays.
# The fast corner takes the macros' -55 C view, as in sign-off.
array set corner_views [list \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
             $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
  typ  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
             $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
             $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
             $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
             $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]

set corner [expr {$step eq "model" ? $::env(HANDOFF_CORNER) : "slow"}]
read_views
foreach lib $corner_views($corner) {
  read_liberty $lib
}
read_db $build_dir/final.odb

# ---------------------------------------------------------------- views
# The abstract, netlists and pad order do not depend on the corner.
if {$step eq "views"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef.full

  # Keep-out left open
  # The monitor is placed in the keep-out after hand-off, and the chip has
  # no shape there, so each obstruction that covers it is cut into the four
  # rectangles around it.
  set core [[ord::get_db_block] getCoreArea]
  set size [dbu $fp_keepout_size]
  set open_box [list [um [expr {[$core xMax] - $size}]] [um [expr {[$core yMax] - $size}]] \
                     [um [$core xMax]] [um [$core yMax]]]
  lassign $open_box keep_x1 keep_y1 keep_x2 keep_y2
  set source [open $handoff_dir/$design.lef.full]
  set target [open $handoff_dir/$design.lef w]
  set in_obs 0
  set cut 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    if {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
        && $x1 <= $keep_x1 && $y1 <= $keep_y1 && $x2 >= $keep_x2 && $y2 >= $keep_y2} {
      foreach rect [list [list $x1 $y1 $keep_x1 $y2] [list $keep_x2 $y1 $x2 $y2] \
                         [list $keep_x1 $y1 $keep_x2 $keep_y1] [list $keep_x1 $keep_y2 $keep_x2 $y2]] {
        puts $target "${indent}RECT  [join $rect { }] ;"
      }
      incr cut
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  file delete $handoff_dir/$design.lef.full
  puts "abstract: keep-out $open_box left open in $cut obstructions"

  # Netlists as LVS compares them: cells without a signal pin (fill, decap,
  # pad fillers and corners, supply pads) are left out, as in sign-off's
  # netlists of the same layout.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical_only [$master getName]
      }
    }
  }
  puts "netlists leave out [llength $physical_only] cells without a signal pin: $physical_only"
  write_verilog -remove_cells $physical_only $handoff_dir/$design.v
  write_verilog -include_pwr_gnd -remove_cells $physical_only $handoff_dir/${design}_supplies.v

  # Pad order: side, centre along the side from its lower or left end,
  # instance, cell, the net on the bond pad or the supply it carries, and
  # the centre from the die's lower-left corner.
  set die    [[ord::get_db_block] getDieArea]
  set order  {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match PAD* [$master getType]] || [$master getName] eq $pad_corner
        || [$master getName] in $pad_fillers} {
      continue
    }
    set box [$inst getBBox]
    set x   [um [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]]
    set y   [um [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]]
    set distances [list [expr {[um [$die dy]] - $y}] north [expr {[um [$die dx]] - $x}] east \
                        $y south $x west]
    set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]
    set net  ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
        set net [[$iterm getNet] getName]
      }
    }
    if {$net eq ""} {
      set net [string tolower [string map {sg13g2_IOPad ""} [$master getName]]]
    }
    lappend order [list $side [format %.2f [expr {$side in {north south} ? $x : $y}]] \
                        [$inst getName] [$master getName] $net [format %.2f $x] [format %.2f $y]]
  }
  set handle [open $handoff_dir/${design}_pads.csv w]
  puts $handle "side,position_um,instance,cell,net,x_um,y_um"
  foreach side {north east south west} {
    foreach pad [lsort -real -index 1 [lsearch -all -inline -index 0 $order $side]] {
      puts $handle [join $pad ,]
    }
  }
  close $handle
}

# ---------------------------------------------------------------- constraints
# Each mode's constraints are written as the timer reads them, one mode a
# session.
if {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  set ::env(SDC_FILE) [file dirname $::env(SDC_FILE)]/$mode.sdc
  read_constraints
  set_propagated_clock [all_clocks]
  set sdc_file $handoff_dir/${design}_$mode.sdc
  write_sdc -digits 6 $sdc_file.body

  # Units statement
  # The writer gives numbers in the units of the libraries read and names
  # none. The file states them, so that a timer whose libraries use other
  # units warns instead of reading 10 pF as 10 fF.
  utl::teeStringBegin
  report_units
  set units [dict map {quantity value} [utl::teeStringEnd] {string trimleft $value 1}]
  set statement set_units
  foreach quantity {time capacitance resistance voltage} {
    lappend statement -$quantity [dict get $units $quantity]
  }
  set handle [open $sdc_file w]
  puts $handle "# Units of the libraries that the constraints were written with"
  puts $handle $statement

  # Board loads
  # The writer keeps no comment, so the file states where the design's
  # transition limit is not the one that holds.
  puts $handle "# The design's transition limit below reaches every pin. The outside pins of"
  puts $handle "# the 21 output pads and their ports drive the 10 pF board load in about"
  puts $handle "# 2.5 ns at the slow corner and are held to the pads' delay tables instead."
  puts $handle "# The two monitor pads' pad pins and ports miss it: timed, the analog pad's"
  puts $handle "# pad-to-pad arc gives them 200 ns and 150 ns. That arc is disabled below,"
  puts $handle "# so a timer reading this file does not judge those four pins."
  set body [open $sdc_file.body]
  fcopy $body $handle
  close $body
  close $handle
  file delete $sdc_file.body
}

# ---------------------------------------------------------------- bounded pins
# The SPI and reset pins are bounded by set_max_delay -ignore_clock_latency
# to the first synchronizer stage. The model writer leaves such exceptions
# out and gives these pins setup arcs that subtract the stage's clock
# latency, so the early latency is added back to each row of those tables,
# measured at that row's clock slew.
proc add_bound_latency {lib ports} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  foreach name $ports {
    set latency [dict create]
    foreach path [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 100 \
                    -endpoint_path_count 10] {
      set clock [get_property $path endpoint_clock]
      if {$clock eq ""} {
        continue
      }
      set source [get_full_name [lindex [get_property $clock sources] 0]]
      dict lappend latency $source [get_property $path endpoint_clock_pin]
    }
    set start [string first "    pin(\"$name\") \{" $text]
    set end   [string first "\n    \}\n" $text $start]
    set block [string range $text $start $end]
    set groups [regexp -all -indices -inline {timing\(\) \{\s*related_pin : "(\w+)";\s*timing_type : setup_rising;} $block]
    # Later groups first, so that earlier offsets hold
    set pairs {}
    foreach {group related} $groups {
      set pairs [linsert $pairs 0 [list $group $related]]
    }
    foreach pair $pairs {
      lassign $pair group related
      lassign $group first
      set source [string range $block {*}$related]
      if {![dict exists $latency $source]} {
        continue
      }
      set close [string first "\n      \}" $block $first]
      set body  [string range $block $first $close]
      regexp {constraint\((\w+)\)} $body -> template
      set at    [string first "index_1(\"" $text [string first "lu_table_template($template)" $text]]
      set slews [string range $text [expr {$at + 9}] [expr {[string first "\"" $text [expr {$at + 9}]] - 1}]]
      set shifts {}
      foreach slew [split $slews ,] {
        set_input_transition $slew [get_ports $source]
        set worst 0.0
        foreach pin [dict get $latency $source] {
          set worst [expr {max($worst, [get_property $pin arrival_min_rise])}]
        }
        lappend shifts $worst
      }
      set_input_transition 0 [get_ports $source]
      set fixed ""
      set rest $body
      while {[regexp -indices {values\(([^)]*)\)} $rest whole inner]} {
        set rows {}
        set index 0
        foreach row [regexp -all -inline {"[^"]*"} [string range $rest {*}$inner]] {
          set shift [lindex $shifts $index]
          lappend rows "\"[join [lmap value [split [string trim $row \"] ,] {format %.5f [expr {$value + $shift}]}] ,]\""
          incr index
        }
        append fixed [string range $rest 0 [expr {[lindex $whole 0] - 1}]] "values([join $rows ",\\\n "])"
        set rest [string range $rest [expr {[lindex $whole 1] + 1}] end]
      }
      append fixed $rest
      set block [string replace $block $first $close $fixed]
    }
    set text [string replace $text $start $end $block]
  }
  set handle [open $lib w]
  puts -nonewline $handle $text
  close $handle
}

# ---------------------------------------------------------------- clock-to-output arcs
# The model writer's clock-to-output arcs of the outbound link came out up
# to 13 ps (rise) and 25 ps (fall) later at the slow corner than the same
# session's own timing of the same paths at the same clock slew and load,
# without derates (run 30 record, section 3). Each table point of those
# arcs is therefore timed again here, without derates, with the clock
# port's transition and the output's load at that point: the late groups
# take the latest arrival at the port, and the early groups (those with
# an sdf_cond, as the file's header says) the earliest. Only arcs from a
# clock port to a data output are timed again; the forwarded clock's own
# latency arc keeps the writer's values.
proc arc_table_points {text template} {
  set at [string first "lu_table_template($template) \{" $text]
  set body [string range $text $at [string first "\}" $text $at]]
  set variables {}
  foreach {whole number name} [regexp -all -inline {variable_(\d) : (\w+);} $body] {
    lappend variables $name
  }
  set indexes {}
  foreach {whole number values} [regexp -all -inline {index_(\d)\("([^"]*)"\)} $body] {
    lappend indexes [split $values ,]
  }
  if {$variables ne {input_net_transition total_output_net_capacitance} || [llength $indexes] != 2} {
    return ""
  }
  return $indexes
}

proc clock_to_output_arrival {port clock_port edge side} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $clock_port} {
        lappend clocks $clock
      }
    }
  }
  if {$clocks eq ""} {
    return ""
  }
  # The worst slack need not be the latest arrival where exceptions differ
  # between paths, so every path to the port is read.
  set paths [find_timing_paths -from $clocks -${edge}_to [get_ports $port] -path_delay $side \
               -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    return ""
  }
  set arrivals [lmap path $paths {get_property $path arrival}]
  return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
}

proc retime_clock_arcs {lib clock_ports skip_ports} {
  set handle [open $lib]
  set text [read $handle]
  close $handle

  # First pass: every table to time again, by pin, group and edge
  set tables {}
  set pin_starts [regexp -all -indices -inline {\n    pin\("([^"]+)"\) \{\n\s*direction : output;} $text]
  foreach {whole name} $pin_starts {
    set port [string range $text {*}$name]
    if {$port in $skip_ports} {
      continue
    }
    set start [lindex $whole 0]
    set end   [string first "\n    \}\n" $text $start]
    set from $start
    while {[set group [string first "      timing() \{" $text $from]] >= 0 && $group < $end} {
      set close [string first "\n      \}" $text $group]
      set body  [string range $text $group $close]
      set from  $close
      if {![regexp {related_pin : "(\w+)";\s*timing_type : rising_edge;} $body -> related]
          || $related ni $clock_ports} {
        continue
      }
      set side [expr {[string match "*sdf_cond*" $body] ? "min" : "max"}]
      foreach {table edge} {cell_rise rise cell_fall fall} {
        if {![regexp -indices "${table}\\((\\w+)\\) \\\{\\s*values\\((\[^)\]*)\\)" $body -> template values]} {
          continue
        }
        set points [arc_table_points $text [string range $body {*}$template]]
        if {$points eq ""} {
          error "retime_clock_arcs: $port $table: unexpected template"
        }
        lappend tables [list [expr {$group + [lindex $values 0]}] [expr {$group + [lindex $values 1]}] \
                             $port $related $edge $side {*}$points]
      }
    }
  }

  # Each slew and load pair is set once for every table that holds it
  set pairs [dict create]
  foreach table $tables {
    lassign $table first last port related edge side slews loads
    foreach slew $slews {
      foreach load $loads {
        dict lappend pairs [list $slew $load] [list $port $related $edge $side]
      }
    }
  }
  unset_timing_derate
  set arrivals [dict create]
  dict for {pair requests} $pairs {
    lassign $pair slew load
    foreach clock_port $clock_ports {
      set_input_transition $slew [get_ports $clock_port]
    }
    foreach request [lsort -unique $requests] {
      set_load $load [get_ports [lindex $request 0]]
    }
    foreach request [lsort -unique $requests] {
      set value [clock_to_output_arrival {*}$request]
      if {$value eq ""} {
        error "retime_clock_arcs: no path for $request"
      }
      dict set arrivals [list {*}$pair {*}$request] $value
    }
  }

  # Second pass: new values, later tables first so that earlier offsets hold
  set largest 0.0
  foreach table [lsort -integer -decreasing -index 0 $tables] {
    lassign $table first last port related edge side slews loads
    set rows {}
    foreach slew $slews {
      set row {}
      foreach load $loads {
        lappend row [format %.5f [dict get $arrivals [list $slew $load $port $related $edge $side]]]
      }
      lappend rows "\"[join $row ,]\""
    }
    set old [regexp -all -inline {[-\d.]+} [string range $text $first $last]]
    set new [regexp -all -inline {[-\d.]+} [join $rows ,]]
    foreach a $old b $new {
      set largest [expr {max($largest, abs($a - $b))}]
    }
    set text [string replace $text $first $last [join $rows ",\\\n "]]
  }
  set handle [open $lib w]
  puts -nonewline $handle $text
  close $handle
  puts [format "clock-to-output arcs timed again: %d tables, largest change %.1f ps" \
          [llength $tables] [expr {$largest * 1000}]]
}

# ---------------------------------------------------------------- timing model
# The board's driving cell would be counted into every arc of the model,
# so the model is written from the functional constraints without it.
if {$step eq "model"} {
  rename set_driving_cell ""
  proc set_driving_cell {args} {}
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final_[dict get {slow max typ nom fast min} $corner].spef
  write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
  add_bound_latency $handoff_dir/${design}_$corner.lib {spi_sck spi_cs_n spi_mosi core_rst_n link_rst_n}
  retime_clock_arcs $handoff_dir/${design}_$corner.lib {core_clk link_in_clk} {link_out_clk}
}
