# =============================================================================
# link_in.sdc : inbound link beats against link_in_clk
# =============================================================================

# Inbound beats
# The window counts from the link_in_clk edge at its pin, as the board sees it.
set link_inputs [get_ports {link_in_valid link_in_data[*]}]
set_input_delay -clock link_clk -max 4.5 $link_inputs
set_input_delay -clock link_clk -min 1.0 $link_inputs
