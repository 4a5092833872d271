# ============================================================================
# bad_floorplan.tcl : a floorplan that breaks its own targets
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# macro flipped
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    break
  }
}

# cell in the keep-out
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$core xMax] - 20000}] [expr {[$core yMax] - 20000}]
    break
  }
}

# second fence moved next to the first
set regions [lmap region [$block getRegions] {
  expr {[string match group_table_* [$region getName]] ? $region : [continue]}
}]
set first  [lindex [[lindex $regions 0] getBoundaries] 0]
set second [lindex [[lindex $regions 1] getBoundaries] 0]
set x1     [$second xMin]
set x2     [$second xMax]
set height [expr {[$second yMax] - [$second yMin]}]
set y1     [expr {[$first yMax] + 5000}]
odb::dbBox_destroy $second
odb::dbBox_create [lindex $regions 1] $x1 $y1 $x2 [expr {$y1 + $height}]

# scan chain cut
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCD] disconnect
    break
  }
}
