# ============================================================================
# bad_slew.tcl : one scan-enable buffer driving many enable pins
# ============================================================================

set block [ord::get_db_block]

# buffered enable nets
set enable_nets [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      dict set enable_nets [$net getName] $net
    }
  }
}

# enables of twenty more buffers moved onto the first
set names  [lsort -dictionary [dict keys $enable_nets]]
set target [dict get $enable_nets [lindex $names 0]]
set moved  0
foreach name [lrange $names 1 20] {
  foreach iterm [[dict get $enable_nets $name] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCE"} {
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
  }
}
puts "bad_slew: $moved enable pins moved onto [$target getName]"
