# ============================================================================
# eco_picture.tcl : layout picture of the changed nets alone
# ============================================================================

source [file dirname [info script]]/views.tcl
read_views
read_def $::env(PICTURE_DEF)

# changed nets
set block   [ord::get_db_block]
set changed [dict create]
foreach name [split [string trim [read [open $::env(PICTURE_NETS)]]] "\n"] {
  set net [$block findNet [string trim $name]]
  if {$net eq "NULL"} {
    error "eco_picture: no net $name"
  }
  dict set changed [$net getName] 1
}

# The wires of every other net but the supplies are taken off the copy in memory, so
# the picture shows the changed wires over the cells.
set cleared 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
puts "eco_picture: [dict size $changed] changed nets drawn, $cleared wires left out"

save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
