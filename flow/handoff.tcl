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
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
  write_verilog $handoff_dir/$design.v
  write_verilog -include_pwr_gnd $handoff_dir/${design}_supplies.v

  # Pad order: side, centre along the side from its lower or left end,
  # instance, cell and the net on the bond pad or the supply it carries.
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
                        [$inst getName] [$master getName] $net]
  }
  set handle [open $handoff_dir/${design}_pads.csv w]
  puts $handle "side,position_um,instance,cell,net"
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
  write_sdc $handoff_dir/${design}_$mode.sdc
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
