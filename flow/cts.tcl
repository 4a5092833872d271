# ============================================================================
# cts.tcl : clock trees, timing repair and legalization
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
load_scenes place
tighten_transition_limit
set_routing_layers -signal $route_layers -clock $route_clock_layers
run_hook cts

set block [ord::get_db_block]

proc clock_buffer_outputs {clock} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::cts_buffers} {
      continue
    }
    set output [get_pins -quiet [$inst getName]/X]
    if {$output ne "" && [get_clocks -quiet $clock] in [get_property $output clocks]} {
      lappend found $output
    }
  }
  return $found
}

proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

# ---------------------------------------------------------------- trees
# The test clock mux passes core_clk to the link domain only in scan. Its
# scan input is taken off the core net while the trees are built, so that
# core_clk gets a tree of its own sinks and link_clk one from the mux
# output down. The mux must not be copied: a copy keeps the open scan
# input, and 1,268 link registers then had no clock in scan shift.
set mux_scan_pin [$block findITerm $cts_link_mux/$cts_link_mux_scan_pin]
$mux_scan_pin disconnect

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -no_gate_clones \
  -max_sink_slew $cts_max_sink_slew -sink_clustering_max_diameter $cts_cluster_diameter
propagate_clocks
estimate_parasitics -placement

# ---------------------------------------------------------------- scan entry
# In scan shift the link tree hangs below core_clk. The mux's scan input
# is joined to the core tree buffer, near the mux and with a free load,
# whose arrival puts the link sinks level with the core sinks.
set mux_output  [get_property [get_pins $cts_link_mux/X] arrival_max_rise]
set mux_input   [get_property [get_pins $cts_link_mux/$cts_link_mux_link_pin] arrival_max_rise]
set link_depth  [expr {[mean_register_arrival link_clk] - $mux_output}]
set scan_target [expr {[mean_register_arrival core_clk] - $link_depth - ($mux_output - $mux_input)}]

# A long wire to a buffer near the root costs about 0.2 ns a millimetre,
# which the choice counts against its arrival.
set mux_box [[$block findInst $cts_link_mux] getBBox]
set best ""
foreach output [clock_buffer_outputs core_clk] {
  set driver [$block findITerm [get_full_name $output]]
  set net    [$driver getNet]
  if {[llength [$net getITerms]] > $cts_cluster_size} {
    continue
  }
  set box      [[$driver getInst] getBBox]
  set distance [um [expr {abs([$box xMin] - [$mux_box xMin]) + abs([$box yMin] - [$mux_box yMin])}]]
  set arrival  [expr {[get_property $output arrival_max_rise] + 0.2e-3 * $distance}]
  set error    [expr {abs($arrival - $scan_target)}]
  if {$best eq "" || $error < $best_error} {
    set best $net
    set best_error $error
  }
}
$mux_scan_pin connect $best
estimate_parasitics -placement
puts [format "scan clock entry on %s at %.3f ns, for a target of %.3f ns" [$best getName] \
  [get_property [get_pins $cts_link_mux/$cts_link_mux_scan_pin] arrival_max_rise] $scan_target]

# ---------------------------------------------------------------- forwarded clock
# The link_out_clk pad must hang on a leaf of the transmit registers, so
# that clock and data leave the tree together and only the two pad paths
# differ at the pins.
set forward_pin [$block findITerm $cts_forward_pad/c2p]
set pad_box     [[$forward_pin getInst] getBBox]
set nearest ""
foreach inst [$block getInsts] {
  if {![string match $cts_transmit_registers [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set box      [$inst getBBox]
  set distance [expr {abs([$box xMin] - [$pad_box xMin]) + abs([$box yMax] - [$pad_box yMax])}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
# It stays where the tree builder put it if that leaf already clocks a
# transmit register, and otherwise joins the nearest transmit register's
# leaf or, if that is full, the net one buffer above it.
set transmit_leaf [[$nearest findITerm CLK] getNet]
set shared 0
foreach iterm [[$forward_pin getNet] getITerms] {
  if {[string match $cts_transmit_registers [[$iterm getInst] getName]]} {
    set shared 1
  }
}
if {!$shared} {
  set target $transmit_leaf
  if {[llength [$target getITerms]] > $cts_cluster_size} {
    set target [[[[$transmit_leaf getFirstOutput] getInst] findITerm A] getNet]
  }
  if {[llength [$target getITerms]] > $cts_cluster_size} {
    utl::error FLW 31 "no free load for the link_out_clk pad near [$nearest getName]"
  }
  $forward_pin disconnect
  $forward_pin connect $target
}
puts "link_out_clk pad on [[$forward_pin getNet] getName],\
  [$nearest getName] on [$transmit_leaf getName]"

# ---------------------------------------------------------------- small clocks
# A register whose clock net is driven straight from a pad, gate or mux has
# no tree. The tree builder leaves very small clocks so; a buffer mends it.
set mended 0
foreach pin [all_registers -clock_pins] {
  set net    [[$block findITerm [get_full_name $pin]] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] ni $cts_buffers} {
    insert_buffer -net [$net getName] -buffer_cell [lindex $cts_buffers 0] \
      -buffer_name clkbuf_mend -net_name clknet_mend
    incr mended
  }
}
puts "clock nets mended with a buffer: $mended"

# ---------------------------------------------------------------- repair
# Every port delay counts from its clock's pin, so the constraints hold as
# read and need no second reading now that the tree is built.
estimate_parasitics -placement

repair_design_lifted -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

repair_timing -setup -setup_margin $repair_setup_margin
macro_hold_margin $repair_macro_hold
repair_timing -hold -hold_margin $repair_hold_margin
macro_hold_margin ""
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supply_pins

# ---------------------------------------------------------------- results
save_stage cts
report_clock_trees cts
report_corner_timing cts
report_transitions cts
