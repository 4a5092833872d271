#!/usr/bin/env tclsh
# ============================================================================
# scan_sim.tcl : scan shift simulation of a placed netlist
# ============================================================================

if {[llength $argv] != 3} {
  puts stderr "usage: scan_sim.tcl NETLIST CHAINS WORK_FOLDER"
  exit 2
}
lassign $argv netlist chains work
set root [file dirname [file dirname [file normalize [info script]]]]
set kit  $env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $work
set work    [file normalize $work]
set netlist [file normalize $netlist]

# ---------------------------------------------------------------- chain lengths
set file [open $chains]
while {[gets $file line] >= 0} {
  if {[regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain position tree name]} {
    set length($chain) $position
  }
}
close $file
set plusargs {}
for {set chain 0} {$chain < 8} {incr chain} {
  if {![info exists length($chain)]} {
    puts stderr "FAIL scan-sim: no chain $chain in $chains"
    exit 1
  }
  lappend plusargs +length$chain=$length($chain)
}

# ---------------------------------------------------------------- cell models
# Logic and pad cells come from their Liberty functions at the slow corner,
# the macros as empty boxes, since no macro pin lies on a chain.
set stdcell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set io_lib      $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set macro_libs  [glob $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x*_c2_bm_bist_slow_1p08V_125C.lib]
exec yosys -q -p "read_liberty -ignore_miss_func $stdcell_lib; read_liberty -ignore_miss_func $io_lib;\
  write_verilog -noattr $work/cells.v" >@ stdout 2>@ stderr
exec yosys -q -p "[join [lmap lib $macro_libs {string cat "read_liberty -lib $lib"}] {; }];\
  write_verilog -noattr -blackboxes $work/macros.v" >@ stdout 2>@ stderr

# Pad ring corners and fillers have no pins and no Liberty view.
set defined {}
foreach model [list $work/cells.v $work/macros.v $root/tb/sg13g2_slgcp_1.sv] {
  set text [read [set file [open $model]]]
  close $file
  lappend defined {*}[regexp -all -inline -line {^module\s+(\w+)} $text]
}
set text [read [set file [open $netlist]]]
close $file
set stubs [open $work/stubs.v w]
foreach {line master} [regexp -all -inline -line {^\s*(sg13g2_\w+|RM_\w+)\s} $text] {
  if {$master ni $defined} {
    puts $stubs "module $master;\nendmodule"
    lappend defined $master
  }
}
close $stubs

# ---------------------------------------------------------------- build and run
cd $work
exec verilator --binary --timescale 1ns/1ps -j 4 --top-module scan_shift_tb -Wno-fatal -Wno-lint \
  -Wno-style -Wno-MULTIDRIVEN -Wno-PINMISSING -o scan_shift_tb \
  $work/cells.v $work/macros.v $work/stubs.v $root/tb/sg13g2_slgcp_1.sv $netlist \
  $root/tb/scan_shift_tb.sv > $work/build.log 2>@1
set status [catch {exec $work/obj_dir/scan_shift_tb {*}$plusargs > $work/run.log 2>@1}]
set log [read [set file [open $work/run.log]]]
close $file
puts -nonewline $log
if {$status != 0 || ![regexp -line {^scan shift passed on 8 chains$} $log]} {
  puts "FAIL scan-sim: shift through the chains of $netlist"
  exit 1
}
puts "PASS scan-sim: 8 chains of [join [lmap chain [lsort [array names length]] {set length($chain)}] {, }] flops"
