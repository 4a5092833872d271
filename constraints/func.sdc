# =============================================================================
# func.sdc : functional mode
# =============================================================================

set constraints_dir [file dirname [info script]]
set mode        func
set core_period 7.142

source $constraints_dir/clocks.sdc

# Test pins held low
# With test_mode low the test clock mux passes link_in_clk to the link
# flops and blocks core_clk there. scan_en low keeps every scan mux on its
# functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan inputs
# The library checks a scan flop's scan input whatever its enable, so the
# chain paths are taken out while scan_en holds every flop on D. The
# synthesized netlist has no scan flops yet.
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdfrbp*" *]
if {[llength $scan_flops] > 0} {
  set_disable_timing -from CLK -to SCD $scan_flops
}

source $constraints_dir/board.sdc
source $constraints_dir/link_in.sdc
source $constraints_dir/link_out.sdc
source $constraints_dir/misc_ports.sdc
source $constraints_dir/crossings.sdc

source $constraints_dir/limits.sdc
