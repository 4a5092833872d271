# ============================================================================
# handoff_rc.tcl : parasitics at the maximum and minimum RC corners
# ============================================================================

source [file dirname [info script]]/setup.tcl

# The router's extraction has no command to scale its result, so this
# step reads the final DEF in the open tool, which has one. The factors
# are those that sign-off applies to the kit's nominal rules.
set rc     $::env(HANDOFF_RC)
set factor [dict get {max 1.12 min 0.88} $rc]

read_views
read_def $build_dir/final.def
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
write_spef $build_dir/handoff/${design}_$rc.spef
