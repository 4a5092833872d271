# ============================================================================
# pads.tcl : pad ring from the pad instances of the netlist
# ============================================================================

# ---------------------------------------------------------------- rows
# Supplies are joined first, so that the abutted ring pins take the nets
# VDD, VSS, IOVDD and IOVSS.
connect_supplies
# The platform's pad LEF has no corner site, so one is made to the size of
# the corner cell.
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site pad_corner_site -offset $fp_io_offset

# ---------------------------------------------------------------- pads by side
set pads {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match PAD* [$master getType]] && [$master getName] ne $pad_corner
      && [lsearch -exact $pad_fillers [$master getName]] < 0} {
    lappend pads [$inst getName]
  }
}

set placed {}
foreach side {north east south west} {
  set side_pads($side) {}
  foreach pattern $pad_side($side) {
    foreach name [lsort -dictionary $pads] {
      if {[string match $pattern $name] && [lsearch -exact $placed $name] < 0} {
        lappend side_pads($side) $name
        lappend placed $name
      }
    }
  }
}
set missing [lmap name $pads {expr {[lsearch -exact $placed $name] < 0 ? $name : [continue]}}]
if {[llength $missing] > 0} {
  utl::error FLW 10 "pads on no side: $missing"
}

# ---------------------------------------------------------------- placement
# Pads are spread evenly along each side. A supply pad never abuts its
# neighbour, because the kit's supply pads break spacing rules there; the
# gap is filled with I/O fillers.
set die       [[ord::get_db_block] getDieArea]
set die_w     [um [$die dx]]
set die_h     [um [$die dy]]
set row_start [expr {$fp_io_offset + $pad_depth}]

foreach side {north east south west} {
  set count [llength $side_pads($side)]
  if {$count == 0} {
    continue
  }
  set length [expr {($side in {north south} ? $die_w : $die_h) - 2 * $row_start}]
  set pitch  [expr {$length / $count}]
  if {$pitch - 80.0 < $pad_supply_gap} {
    utl::error FLW 11 "$side side holds $count pads, leaving [expr {$pitch - 80.0}] um between them"
  }
  set index 0
  foreach name $side_pads($side) {
    set location [expr {floor($row_start + ($index + 0.5) * $pitch - 40.0)}]
    place_pad -row IO_[string toupper $side] -location $location $name
    incr index
  }
  puts "$side: $count pads at a pitch of [format %.1f $pitch] um"
}

place_corners $pad_corner
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side {*}$pad_fillers
}
connect_by_abutment
remove_io_rows

# ---------------------------------------------------------------- terminals
# Each top-level port sits on the bond pin of its pad.
set pad_pins {}
foreach name $placed {
  set iterm [[[ord::get_db_block] findInst $name] findITerm pad]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend pad_pins [get_pins -of_objects [get_cells $name] -filter "name == pad"]
  }
}
place_io_terminals $pad_pins
