# ============================================================================
# check_liberty.tcl : port slacks of the timing model or flat design
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/views.tcl

set target $::env(LIBERTY_TARGET)
set corner $::env(LIBERTY_CORNER)
set drive  $::env(LIBERTY_DRIVE)

# ---------------------------------------------------------------- views
# Each corner takes the views that sign-off times it with. The fast
# corner takes the macros' -55 C view, as in sign-off.
set corner_libs [dict create \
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

# The board's driving cell is left out when the session times the
# conditions that the model was written under.
if {!$drive} {
  rename set_driving_cell ""
  proc set_driving_cell {args} {}
}

# The timer reads the calling command's text to name the SDC line, so
# the wrapped commands are called with their arguments spelt out.
proc sdc_call {command arguments} {
  eval [linsert $arguments 0 $command]
}

# Every set_max_delay is kept, so that the bound can later be given again
# with the clock latency counted.
set max_delays {}
set multicycles {}
rename set_max_delay sdc_set_max_delay
proc set_max_delay {args} {
  set args [boundary_exception $args]
  if {$args ne ""} {
    lappend ::max_delays $args
    sdc_call sdc_set_max_delay $args
  }
}
rename set_multicycle_path sdc_set_multicycle_path
proc set_multicycle_path {args} {
  set args [boundary_exception $args]
  if {$args ne ""} {
    lappend ::multicycles $args
    sdc_call sdc_set_multicycle_path $args
  }
}
rename set_false_path sdc_set_false_path
proc set_false_path {args} {
  set args [boundary_exception $args]
  if {$args ne ""} {
    sdc_call sdc_set_false_path $args
  }
}

# At the model's boundary an exception keeps its ports. One that starts
# inside the design is dropped, and one that starts at ports and ends
# inside loses its end, since every path from those ports ends at the
# model's own pins.
proc boundary_exception {arguments} {
  if {$::target ne "model"} {
    return $arguments
  }
  set kept {}
  set from_given 0
  set from_found 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge point]} {
      set objects [lindex $arguments [incr index]]
      if {$point eq "from"} {
        set from_given 1
        set from_found [expr {[llength $objects] > 0}]
      }
      if {[llength $objects] == 0 || $point eq "through"} {
        continue
      }
      lappend kept $word $objects
    } else {
      lappend kept $word
    }
  }
  if {($from_given && !$from_found) || ![regexp -- {-(rise_|fall_)?(from|to)} $kept]} {
    return ""
  }
  return $kept
}

