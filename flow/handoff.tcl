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
  set body [open $sdc_file.body]
  fcopy $body $handle
  close $body
  close $handle
  file delete $sdc_file.body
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
}
