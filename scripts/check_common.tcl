# ============================================================================
# check_common.tcl : design loading and result lines of a check
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/views.tcl
read_views
if {$check_liberty} {
  foreach lib $slow_libs {
    read_liberty $lib
  }
}
read_def $::env(CHECK_DEF)

# A test case edits the design in memory before it is judged.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set failed 0

proc result {ok item text} {
  if {$ok} {
    puts [format "PASS %-14s %s" $item $text]
  } else {
    puts [format "FAIL %-14s %s" $item $text]
    incr ::failed
  }
}

proc finish {name} {
  if {$::failed > 0} {
    puts "$name: $::failed failed"
    exit 1
  }
  puts "$name: all passed"
}