# ---------------------------------------------------------------- design
set libs [dict get $corner_libs $corner]
if {$target in {flat writer}} {
  read_views
  foreach lib $libs {
    read_liberty $lib
  }
  if {$target eq "flat"} {
    read_def $::env(CHECK_DEF)
  } else {
    read_db $::env(CHECK_ODB)
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(LIBERTY_SPEF)
} else {
  read_lef $tech_lef
  read_lef [lindex $cell_lefs 0]
  read_lef $::env(LIBERTY_ABSTRACT)
  foreach lib [lrange $libs 0 1] {
    read_liberty $lib
  }
  set known [lmap library [get_libs *] {get_name $library}]
  read_liberty $::env(LIBERTY_MODEL)
  set cells {}
  foreach library [get_libs *] {
    if {[get_name $library] ni $known} {
      set cells [get_lib_cells [get_name $library]/*]
    }
  }
  if {[llength $cells] != 1} {
    puts "FAIL model: [llength $cells] cells in $::env(LIBERTY_MODEL), one expected"
    exit 1
  }

  # A wrapper whose one instance is the model, with a port for each pin
  set cell      [lindex $cells 0]
  set directions [dict create]
  set widths     [dict create]
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    set direction [dict get {input input output output bidirect inout} [get_property $pin direction]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend widths $bus $bit
      dict set directions $bus $direction
    } elseif {![dict exists $directions $name]} {
      dict set directions $name $direction
    }
  }
  set names   [lsort [dict keys $directions]]
  set wrapper [file rootname $::env(LIBERTY_OUT)]_wrapper.v
  set handle  [open $wrapper w]
  puts $handle "module liberty_wrapper ([join $names {, }]);"
  foreach name $names {
    set range ""
    if {[dict exists $widths $name]} {
      set bits [lsort -integer [dict get $widths $name]]
      set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    puts $handle "  [dict get $directions $name] $range$name;"
  }
  puts $handle "  [get_name $cell] u_model ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design liberty_wrapper

  # The mode's constraints are read whole. Internal pins match nothing
  # here, so only the port-level part takes effect.
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- port slacks
proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [lindex $paths 0]
}

# The latency of the forwarded clock at its port is read from the capture
# side of an outbound check: early for setup, late for hold. A timer that
# does not expand a generated clock's path gives it as network delay.
proc forwarded_latency {side} {
  if {[worst_path -to [get_ports {link_out_data[0]}] -path_delay $side] eq ""} {
    return ""
  }
  sta::redirect_string_begin
  report_checks -to [get_ports {link_out_data[0]}] -path_delay $side -format full_clock_expanded -digits 6
  set text [sta::redirect_string_end]
  set edge [expr {$side eq "max" ? [get_property [get_clocks link_out_clk] period] : 0.0}]
  set capture 0
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} {
      set capture 1
    } elseif {$capture && ([regexp {\s(-?[\d.]+)\s+[\^v] link_out_clk \(out\)} $line -> time]
                           || [regexp {\s(-?[\d.]+)\s+clock network delay} $line -> time])} {
      return [expr {$time - $edge}]
    }
  }
  return ""
}

set output [open $::env(LIBERTY_OUT) w]

# Ports that carry a clock are left to the latency rows.
proc data_ports {ports} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set data {}
  foreach port $ports {
    if {[get_full_name $port] ni $clock_ports} {
      lappend data $port
    }
  }
  return $data
}

# One search for each side finds every port's worst path: inputs by port
# and capturing clock, outputs by port.
proc report_ports {variant} {
  set inputs  [data_ports [all_inputs]]
  set outputs [data_ports [all_outputs]]
  foreach side {max min} {
    set worst [dict create]
    foreach path [find_timing_paths -from $inputs -path_delay $side -group_path_count 100000 \
                    -endpoint_path_count 100] {
      keep_worst worst [get_full_name [get_property $path startpoint]] $path endpoint input
    }
    foreach path [find_timing_paths -to $outputs -path_delay $side -group_path_count 100000 \
                    -endpoint_path_count 1] {
      keep_worst worst [get_full_name [get_property $path endpoint]] $path startpoint output
    }
    dict for {key value} $worst {
      lassign $key port clock
      lassign $value slack other direction
      write_row $variant $port $side $clock $slack $other $direction
    }
  }
  foreach side {max min} {
    set latency [forwarded_latency $side]
    if {$latency ne ""} {
      write_row $variant link_out_clk [dict get {max early min late} $side] link_out_clk $latency - clock
    }
  }
  flush $::output
}

proc keep_worst {name port path end direction} {
  upvar $name worst
  set clock [get_property $path endpoint_clock]
  set key   [list $port [expr {$clock eq "" ? "-" : [get_name $clock]}]]
  set slack [get_property $path slack]
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack [get_full_name [get_property $path $end]] $direction]
  }
}

proc write_row {variant port side clock value other direction} {
  puts $::output [join [list $::target $::corner $::drive $variant $port $side $clock \
    [format %.6f $value] $other $direction] \t]
}

# ---------------------------------------------------------------- variants
# Each variant takes one more effect away, so that the change between two
# variants is that effect's share of a difference between two timings.
report_ports base

set ::sta_crpr_enabled 0
report_ports crpr

foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
report_ports uncertainty

# A two-cycle setup check goes back to one cycle and its hold with it.
foreach arguments $multicycles {
  set index [lsearch -regexp $arguments {^\d+$}]
  if {"-setup" in $arguments} {
    sdc_call sdc_set_multicycle_path [lreplace $arguments $index $index 1]
  } else {
    sdc_call sdc_set_multicycle_path [lreplace $arguments $index $index 0]
  }
}
report_ports multicycle

# Bounds given without clock latency are given again with it, as the
# model's checks hold the latency of the capturing flop's clock.
foreach arguments $max_delays {
  set index [lsearch $arguments -ignore_clock_latency]
  if {$index >= 0} {
    sdc_call sdc_set_max_delay [lreplace $arguments $index $index]
  }
}
report_ports latency

# The board load of the data outputs moves onto a point of the model's
# load index. The forwarded clock keeps its load, since the timer does not
# take a new load at a generated clock's source into its latency.
set_load $::env(LIBERTY_INDEX_LOAD) [data_ports [all_outputs]]
report_ports load

# Without derates last, to show which arcs carry them.
unset_timing_derate
report_ports derate

close $output
