# =============================================================================
# link_out.sdc : outbound link beats against link_out_clk
# =============================================================================

# Outbound beats
# Data may change from 0 ns to 5.0 ns after the link_out_clk edge at its pin
# and is captured on the next edge, so the required window is 0 to 5.0 ns.
set link_outputs [get_ports {link_out_valid link_out_data[*]}]
set_output_delay -clock link_out_clk -max 5.0 $link_outputs
set_output_delay -clock link_out_clk -min 0.0 $link_outputs
