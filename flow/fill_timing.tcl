# ============================================================================
# fill_timing.tcl : final timing with and without metal fill
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
load_scenes final
propagate_clocks

# A test case edits the design in memory before it is judged.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

proc worst_slacks {} {
  set slacks {}
  foreach mode $::modes {
    set_mode $mode
    foreach scene [list ${mode}_slow ${mode}_fast] {
      foreach side {max min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $side -scenes $scene] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        dict set slacks $scene $side $worst
      }
    }
  }
  set_mode func
  return $slacks
}

# ---------------------------------------------------------------- timing
# The same database is extracted three times: with its decap cells taken
# out, as it is, and with the fill of the final GDS on the ground net
# (extract.tcl). Each extraction has files of its own, because other
# checks and the hand-off read the final stage's while this one runs.
set ::env(EXTRACT_WITHOUT_DECAP) 1
read_extracted_parasitics final_no_decap
set no_decap [worst_slacks]
unset ::env(EXTRACT_WITHOUT_DECAP)
read_extracted_parasitics final_unfilled
set without [worst_slacks]
report_transitions without_fill
set ::env(EXTRACT_FILL) $build_dir/fill_shapes.txt
read_extracted_parasitics final_fill
set with [worst_slacks]
set over_with_fill [report_transitions with_fill]

# ---------------------------------------------------------------- results
# Fill may cost no slack that sign-off needs: every slack with fill must
# stay at zero or above. The closure aims are reported beside it.
set failed 0
puts [format "%-16s %-5s %9s %9s %9s %9s" scene check no_decap decap fill fill_cost]
dict for {scene sides} $with {
  dict for {side slack} $sides {
    set before [dict get $without $scene $side]
    puts [format "%-16s %-5s %9.3f %9.3f %9.3f %9.3f" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
      [dict get $no_decap $scene $side] $before $slack [expr {$before - $slack}]]
    if {$slack < 0} {
      incr failed
    }
  }
}
foreach {corner side aim} {slow max 0.10 fast min 0.05} {
  set worst ""
  foreach mode $modes {
    set slack [dict get $with ${mode}_$corner $side]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "aim %s %s with fill at least %.2f ns: worst %.3f ns, %s" $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] $aim $worst [expr {$worst >= $aim ? "met" : "missed"}]]
}
if {$over_with_fill > 0} {
  puts "FAIL fill-timing: $over_with_fill pins over the transition limit with fill"
  incr failed
}
if {$failed > 0} {
  puts "FAIL fill-timing: $failed slacks below zero or transition faults with fill"
  exit 1
}
puts "PASS fill-timing: no slack below zero and no timed pin over the transition limit with fill (the monitor pads' pins are not timed; make check-slew-fill times them)"
