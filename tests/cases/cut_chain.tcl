#!/usr/bin/env tclsh
# ============================================================================
# cut_chain.tcl : placed netlist with one scan chain cut
# ============================================================================

# The scan input of the middle flop of chain 3 is tied low, so that the
# chain no longer passes what its first half shifts.
lassign $argv netlist chains output

set file [open $chains]
set flops {}
while {[gets $file line] >= 0} {
  if {[regexp {^3 \d+ \S+ (\S+)$} $line -> name]} {
    lappend flops [string map {\\ {}} $name]
  }
}
close $file
set victim [lindex $flops [expr {[llength $flops] / 2}]]

set text [read [set file [open $netlist]]]
close $file
set start [string first "\\$victim " $text]
if {$start < 0} {
  set start [string first " $victim (" $text]
}
set pin [string first ".SCD(" $text $start]
set end [string first ")" $text $pin]
if {$start < 0 || $pin < 0 || $end < 0} {
  puts stderr "cut_chain: no scan input found on $victim"
  exit 1
}
set file [open $output w]
puts -nonewline $file [string replace $text $pin $end ".SCD(1'b0)"]
close $file
puts "cut_chain: scan input of $victim tied low"
