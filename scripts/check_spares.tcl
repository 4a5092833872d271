# ============================================================================
# check_spares.tcl : spare-cell groups against their targets
# ============================================================================

set check_liberty 1
source [file dirname [file normalize [info script]]]/check_common.tcl

set block  [ord::get_db_block]
set scale  [expr {double([$block getDbUnitsPerMicron])}]

set reach      150.0
source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl
set share_low  [expr {100 * $spare_share - 0.2}]
set share_high [expr {100 * $spare_share + 0.2}]
set kinds      {sdfrbpq nand2 nor2 inv mux2 buf}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# ---------------------------------------------------------------- groups
# A spare cell is named spare_gN_..., so N names its group.
set registers {}
foreach cell [all_registers -edge_triggered] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

set flops {}
set instances 0
set spare_cells 0
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr instances
  if {[regexp {^spare_g(\d+)_(.*)$} [$inst getName] -> group rest]} {
    dict lappend groups $group $inst
    if {![string match tie* $rest]} {
      incr spare_cells
    }
  } elseif {[dict exists $registers [$inst getName]]} {
    lappend flops $inst
  }
}
result [expr {[dict size $groups] > 0}] spare-groups "[dict size $groups] groups, $spare_cells spare cells"

# On the placed design the share is taken of the count expected in the
# final layout, which the spares were sized for.
set expected $instances
if {[info exists ::env(CHECK_PLACED)]} {
  set expected [expr {round($instances * $spare_growth)}]
}
set share [expr {$expected > 0 ? 100.0 * $spare_cells / $expected : 0.0}]
result [expr {$share >= $share_low && $share <= $share_high}] spare-share \
  [format "%.2f%% of %d instances%s (target %.1f%%, accepted %.1f to %.1f)" \
    $share $expected [expr {$expected != $instances ? " expected from $instances placed" : ""}] \
    [expr {100 * $spare_share}] $share_low $share_high]

# ---------------------------------------------------------------- contents
# After a metal-only change the spares that it wired (CHECK_USED, one
# name a line) are counted as used, and every other spare must still be
# tied.
set used {}
if {[info exists ::env(CHECK_USED)]} {
  set handle [open $::env(CHECK_USED)]
  set used [split [string trim [read $handle]] \n]
  close $handle
}
set used_found {}
set short {}
set open {}
dict for {group members} $groups {
  set names [lmap inst $members {[$inst getMaster] getName}]
  foreach kind $kinds {
    if {[lsearch -glob $names sg13g2_${kind}_*] < 0} {
      lappend short "g$group lacks $kind"
    }
  }

  # Every input is held by a tie cell, but for the flop clock.
  foreach inst $members {
    if {[$inst getName] in $used} {
      lappend used_found [$inst getName]
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set net [$iterm getNet]
      set held 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          set driver [[$other getInst] getMaster]
          if {[$other isOutputSignal] && ([string match sg13g2_tie* [$driver getName]]
              || [$mterm getName] eq "CLK")} {
            set held 1
          }
        }
      }
      if {!$held} {
        lappend open "[$inst getName]/[$mterm getName]"
      }
    }
  }
}
result [expr {[llength $short] == 0}] spare-mix \
  "groups without a flop, NAND2, NOR2, INV, MUX2 or BUF: [llength $short] [lrange $short 0 4]"
result [expr {[llength $open] == 0}] spare-inputs \
  "spare inputs not held by a tie cell or clock: [llength $open] [lrange $open 0 4]"

if {[info exists ::env(CHECK_USED)]} {
  set kinds_used [dict create]
  foreach name $used_found {
    regexp {^spare_g\d+_(.*)_\d+$} $name -> kind
    dict incr kinds_used $kind
  }
  set missing [lmap name $used {expr {$name in $used_found ? [continue] : $name}}]
  result [expr {[llength $missing] == 0 && [llength $used] > 0}] spare-used \
    [format "%d spare cells used (%s), %d left; not found: %s" [llength $used_found] \
      [join [lmap {kind count} $kinds_used {string cat $count " " $kind}] ", "] \
      [expr {$spare_cells - [llength $used_found]}] [expr {[llength $missing] ? $missing : "none"}]]
}

# ---------------------------------------------------------------- distance
set centres {}
dict for {group members} $groups {
  set x 0.0
  set y 0.0
  foreach inst $members {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

set worst 0.0
set worst_flop ""
set far 0
foreach flop $flops {
  lassign [centre $flop] fx fy
  set nearest ""
  foreach point $centres {
    lassign $point gx gy
    set distance [expr {hypot($gx - $fx, $gy - $fy) / $scale}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} {
    set nearest inf
  }
  if {$nearest > $reach} {
    incr far
  }
  if {$worst_flop eq "" || $nearest > $worst} {
    set worst $nearest
    set worst_flop [$flop getName]
  }
}
result [expr {[llength $flops] > 0 && $far == 0}] spare-distance \
  [format "%d flops, %d beyond %.0f um, farthest %.1f um (%s)" [llength $flops] $far $reach $worst $worst_flop]

finish check_spares
