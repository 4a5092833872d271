# ============================================================================
# synth.tcl : chip synthesis at the slow corner
# ============================================================================

set top       $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set sdc       $::env(SDC_FILE)

set_thread_count 8

# ---------------------------------------------------------------- libraries
read_lef -tech $::env(TECH_LEF)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Pads, clock gates, scan flops, delay cells and physical cells are placed
# by hand or by later steps, never inferred.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1
              sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp
              sg13g2_decap_* sg13g2_fill_* sg13g2_ebufn_* sg13g2_einvn_*}

# ---------------------------------------------------------------- design
# Registers keep their RTL names and polarity, and equal copies stay apart,
# so that the sign-off RTL check can pair them and the three group-table
# copies survive.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir [file dirname $sdc] $sdc

# ---------------------------------------------------------------- build
file delete -force $build_dir/synth_stages
synthesize -stages $build_dir/synth_stages
write_netlist $build_dir/synth.v

report_cell_usage > $build_dir/synth_cells.txt
report_checks -path_count 20 > $build_dir/synth_timing.txt
report_results
