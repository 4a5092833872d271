# ============================================================================
# edit.tcl : release 2.1 logic change wired onto spare cells
# ============================================================================

# The change is read from the patched sources beside the released ones:
# the length of the BIST done delay, the synchronizer bit that it feeds,
# the chip ID and the SPI pin synchronizer's reset. The gates and nets are found from the registers that
# the change reaches (make eco-cones lists their cones), and each edit
# first checks that a gate still has the cell and pins found there, so
# that the script stops on any other database or patch.

set block [ord::get_db_block]

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 70 "eco: no instance $name"
  }
  return $inst
}

proc eco_expect {inst master pins} {
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 72 "eco: [$inst getName] is [[$inst getMaster] getName], not $master"
  }
  foreach {pin net} $pins {
    set found [[$inst findITerm $pin] getNet]
    if {$found eq "NULL" || [$found getName] ne [$net getName]} {
      utl::error FLW 73 "eco: [$inst getName]/$pin is not on [$net getName]"
    }
  }
  return $inst
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 73 "eco: [$inst getName]/$pin is open"
  }
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 71 "eco: net [$net getName] has no driver"
}

# A pin moves to another net; both nets are routed again.
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend ::eco_nets [$old getName]
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  lappend ::eco_nets [$net getName]
}

proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 71 "eco: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::eco_nets $name
  return $net
}

