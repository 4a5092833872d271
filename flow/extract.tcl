# ============================================================================
# extract.tcl : parasitics of a routed DEF at each RC corner
# ============================================================================

source [file dirname [info script]]/views.tcl

# Extraction runs here, in the open tool, with the rules and the
# resistance of every cut that sign-off uses. The router's own extraction
# gave a quarter of that resistance and timed setup 26 ps and hold 28 ps
# apart from sign-off on the routed database of run 08.
read_views
read_def $::env(EXTRACT_DEF)

# ---------------------------------------------------------------- decap
# For a timing run before decap the decap cells are taken out first.
if {[info exists ::env(EXTRACT_WITHOUT_DECAP)]} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "decap: $removed cells taken out"
}

# ---------------------------------------------------------------- metal fill
# Fill lies in the GDS alone. For a timing run with fill its rectangles
# join the ground net as special wires: grounded fill takes more
# capacitance than the floating fill on silicon, so the result bounds its
# cost from above.
if {[info exists ::env(EXTRACT_FILL)]} {
  set block  [ord::get_db_block]
  set tech   [ord::get_db_tech]
  set ground [$block findNet VSS]
  set wire   [odb::dbSWire_create $ground ROUTED]
  set source [open $::env(EXTRACT_FILL)]
  set pieces 0
  while {[gets $source line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {![info exists layers($name)]} {
      set layers($name) [$tech findLayer $name]
    }
    odb::dbSBox_create $wire $layers($name) $x1 $y1 $x2 $y2 FILLWIRE
    incr pieces
  }
  close $source
  puts "metal fill: $pieces rectangles on VSS"
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set nominal $::env(EXTRACT_SPEF)_nom.spef
write_spef $nominal

# The maximum and minimum RC corners scale capacitance alone, as sign-off
# does, through the SPEF's capacitance unit.
set source [open $nominal]
set text   [read $source]
close $source
foreach {corner factor} {max 1.12 min 0.88} {
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled] != 1} {
    error "no capacitance unit of 1 PF in $nominal"
  }
  set target [open $::env(EXTRACT_SPEF)_$corner.spef w]
  puts -nonewline $target $scaled
  close $target
}
