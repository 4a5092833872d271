# ============================================================================
# final.tcl : final database, DEF and netlist, with extracted timing
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
load_scenes route
propagate_clocks

# ---------------------------------------------------------------- outputs
# Extraction drops the router's patches, so everything is written first.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc     $build_dir/final.sdc

# ---------------------------------------------------------------- checks
check_placement -verbose
check_antennas
drt::check_drc -output_file $build_dir/final_drc.rpt

# ---------------------------------------------------------------- timing
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
report_clock_trees final
report_corner_timing final
