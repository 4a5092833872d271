# ============================================================================
# spare_census.tcl : spare cells by kind, spare flops by clock net
# ============================================================================

set check_liberty 1
source [file dirname [file normalize [info script]]]/check_common.tcl
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

# ---------------------------------------------------------------- kinds
set kinds [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g\d+_(.*)_\d+$} [$inst getName] -> kind]} {
    continue
  }
  dict incr kinds $kind
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
result [expr {[dict size $kinds] > 0}] spare-kinds "[dict size $kinds] kinds"
puts [format "%-14s %6s" kind cells]
foreach kind [lsort [dict keys $kinds]] {
  puts [format "%-14s %6d" $kind [dict get $kinds $kind]]
}

# ---------------------------------------------------------------- flops by clock net
# A spare flop must sit on a leaf net of the core clock tree; the clock
# is the one that the timer propagates to its clock pin.
set nets [dict create]
set per_clock [dict create]
set other {}
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  set name [expr {$net eq "NULL" ? "(none)" : [$net getName]}]
  set found [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]]
  if {$found ne "core_clk"} {
    lappend other [$inst getName]
  }
  set clock [expr {[llength $found] ? [join $found ,] : "(none)"}]
  dict incr nets $name
  dict set per_clock $clock $name 1
}
puts [format "%-10s %10s %6s" clock clock_nets flops]
dict for {clock names} $per_clock {
  set count 0
  foreach name [dict keys $names] {
    incr count [dict get $nets $name]
  }
  puts [format "%-10s %10d %6d" $clock [dict size $names] $count]
}
set shares [dict create]
dict for {name count} $nets {
  dict incr shares $count
}
foreach count [lsort -integer [dict keys $shares]] {
  puts [format "  %d spare flops on each of %d clock nets" $count [dict get $shares $count]]
}
if {[info exists ::env(CENSUS_NETS)]} {
  foreach name [lsort -dictionary [dict keys $nets]] {
    puts [format "  %-32s %3d" $name [dict get $nets $name]]
  }
}
result [expr {[llength $flops] > 0 && [llength $other] == 0}] spare-flop-clock \
  "[llength $flops] spare flops on [dict size $nets] clock nets, [llength $other] not on core_clk alone [lrange $other 0 4]"

# ---------------------------------------------------------------- flop inputs
# What holds each input pin of the spare flops: a tie cell or a net that
# some other cell drives.
set holds [dict create]
foreach inst $flops {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set driver open
    if {$net ne "NULL"} {
      set driver other
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set master [[$pin getInst] getMaster]
          set driver [expr {[string match sg13g2_tie* [$master getName]] ? [$master getName]
                            : ([string match clknet_* [$net getName]] ? "clock tree" : "other")}]
        }
      }
    }
    dict incr holds "[[$iterm getMTerm] getName] {$driver}"
  }
}
puts [format "%-8s %-14s %6s" pin held_by flops]
foreach key [lsort [dict keys $holds]] {
  puts [format "%-8s %-14s %6d" [lindex $key 0] [lindex $key 1] [dict get $holds $key]]
}

finish spare_census
