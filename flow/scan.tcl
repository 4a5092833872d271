# ============================================================================
# scan.tcl : scan flop swap and chain stitching
# ============================================================================

set scan_chain_count 8
set scan_curve_order 10
set scan_twins {
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}

# ---------------------------------------------------------------- queries
proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 40 "scan: no instance $inst_name"
  }
  return [[$inst findITerm $pin] getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc location_of {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flops take the same shift select as the clock gates and the output
# muxes, so that test_mode low alone keeps them functional.
proc shift_select_net {} {
  set net [pin_net u_scan_out_mux_0.u_cell S]
  set driver [[driver_of $net] getInst]
  while {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [[driver_of $net] getInst]
  }
  return $net
}

# A clock net is followed up through buffers and clock gates to the root of
# its tree in scan shift, the core clock pad or the test clock mux.
proc clock_tree_of {inst roots} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach {tree root} $roots {
      if {$net eq $root} {
        return $tree
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 41 "scan: clock of [$inst getName] reaches neither clock root"
}

# ---------------------------------------------------------------- swap
# Every flop becomes its scan twin under the same name, so that equivalence
# and the fences still find it. Until stitching, each scan input takes the
# flop's own output and each enable the shift select, so that every pin is
# driven and timed and the scan inputs pull no cells together in placement.
proc swap_scan_flops {} {
  set block  [ord::get_db_block]
  set select [shift_select_net]
  foreach {plain scan} $::scan_twins {
    set twin($plain) [[ord::get_db] findMaster $scan]
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists twin($master)]} {
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin($master) $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "${name}_scan"]
    }
    [$inst findITerm SCD] connect [$output getNet]
    [$inst findITerm SCE] connect $select
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
}

# ---------------------------------------------------------------- stitch
# Flops are ordered along a Hilbert curve over the core. Neighbours on the
# curve are neighbours on the die, also for a sparse set such as the link
# flops, where a serpentine over strips jumps across the die in every strip.
proc curve_index {x y} {
  set last [expr {(1 << $::scan_curve_order) - 1}]
  set index 0
  for {set size [expr {1 << ($::scan_curve_order - 1)}]} {$size > 0} {set size [expr {$size >> 1}]} {
    set rx [expr {($x & $size) > 0}]
    set ry [expr {($y & $size) > 0}]
    incr index [expr {$size * $size * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$last - $x}]
        set y [expr {$last - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc stitch_scan_chains {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set left   [um [$core xMin]]
  set bottom [um [$core yMin]]
  set step   [expr {max([um [$core dx]], [um [$core dy]]) / (1 << $::scan_curve_order)}]
  set roots  [list core [pin_net u_pad_w_core_clk.u_cell p2c] link [pin_net u_link_clock_mux.u_cell X]]

  # Both stages of a synchronizer go into the chain as one unit, first
  # stage ahead, so that a chain never ends on a first stage and the first
  # stage's output reaches no cell but its own second stage.
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set name [$inst getName]
    if {[string match *.u_stage_1 $name]} {
      continue
    }
    set unit [list $inst]
    if {[string match *.u_stage_0 $name]} {
      set second [$block findInst [regsub {u_stage_0$} $name u_stage_1]]
      if {$second ne "NULL"} {
        lappend unit $second
      }
    }
    lassign [location_of $inst] x y
    set key [curve_index [expr {int(($x - $left) / $step)}] [expr {int(($y - $bottom) / $step)}]]
    lappend units([clock_tree_of $inst $roots]) [list $key $unit]
  }

  # The link tree's flops go ahead of the core tree's, so that one chain
  # alone passes between the two trees. No lockup latch is placed there:
  # in scan shift both trees reach their flops within about 0.1 ns of each
  # other, well inside the hold margin of that one link.
  set order {}
  foreach tree {link core} {
    foreach entry [lsort -integer -index 0 $units($tree)] {
      lappend order [list $tree [lindex $entry 1]]
    }
  }

  # balanced cut
  set total  [llength $flops]
  set chains {}
  set chain  {}
  set count  0
  foreach entry $order {
    lassign $entry tree unit
    foreach inst $unit {
      lappend chain [list $tree $inst]
      incr count
    }
    set limit [expr {round($total * ([llength $chains] + 1) / double($::scan_chain_count))}]
    if {$count >= $limit && [llength $chains] < $::scan_chain_count - 1} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain

  # Chain i runs from link_in_data[i] to the output mux of link_out_data[i].
  set file [open $::build_dir/scan_chains.txt w]
  puts $file "# chain position tree instance"
  set index 0
  foreach chain $chains {
    set previous [pin_net u_pad_n_link_in_data_$index.u_cell p2c]
    set position 0
    foreach link $chain {
      lassign $link tree inst
      set input [$inst findITerm SCD]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm Q] getNet]
      incr position
      puts $file "$index $position $tree [$inst getName]"
    }
    if {[string match *.u_stage_0 [$inst getName]]} {
      utl::error FLW 42 "scan: chain $index ends on the synchronizer stage [$inst getName]"
    }
    set mux_input [[$block findInst u_scan_out_mux_$index.u_cell] findITerm A1]
    $mux_input disconnect
    $mux_input connect $previous
    puts [format "scan: chain %d of %d flops, %s" $index [llength $chain] \
      [join [lsort -unique [lmap link $chain {lindex $link 0}]] " and "]]
    incr index
  }
  close $file

  build_enable_tree [shift_select_net] [lmap inst $flops {$inst findITerm SCE}]
}

# ---------------------------------------------------------------- enable tree
# Sinks are split along the wider side of their spread into groups of at
# most eight, the library's fanout limit, and each group gets a buffer at
# its centre. The buffers then form the sinks of the next level up.
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {$size * int(ceil([llength $sinks] / double($size) / 2.0))}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
         [split_sinks [lrange $sorted $half end] $size]
}

# Masters go by level, the last serving every level above; with keep set,
# the tree's buffers and nets are kept from the repairs, and a root
# buffer beside the driver drives the top.
proc build_enable_tree {root iterms {prefix scan_enable} {label "scan: enable tree"}
                        {masters {sg13g2_buf_2 sg13g2_buf_4}} {keep 0}} {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm $iterms {
    lappend sinks [concat [location_of [$iterm getInst]] [list $iterm]]
  }

  set level   0
  set buffers 0
  set made    {}
  set made_nets {}
  while {[llength $sinks] > 8} {
    set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set next   {}
    set index  0
    foreach group [split_sinks $sinks 8] {
      set name    "${prefix}_${level}_${index}"
      set net     [odb::dbNet_create $block $name]
      lappend made_nets $net
      set buffer  [odb::dbInst_create $block $master "${name}_buffer"]
      set x       0.0
      set y       0.0
      set regions {}
      foreach sink $group {
        lassign $sink sink_x sink_y iterm
        $iterm disconnect
        $iterm connect $net
        set x [expr {$x + $sink_x / [llength $group]}]
        set y [expr {$y + $sink_y / [llength $group]}]
        lappend regions [[$iterm getInst] getRegion]
      }
      $buffer setLocation [dbu $x] [dbu $y]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      lappend made $buffer

      # A buffer whose sinks all lie in one fence joins that fence.
      set regions [lsort -unique $regions]
      if {[llength $regions] == 1 && $regions ne "NULL"} {
        $regions addInst $buffer
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr buffers
    }
    set sinks $next
    incr level
  }
  if {$keep} {
    set driver ""
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 31 "$label: no driver on [$root getName]"
    }
    set name   "${prefix}_root"
    set net    [odb::dbNet_create $block $name]
    lappend made_nets $net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters end]] "${name}_buffer"]
    lassign [location_of $driver] x y
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    lappend made $buffer
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $root
    set root $net
    incr buffers
  }
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $root
  }
  if {$keep} {
    foreach buffer $made {
      $buffer setDoNotTouch 1
    }
    foreach net $made_nets {
      $net setDoNotTouch 1
    }
  }
  puts "$label of $buffers buffers in $level levels"
}

