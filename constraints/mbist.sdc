# =============================================================================
# mbist.sdc : at-speed memory BIST mode
# =============================================================================

set constraints_dir [file dirname [info script]]
set mode        mbist
set core_period 7.142

source $constraints_dir/clocks.sdc

# Test pins held low
# As in func, test_mode low gives the link flops link_in_clk and scan_en
# low keeps the scan muxes on their functional input.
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

# BIST selected
# mbist_en stays high through the core reset release that starts BIST, so
# it is held here and gets no input delay.
set_case_analysis 1 [get_ports mbist_en]

source $constraints_dir/board.sdc
source $constraints_dir/link_in.sdc
source $constraints_dir/link_out.sdc
source $constraints_dir/misc_ports.sdc
source $constraints_dir/crossings.sdc

source $constraints_dir/limits.sdc
