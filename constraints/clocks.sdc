# =============================================================================
# clocks.sdc : core, link and forwarded clocks
# =============================================================================

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.20 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# Link clock
# The link flops take link_in_clk through the test clock mux. In scan shift
# that mux selects core_clk, so link_clk is not created there.
if {$mode ne "scan_shift"} {
  create_clock -name link_clk -period 10.0 [get_ports link_in_clk]
  set_clock_uncertainty -setup 0.30 [get_clocks link_clk]
  set_clock_uncertainty -hold  0.05 [get_clocks link_clk]
}

# Forwarded clock
# The muxed link clock leaves on link_out_clk. A generated clock on that
# port lets outbound data be timed against the clock as it arrives there.
if {$mode ne "scan_shift"} {
  create_generated_clock -name link_out_clk -source [get_ports link_in_clk] \
    -master_clock link_clk -divide_by 1 [get_ports link_out_clk]
  set_clock_uncertainty -setup 0.30 [get_clocks link_out_clk]
} else {
  create_generated_clock -name link_out_clk -source [get_ports core_clk] \
    -master_clock core_clk -divide_by 1 [get_ports link_out_clk]
  set_clock_uncertainty -setup 0.20 [get_clocks link_out_clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks link_out_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The kit gives the monitor pads a typical view only, so they take 10%.
set analog_pads [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -early 0.90 -cell_delay $analog_pads
set_timing_derate -late  1.10 -cell_delay $analog_pads
