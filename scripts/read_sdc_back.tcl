# ============================================================================
# read_sdc_back.tcl : hand-off constraints read by the timer
# ============================================================================

# The hand-off netlist with the slow libraries; a mode's file must read
# without a warning, its units statement included.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/views.tcl
read_views
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN)

set failed 0
set sdc $::env(CHECK_SDC)
utl::teeStringBegin
read_sdc $sdc
set text [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^.*(WARNING|ERROR).*$} $text]
set clocks [llength [all_clocks]]
if {[llength $warnings] > 0 || $clocks == 0} {
  puts "FAIL read-back [file tail $sdc]: $clocks clocks, [join $warnings {; }]"
  incr failed
} else {
  puts "PASS read-back [file tail $sdc]: $clocks clocks, no warning"
}

# The same file read in other units must warn through its units statement.
set_cmd_units -capacitance fF
utl::teeStringBegin
read_sdc $sdc
set text [utl::teeStringEnd]
if {[regexp -line {^.*WARNING.*capacitance.*$} $text line]} {
  puts "PASS read-back in fF warns: [string trim $line]"
} else {
  puts "FAIL read-back in fF gives no warning on the units"
  incr failed
}

if {$failed > 0} {
  exit 1
}
