# ============================================================================
# edit.tcl : release 1.1 logic change wired onto spare cells
# ============================================================================

# The gates and nets named here are those of the release 1.0 database that
# the cones of the changed registers pass through (make eco-cones lists
# them). Each edit first checks that a gate still has the cell and inputs
# found there, so that the script stops on any other database.

set block [ord::get_db_block]

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 70 "eco: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 71 "eco: no net $name"
  }
  return $net
}

proc eco_expect {name master pins} {
  set inst [eco_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 72 "eco: $name is [[$inst getMaster] getName], not $master"
  }
  foreach {pin net} $pins {
    set found [[$inst findITerm $pin] getNet]
    if {$found eq "NULL" || [$found getName] ne $net} {
      utl::error FLW 73 "eco: $name/$pin is not on $net"
    }
  }
  return $inst
}

# A pin moves to another net; both nets are routed again.
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::eco_nets [$net getName]
}

# A register goes by its RTL name; synthesis added a suffix.
proc eco_register_pin {register pin} {
  set pins [get_pins -quiet "$register\$*/$pin"]
  if {[llength $pins] != 1} {
    utl::error FLW 74 "eco: $register/$pin matches [llength $pins] pins"
  }
  return [sta::sta_to_db_pin $pins]
}

proc eco_new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::eco_nets $name
  return $net
}

proc eco_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc eco_pin_names {iterms} {
  join [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] {, }
}

# ---------------------------------------------------------------- spares
# The nearest free spare gate of a kind to the pins that it will join is
# taken, freed from its ties and from the dont-touch mark.
set eco_used {}

proc eco_spare {kind iterms} {
  lassign [eco_centre $iterms] x y
  set best ""
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_g*_${kind}_* $name] || $name in $::eco_used} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 75 "eco: no free spare $kind"
  }
  lappend ::eco_used [$best getName]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ::eco_nets [[$iterm getNet] getName]
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
  }
  puts [format "eco: %s for %s, %.1f um away" [$best getName] [eco_pin_names $iterms] \
    [um [expr {round($best_distance)}]]]
  return $best
}

# The nearest spare tie-low net gives a constant 0.
proc eco_tie_low {iterm} {
  lassign [eco_centre [list $iterm]] x y
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match spare_g*_tielow_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set net [[$best findITerm L_LO] getNet]
  $net setDoNotTouch 0
  puts [format "eco: %s ties %s low, %.1f um away" [$best getName] [eco_pin_names [list $iterm]] \
    [um [expr {round($best_distance)}]]]
  return $net
}

# A multiplexer ahead of a register's data pin loads it from the source
# register while the select is high.
proc eco_load {register source select} {
  set data [eco_register_pin $register D]
  set next [$data getNet]
  set mux [eco_spare mux2_1 [list $data]]
  eco_connect $mux A0 $next
  eco_connect $mux A1 [[eco_register_pin $source Q] getNet]
  eco_connect $mux S $select
  $data disconnect
  set loaded [eco_new_net eco_[string trim [regsub -all {[^A-Za-z0-9]+} $register _] _]]
  $data connect $loaded
  [$mux findITerm X] connect $loaded
}

# A NOR gate of two nets drives a new one.
proc eco_nor {name a b near} {
  set gate [eco_spare nor2_1 $near]
  eco_connect $gate A $a
  eco_connect $gate B $b
  set net [eco_new_net $name]
  [$gate findITerm Y] connect $net
  return $net
}

# ---------------------------------------------------------------- common signals
# The core's register access and its write flag.
set access    [[eco_register_pin u_core.u_regs.reg_ack D] getNet]
set write_pin [eco_register_pin u_reg_bridge.u_request_queue.head\[39\] Q]
set write     [$write_pin getNet]

# ---------------------------------------------------------------- ECC_COUNT
# The clear of both fields was a write to 03h. The gate that forms it now
# takes the access alone, so a read clears too, and a read loads the low
# bits with the words counted at that edge.
set gate [eco_expect _47707_ sg13g2_nand2_1 {A _20011_ B _03475_}]
eco_connect $gate B $access
set ecc_read [eco_nor eco_ecc_read [eco_net _20012_] $write [list [$gate findITerm Y] $write_pin]]

foreach {register source} {
  u_core.u_regs.corrected_count\[0\] u_core.u_lookup.corrected_words\[0\]
  u_core.u_regs.corrected_count\[1\] u_core.u_lookup.corrected_words\[1\]
  u_core.u_regs.failed_count\[0\]    u_core.u_lookup.failed_words\[0\]
  u_core.u_regs.failed_count\[1\]    u_core.u_lookup.failed_words\[1\]
} {
  eco_load $register $source $ecc_read
}

# ---------------------------------------------------------------- UPSET_COUNT
# The clear of a write to 04h comes from a decode that includes the write
# flag. That input now takes the address bit beside it, which leaves the
# access alone, and a read loads bit 0 with the upset of that edge.
set gate [eco_expect _32942_ sg13g2_nand2_1 {A _03478_ B net76079}]
eco_connect $gate B [eco_net _03478_]
set upset_clear_n [eco_expect _48440_ sg13g2_nand4_1 {}]
set upset_read [eco_nor eco_upset_read [eco_net _20745_] $write \
  [list [$upset_clear_n findITerm Y] $write_pin]]
eco_load u_core.u_regs.upset_count\[0\] u_core.u_group_table.upset $upset_read

# ---------------------------------------------------------------- ID
# The select of address 00h moves from bit 0 of the read data to bit 1.
# Bit 1 is an OR of terms that reach its register inverted, so the select
# joins them through an inverter and a NOR gate.
set bit0 [eco_expect _52710_ sg13g2_a221oi_1 {C1 _25014_}]
eco_connect $bit0 C1 [eco_tie_low [$bit0 findITerm C1]]

set bit1 [eco_expect _52721_ sg13g2_o21ai_1 {B1 _25025_}]
set inverter [eco_spare inv_1 [list [$bit1 findITerm B1]]]
eco_connect $inverter A [eco_net _25025_]
set terms [eco_new_net eco_id_terms]
[$inverter findITerm Y] connect $terms
set id_terms_n [eco_nor eco_id_bit1 $terms [eco_net _25014_] [list [$bit1 findITerm B1]]]
eco_connect $bit1 B1 $id_terms_n

set eco_nets [lsort -unique $eco_nets]
puts "eco: [llength $eco_used] spare cells used, [llength $eco_nets] nets to route"
