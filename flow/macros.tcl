# ============================================================================
# macros.tcl : macro columns, read-register regions, fences, keep-out
# ============================================================================

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set core_l [um [$core xMin]]
set core_b [um [$core yMin]]
set core_r [um [$core xMax]]
set core_t [um [$core yMax]]

proc find_instances {patterns {macros_only 0}} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {$macros_only && ![[$inst getMaster] isBlock]} {
        continue
      }
      if {[string match $pattern [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

proc snap {value step origin} {
  expr {$origin + $step * floor(($value - $origin) / $step + 1e-9)}
}

# ---------------------------------------------------------------- columns
# Every macro stands R0 with its pins on the bottom edge, above a channel of
# its own that holds its read registers and the buses to the centre. The
# PVC data macros fill the west edge, the IOTLB ways and the tag macro the
# east edge under the keep-out.
proc place_column {names x_edge bottom top} {
  set count [llength $names]
  if {$count == 0} {
    utl::error FLW 20 "no macros for the column at x = $x_edge"
  }
  set pitch [expr {($top - $bottom) / $count}]
  set index 0
  foreach name $names {
    set inst   [[ord::get_db_block] findInst $name]
    set width  [um [[$inst getMaster] getWidth]]
    set height [um [[$inst getMaster] getHeight]]
    set x      [expr {$x_edge < 0 ? -$x_edge - $width : $x_edge}]
    set x      [snap $x $::site_w $::core_l]
    set y      [snap [expr {$bottom + ($index + 1) * $pitch - $height}] $::site_h $::core_b]
    set channel [expr {$y - ($bottom + $index * $pitch)}]
    if {$channel < $::macro_channel} {
      utl::error FLW 21 "$name leaves a channel of $channel um under its pins"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $::macro_orientation -exact
    $inst setPlacementStatus FIRM
    lappend ::macro_channels [list $name $x [expr {$y - $channel}] [expr {$x + $width}] $y]
    incr index
  }
}

set macro_channels {}
set west_macros [find_instances $macro_west 1]
set east_macros [find_instances $macro_east 1]
place_column $west_macros $core_l $core_b $core_t
place_column $east_macros [expr {-$core_r}] $core_b [expr {$core_t - $fp_keepout_size}]

set all_macros [find_instances {*} 1]
if {[llength $all_macros] != [llength $west_macros] + [llength $east_macros]} {
  utl::error FLW 22 "macros left unplaced: [llength $all_macros] in the netlist"
}

# ---------------------------------------------------------------- halos
cut_rows -halo_width_x 2.0 -halo_width_y 4.0
foreach name $all_macros {
  set box [[$block findInst $name] getBBox]
  create_blockage -region [list \
    [expr {max($core_l, [um [$box xMin]] - $macro_halo)}] \
    [expr {[um [$box yMin]] - $macro_halo}] \
    [expr {min($core_r, [um [$box xMax]] + $macro_halo)}] \
    [expr {min($core_t, [um [$box yMax]] + $macro_halo)}]]
}

# ---------------------------------------------------------------- read gates
# The logic gates that a net drives on the way to the wrapper's read
# registers, within the given depth of gates.
proc read_gates {net wrapper depth} {
  set found {}
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || ![string match CORE* [$master getType]]} {
      continue
    }
    set reaches 0
    set below {}
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      foreach load [[$out getNet] getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && [[$load_inst getMaster] isSequential]
            && [string match "$wrapper.rdata*" [$load_inst getName]]} {
          set reaches 1
        }
      }
      if {$depth > 1} {
        lappend below {*}[read_gates [$out getNet] $wrapper [expr {$depth - 1}]]
      }
    }
    if {$reaches || [llength $below] > 0} {
      lappend found $inst {*}$below
    }
  }
  lsort -unique $found
}

# ---------------------------------------------------------------- read registers
# The registers behind each macro's read data are held to a strip at its pin
# edge: the macro's clock-to-output leaves little of the cycle for wire.
foreach channel $macro_channels {
  lassign $channel name x1 y1 x2 y2
  set wrapper [regsub {\.g_w[0-9]+\.u_macro$} $name {}]
  set region  [odb::dbRegion_create $block "read_[regsub -all {[^A-Za-z0-9]} $wrapper _]"]
  odb::dbBox_create $region [dbu $x1] [dbu [expr {$y2 - $macro_halo - $macro_read_depth}]] \
    [dbu $x2] [dbu [expr {$y2 - $macro_halo}]]
  $region setRegionType INCLUSIVE
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match "$wrapper.rdata*" [$inst getName]]} {
      $region addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 23 "no read registers found for $name"
  }

  # The gates between the macro's read data and those registers join the
  # strip too: left free on the compact die, the placer drew the load
  # mux of one register 130 um up into the next channel, and the read
  # took two load buffers and 0.56 ns more than in release 1.2 (run 34).
  set macro [$block findInst $name]
  set gates 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach first [read_gates $net $wrapper 2] {
      if {[$first getRegion] eq "NULL"} {
        $region addInst $first
        incr gates
      }
    }
  }
  puts "read strip of $wrapper: $count registers and $gates gates"
}

# ---------------------------------------------------------------- fences
# The three copies of the group table are fenced apart in the centre, so
# that one upset or defect never reaches two copies.
set fence_insts {}
foreach pattern $fence_copies {
  set insts [lmap name [find_instances [list $pattern]] {$block findInst $name}]
  if {[llength $insts] == 0} {
    utl::error FLW 24 "no cells match the group-table copy $pattern"
  }
  lappend fence_insts $insts
}

set fence_area 0.0
foreach insts $fence_insts {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set fence_area [expr {max($fence_area, $area)}]
}
set fence_w [snap [expr {sqrt($fence_area / $fence_density * 2.0)}] $site_w 0]
set fence_h [expr {$site_h * ceil($fence_area / $fence_density / $fence_w / $site_h)}]
set fence_x [snap [expr {($core_l + $core_r - $fence_w) / 2}] $site_w $core_l]
set fence_y [snap [expr {($core_b + $core_t) / 2 - 1.5 * $fence_h - $fence_spacing}] $site_h $core_b]

set index 0
foreach insts $fence_insts {
  set region [odb::dbRegion_create $block "group_table_$index"]
  set y [expr {$fence_y + $index * ($fence_h + $site_h * ceil($fence_spacing / $site_h))}]
  odb::dbBox_create $region [dbu $fence_x] [dbu $y] [dbu [expr {$fence_x + $fence_w}]] \
    [dbu [expr {$y + $fence_h}]]
  $region setRegionType EXCLUSIVE
  foreach inst $insts {
    $region addInst $inst
  }
  puts [format "fence group_table_%d: %d cells in %.1f x %.1f um" $index [llength $insts] $fence_w $fence_h]
  incr index
}

# ---------------------------------------------------------------- keep-out
# The monitor goes into the north-east corner later: no cell and no wire
# of this design may enter it.
set keepout [list [expr {$core_r - $fp_keepout_size}] [expr {$core_t - $fp_keepout_size}] $core_r $core_t]
create_blockage -region $keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}[lmap value $keepout {dbu $value}]
  }
}