# ---------------------------------------------------------------- reset trees
# Synthesis leaves each reset net with one driver for all its flops, and
# the repair then buffers it as a chain: on the compact die the core
# reset reached the IOTLB's registers through 48 buffers in series and
# missed recovery by 0.59 ns at global route (run 33). Every net that
# drives more than reset_tree_min reset pins gets a placed tree of its
# own, built as the scan-enable tree is, before the repair. Left free,
# the repairs removed a sixth of its buffers and strung the rest into
# chains again, 0.003 ns short of recovery after routing (run 35). With
# the buffers kept, the repairs still strung up to 20 repeaters on one
# net of the tree and missed recovery by 0.88 ns at global route (run
# 36), so its buffers are sized by level for the span of their nets and
# both buffers and nets are kept from the repairs.
proc build_reset_trees {} {
  set block [ord::get_db_block]
  set index 0
  set nets {}
  foreach net [$block getNets] {
    lappend nets $net
  }
  foreach net $nets {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    # A net driven by a tie cell is a constant, such as the one that
    # holds the reset pins of the flops without a reset: it needs no tree
    # (in runs 34 to 39 it took 696 buffers), and the flow's tie cells
    # serve it.
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    # Only the reset pins go on the tree; other loads, such as macro
    # inputs that take a diode later, stay on the net.
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        lappend sinks $iterm
      }
    }
    set resets [llength $sinks]
    if {$resets > $::reset_tree_min} {
      build_enable_tree $net $sinks reset_tree_$index "reset: tree of [$net getName] ($resets reset pins)" \
        $::reset_tree_masters 1
      incr index
    }
  }
  if {$index == 0} {
    utl::error FLW 30 "no reset net drives more than $::reset_tree_min reset pins"
  }
}