# A register goes by its RTL name; synthesis added a suffix.
proc eco_register {register} {
  set found {}
  foreach name [list $register [regsub -all {[][]} $register {\\&}]] {
    foreach pattern [list $name "$name\$*"] {
      set inst [$::block findInst $pattern]
      if {$inst ne "NULL"} {
        lappend found $inst
      }
    }
    foreach cell [get_cells -quiet "$name\$*"] {
      lappend found [sta::sta_to_db_inst $cell]
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    utl::error FLW 74 "eco: register $register matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {first second} {
  lassign [eco_centre $first] x1 y1
  lassign [eco_centre $second] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc eco_name {inst pin} {
  return [$inst getName]/$pin
}

# ---------------------------------------------------------------- loads
# Liberty's fanout limit of the kit, which sign-off holds every net to.
set eco_max_fanout 8

proc eco_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc eco_net_distance {net inst} {
  set best ""
  foreach iterm [$net getITerms] {
    set distance [eco_distance [$iterm getInst] $inst]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# The top of a buffer tree is the net above its last buffer.
proc eco_reset_root {net} {
  set driver [eco_driver $net]
  while {[regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
    set net [eco_pin_net $driver A]
    set driver [eco_driver $net]
  }
  return $net
}

proc eco_tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
          && ![string match spare_* [$inst getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# ---------------------------------------------------------------- sources
proc eco_read {path} {
  if {![file exists $path]} {
    utl::error FLW 78 "eco: no source $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

set released_rtl [file dirname $flow_dir]/rtl
set patched_rtl  $::env(ECO_SOURCE)/rtl

proc eco_chip_id {path} {
  if {![regexp {CHIP_ID\s*=\s*32'h([0-9A-Fa-f_]+)\s*;} [eco_read $path] -> value]} {
    utl::error FLW 78 "eco: no CHIP_ID in $path"
  }
  scan [string map {_ {}} $value] %x id
  return $id
}

set old_id [eco_chip_id $released_rtl/reg_bridge.sv]
set new_id [eco_chip_id $patched_rtl/reg_bridge.sv]

# The delay register, its source and the synchronizer bit that it feeds:
# logic [N-1:0] NAME; NAME <= {NAME[N-2:0], SOURCE}; and NAME[N-1] among
# the synchronizer's inputs, numbered from the right by declared widths.
set top_text [eco_read $patched_rtl/esino_iommu.sv]
if {![regexp {(\w+)\s*<=\s*\{\s*(\w+)\s*\[\s*(\d+)\s*:\s*0\s*\]\s*,\s*(\w+)\s*\}\s*;} $top_text \
        -> delay_name again delay_high delay_source] || $again ne $delay_name} {
  utl::error FLW 78 "eco: no delay chain in the patched top level"
}
if {![regexp "logic\\s*\\\[(\\d+):0\\\]\\s*$delay_name\\s*;" $top_text -> delay_msb]} {
  utl::error FLW 78 "eco: no declaration of $delay_name"
}
set delay_length [expr {$delay_msb + 1}]
if {$delay_length != $delay_high + 2} {
  utl::error FLW 78 "eco: $delay_name is $delay_length bits but shifts bits 0 to $delay_high"
}
if {![regexp {u_sync_core_status\s*\((.*?)\);} $top_text -> ports]
    || ![regexp {\.d\s*\(\s*\{([^\}]*)\}\s*\)} $ports -> inputs]} {
  utl::error FLW 78 "eco: no input list of u_sync_core_status"
}

proc eco_width {text name} {
  if {[regexp {\[\s*\d+\s*\]$} $name]} {
    return 1
  }
  if {[regexp "logic\\s*\\\[(\\d+):(\\d+)\\\]\\s*$name\\s*;" $text -> high low]} {
    return [expr {$high - $low + 1}]
  }
  return 1
}

set delay_bit ""
set bit 0
foreach item [lreverse [lmap item [split $inputs ,] {string trim $item}]] {
  if {[regsub -all {\s} $item {}] eq "${delay_name}\[$delay_msb\]"} {
    set delay_bit $bit
  }
  incr bit [eco_width $top_text $item]
}
if {$delay_bit eq ""} {
  utl::error FLW 78 "eco: ${delay_name}\[$delay_msb\] feeds no input of u_sync_core_status"
}
puts [format "eco: patch reads %s, %d core-clock flops from %s into u_sync_core_status bit %d; ID %08Xh to %08Xh" \
  $delay_name $delay_length $delay_source $delay_bit $old_id $new_id]

# ---------------------------------------------------------------- spares
# Spares are taken free of the dont-touch mark; a spare keeps every tie
# and its clock but on the pins that the change wires.
set eco_used {}

proc eco_free_spares {kind} {
  set spares {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match spare_g*_${kind}_* $name] && $name ni $::eco_used} {
      lappend spares $inst
    }
  }
  return $spares
}

proc eco_take {inst} {
  lappend ::eco_used [$inst getName]
  $inst setDoNotTouch 0
}

proc eco_nearest {spares target} {
  set best ""
  foreach inst $spares {
    set distance [eco_distance $inst $target]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 75 "eco: no free spare near [$target getName]"
  }
  return $best
}

# The nearest tie net with a load to spare gives a constant.
proc eco_tie {inst kind pin level} {
  set ties {}
  foreach tie [eco_free_spares $kind] {
    if {[eco_loads [eco_pin_net $tie $pin]] < $::eco_max_fanout} {
      lappend ties $tie
    }
  }
  set tie [eco_nearest $ties $inst]
  set net [eco_pin_net $tie $pin]
  puts [format "eco: %s ties a pin of %s %s, %.1f um away, %d loads before" [$tie getName] [$inst getName] \
    $level [um [eco_distance $tie $inst]] [eco_loads $net]]
  return $net
}

proc eco_tie_low {inst} {
  return [eco_tie $inst tielow L_LO low]
}

proc eco_tie_high {inst} {
  return [eco_tie $inst tiehigh L_HI high]
}

# ---------------------------------------------------------------- BIST done delay
# The first stage's data pin carries the BIST done of the core through
# repair buffers. The delay's flops take the nearest spare flops to that
# stage, in the order that gives the shortest chain from the buffer.
set stage [eco_register u_sync_core_status.g_bit\[$delay_bit\].u_stage_0]
set stage_data [eco_pin_net $stage D]
set done_driver [eco_driver $stage_data]
set done_register $done_driver
while {[regexp {^sg13g2_(buf|inv)_} [[$done_register getMaster] getName]]} {
  if {[string match sg13g2_inv_* [[$done_register getMaster] getName]]} {
    utl::error FLW 76 "eco: [$done_register getName] inverts the BIST done"
  }
  set done_register [eco_driver [eco_pin_net $done_register A]]
}
if {![string match sg13g2_sdf* [[$done_register getMaster] getName]]} {
  utl::error FLW 76 "eco: [eco_name $stage D] is driven from [$done_register getName], not a register"
}
puts "eco: [eco_name $stage D] is on [$stage_data getName], from [$done_register getName] through buffers"

set flops {}
set spares [eco_free_spares sdfrbpq_1]
for {set index 0} {$index < $delay_length} {incr index} {
  set flop [eco_nearest $spares $stage]
  set spares [lsearch -all -inline -not -exact $spares $flop]
  lappend flops $flop
}

proc eco_orders {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set orders {}
  foreach item $items {
    foreach rest [eco_orders [lsearch -all -inline -not -exact $items $item]] {
      lappend orders [concat [list $item] $rest]
    }
  }
  return $orders
}

set best ""
foreach order [eco_orders $flops] {
  set length 0
  set previous $done_driver
  foreach flop [concat $order [list $stage]] {
    incr length [eco_distance $previous $flop]
    set previous $flop
  }
  if {$best eq "" || $length < $best_length} {
    set best $order
    set best_length $length
  }
}

# Every leaf of the core reset tree near the flops drives the fanout
# limit already, so a spare buffer near them takes their reset from the
# nearest net of that tree with a load to spare. The router lays a
# changed net anew, so the net must also lie within the ECO's layers: the
# upper nets of the tree reach TopMetal1, whose mask stays as released.
# The net above the tree is left out, because its driver, the reset test
# multiplexer, is too weak for a long branch.
set reset_buffer [eco_nearest [eco_free_spares buf_1] [lindex $best [expr {[llength $best] / 2}]]]
eco_take $reset_buffer
set reset_source ""
foreach net [lrange [eco_tree_nets [eco_reset_root [eco_pin_net $done_register RESET_B]]] 1 end] {
  if {[eco_loads $net] >= $eco_max_fanout || [eco_net_top_level $net] > [eco_top_level]} {
    continue
  }
  set distance [eco_net_distance $net $reset_buffer]
  if {$reset_source eq "" || $distance < $reset_distance} {
    set reset_source $net
    set reset_distance $distance
  }
}
if {$reset_source eq ""} {
  utl::error FLW 77 "eco: no net of the core reset tree has a load to spare"
}
eco_connect $reset_buffer A $reset_source
set reset [eco_new_net eco_${delay_name}_reset]
[$reset_buffer findITerm X] connect $reset
puts [format "eco: %s drives the resets from %s (%d loads), %.1f um away" [$reset_buffer getName] \
  [$reset_source getName] [eco_loads $reset_source] [um $reset_distance]]

set data $stage_data
set index 0
foreach flop $best {
  eco_take $flop
  set clocks [lmap clock [get_property [get_pins [$flop getName]/CLK] clocks] {get_name $clock}]
  if {$clocks ne "core_clk"} {
    utl::error FLW 77 "eco: [$flop getName] is clocked by '$clocks', not core_clk"
  }
  eco_connect $flop D $data
  eco_connect $flop RESET_B $reset
  set data [eco_new_net "$delay_name\\\[$index\\\]"]
  [$flop findITerm Q] connect $data
  puts [format "eco: %s is %s\[%d\] on %s, %.1f um from %s" [$flop getName] $delay_name $index \
    [[[$flop findITerm CLK] getNet] getName] [um [eco_distance $flop $stage]] [$stage getName]]
  incr index
}
eco_connect $stage D $data

# ---------------------------------------------------------------- ID
# Each bit of the read data is an AOI gate of its terms into an OAI gate
# with the load enable. The select of address 00h is the C1 term of the
# bits that read 1. A bit that turns 0 gets a tie-low net on that pin; a
# bit that turns 1 takes its term through a spare multiplexer, whose
# other input stays on its tie low, so that the select forces it low.
proc eco_id_terms {bit} {
  set register [eco_register u_reg_bridge.result_data\[$bit\]]
  set merge [eco_driver [eco_pin_net $register D]]
  if {![string match sg13g2_o21ai_* [[$merge getMaster] getName]]} {
    utl::error FLW 72 "eco: [$merge getName] before [eco_name $register D] is [[$merge getMaster] getName]"
  }
  set found {}
  foreach pin {A1 A2} {
    if {[regexp {^sg13g2_a2\d+oi_} [[[eco_driver [eco_pin_net $merge $pin]] getMaster] getName]]} {
      lappend found $pin
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 72 "eco: [llength $found] AOI terms into [$merge getName] for ID bit $bit"
  }
  set pin [lindex $found 0]
  list $merge $pin [eco_driver [eco_pin_net $merge $pin]]
}

proc eco_c1_net {gate} {
  set iterm [$gate findITerm C1]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

# Every bit that turns 0 must show the same select; where none does, the
# first bit that reads 1 and has that form gives it.
set select ""
for {set bit 0} {$bit < 32} {incr bit} {
  if {(($old_id >> $bit) & 1) == 0 || (($new_id >> $bit) & 1) == 1} {
    continue
  }
  lassign [eco_id_terms $bit] merge pin gate
  set net [eco_pin_net [eco_expect $gate sg13g2_a221oi_1 {}] C1]
  if {$select eq ""} {
    set select $net
    set select_bit $bit
  } elseif {[$net getName] ne [$select getName]} {
    utl::error FLW 79 "eco: ID bit $bit is selected by [$net getName], bit $select_bit by [$select getName]"
  }
}
for {set bit 0} {$bit < 32 && $select eq ""} {incr bit} {
  if {(($old_id >> $bit) & 1) == 1
      && ![catch {lassign [eco_id_terms $bit] merge pin gate}]
      && [string match sg13g2_a221oi_* [[$gate getMaster] getName]] && [eco_c1_net $gate] ne ""} {
    set select [eco_pin_net $gate C1]
  }
}
if {$select eq ""} {
  utl::error FLW 79 "eco: no ID bit that reads 1 shows the select of address 00h"
}
puts "eco: the select of address 00h is [$select getName]"

set changed 0
for {set bit 0} {$bit < 32} {incr bit} {
  set old [expr {($old_id >> $bit) & 1}]
  set new [expr {($new_id >> $bit) & 1}]
  if {$old == $new} {
    continue
  }
  incr changed
  lassign [eco_id_terms $bit] merge term_pin gate
  set terms [eco_pin_net $merge $term_pin]
  if {$old == 1} {
    eco_expect $gate sg13g2_a221oi_1 [list C1 $select]
    eco_connect $gate C1 [eco_tie_low $gate]
    puts "eco: ID bit $bit reads 0: [eco_name $gate C1] tied low"
  } else {
    if {[eco_c1_net $gate] eq [$select getName]} {
      utl::error FLW 79 "eco: ID bit $bit reads 1 already"
    }
    set mux [eco_nearest [eco_free_spares mux2_1] $merge]
    eco_take $mux
    set tie [[$mux findITerm A1] getNet]
    if {$tie eq "NULL" || ![string match sg13g2_tielo [[[eco_driver $tie] getMaster] getName]]} {
      utl::error FLW 72 "eco: [eco_name $mux A1] is not tied low"
    }
    eco_connect $mux A0 $terms
    eco_connect $mux S $select
    set forced [eco_new_net "eco_id_bit$bit"]
    [$mux findITerm X] connect $forced
    eco_connect $merge $term_pin $forced
    puts [format "eco: ID bit %d reads 1: %s forces %s low on %s, %.1f um away" $bit [$mux getName] \
      [eco_name $merge $term_pin] [$select getName] [um [eco_distance $mux $merge]]]
  }
}
if {$changed == 0} {
  utl::error FLW 79 "eco: the ID does not change"
}

# ---------------------------------------------------------------- SPI pin chains
# The patched target ties the reset of its pin synchronizer high. Each
# stage must still be a scan flop on the link reset tree, and its reset
# pin moves to the nearest spare tie-high net.
set spi_text [eco_read $patched_rtl/spi_target.sv]
if {![regexp {WIDTH\s*\(\s*(\d+)\s*\)\s*\)\s*u_sync_spi_pins\s*\((.*?)\);} $spi_text -> spi_width ports]} {
  utl::error FLW 78 "eco: no u_sync_spi_pins in the patched SPI target"
}
if {![regexp {\.rst_n\s*\(\s*1'b1\s*\)} $ports]} {
  utl::error FLW 78 "eco: the patched u_sync_spi_pins keeps a reset"
}
set spi_resets {}
for {set bit 0} {$bit < $spi_width} {incr bit} {
  foreach stage {0 1} {
    set flop [eco_register u_spi_target.u_sync_spi_pins.g_bit\[$bit\].u_stage_$stage]
    if {![string match sg13g2_sdfrbpq_* [[$flop getMaster] getName]]} {
      utl::error FLW 72 "eco: [$flop getName] is [[$flop getMaster] getName], not a scan flop with reset"
    }
    set reset [eco_pin_net $flop RESET_B]
    if {![regexp {^sg13g2_(buf|inv)_} [[[eco_driver $reset] getMaster] getName]]} {
      utl::error FLW 73 "eco: [eco_name $flop RESET_B] is on [$reset getName], not on the reset tree"
    }
    lappend spi_resets [$reset getName]
    eco_connect $flop RESET_B [eco_tie_high $flop]
    puts "eco: [eco_name $flop RESET_B] leaves [$reset getName] for a tie high"
  }
}
puts "eco: [expr {2 * $spi_width}] SPI pin synchronizer stages leave [llength [lsort -unique $spi_resets]] reset nets"

set eco_nets [lsort -unique $eco_nets]
puts "eco: [llength $eco_used] spare cells used, [llength $eco_nets] nets to route"
